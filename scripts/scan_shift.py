#!/usr/bin/env python3
"""Scan shift simulation of a placed level"""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICES = 4
SLICE_CHAINS = 32
PERIOD_NS = 5.0
EXTRA_CYCLES = 64


class Chain:
    def __init__(self, index, phase, length, inverted, source):
        self.index = index
        self.phase = phase
        self.length = length
        self.inverted = inverted
        self.source = source
        self.result = None


def read_chains(path):
    """Chains of a chain report: index to (flop names in order, polarity at scan_out)."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, order, instance, polarity = line.split("\t")
        rows.setdefault(int(chain), []).append((int(order), instance, polarity))
    chains = {}
    for chain, entries in rows.items():
        entries.sort()
        orders = [order for order, _, _ in entries]
        if orders != list(range(len(entries))) or len(entries) < 3:
            raise ValueError(f"{path}: chain {chain} is not numbered 0 to N+1")
        first, *flops, last = entries
        if not first[1].startswith("scan_in") or not last[1].startswith("scan_out"):
            raise ValueError(f"{path}: chain {chain} does not run from scan_in to scan_out")
        chains[chain] = ([instance for _, instance, _ in flops], last[2] == "inverted")
    return chains


def level_chains(level, build):
    """The chains seen at the level's ports, with the phase of the shift clock that moves each."""
    own = read_chains(build / level / "scan_chains.tsv")
    if level == "rtu_slice":
        return [Chain(index, 0, len(flops), inverted, "slice") for index, (flops, inverted) in sorted(own.items())]
    slice_chains = read_chains(build / "rtu_slice" / "scan_chains.tsv")
    chains = []
    for number in range(SLICES):
        for index, (flops, inverted) in sorted(slice_chains.items()):
            chains.append(Chain(number * SLICE_CHAINS + index, number, len(flops), inverted, f"u_slice{number}"))
    for index, (flops, inverted) in sorted(own.items()):
        chains.append(Chain(index, 0, len(flops), inverted, "top"))
    return chains


def module_ports(netlist, module):
    """Direction and width of each port of a module in a netlist."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{netlist} holds no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def cell_flavors(netlists):
    flavors = set()
    for netlist in netlists:
        flavors.update(re.findall(r"^\s*\w+_ASAP7_75t_([A-Z]+)\s", Path(netlist).read_text(), re.M))
    return flavors


def cell_models(kit, flavors, work):
    """The kit's cell models, and copies renamed for each other flavor that the netlists use."""
    sources = sorted(path for path in (Path(kit) / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no cell models under {kit}/verilog/stdcell")
    models = list(sources)
    for flavor in sorted(flavors - {"R"}):
        for source in sources:
            text = source.read_text(errors="replace")
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}(")
            copy = work / source.name.replace("_RVT_", f"_{flavor}VT_")
            copy.write_text(text)
            models.append(copy)
    return models


def testbench(level, ports, chains, seed):
    """A testbench that shifts a random stream into every chain at once and compares what leaves."""
    cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
    count = len(chains)
    lines = [
        "// Scan shift testbench",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain.length) for chain in chains)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(chain.inverted)) for chain in chains)}}};",
        f"  localparam int PHASE [CHAINS] = '{{{', '.join(str(chain.phase) for chain in chains)}}};",
        "",
        "  logic [3:0] shift_clk = '0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  bit stream [CHAINS][CYCLES];",
        "  int edges [4] = '{default: 0};",
        "  int errors [CHAINS] = '{default: 0};",
        "  int early [CHAINS] = '{default: 0};",
        "",
    ]

    # Tie the functional inputs and hold the test inputs in shift
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif name in ("test_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_clk":
            connections.append(".scan_clk(shift_clk[0])")
        elif re.fullmatch(r"scan_clk(\d)", name):
            connections.append(f".{name}(shift_clk[{name[-1]}])")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # Run four shift clocks a quarter period apart
    half = PERIOD_NS / 2
    for phase in range(4):
        lines.append(f"  initial begin #{phase * PERIOD_NS / 4:.3f}; forever begin shift_clk[{phase}] = 1'b1; #{half:.3f}; shift_clk[{phase}] = 1'b0; #{half:.3f}; end end")
    lines.append("")

    lines += [
        "  initial begin",
        f"    void'($urandom({seed}));",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) stream[chain][cycle] = 1'($urandom);",
        "      scan_in[chain] = stream[chain][0];",
        "    end",
        "  end",
        "",
        "  // Compare and drive on the falling edge of each chain's own clock",
        "  for (genvar phase = 0; phase < 4; phase++) begin : shift",
        "    always @(posedge shift_clk[phase]) edges[phase]++;",
        "    always @(negedge shift_clk[phase]) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (PHASE[chain] != phase) continue;",
        "        if (edges[phase] < LENGTH[chain]) begin",
        "          if (scan_out[chain] !== 1'bx) early[chain]++;",
        "        end else if (edges[phase] < CYCLES) begin",
        "          if (scan_out[chain] !== (stream[chain][edges[phase] - LENGTH[chain]] ^ INVERTED[chain])) errors[chain]++;",
        "        end",
        "        if (edges[phase] < CYCLES) scan_in[chain] <= stream[chain][edges[phase]];",
        "      end",
        "    end",
        "  end",
        "",
        "  initial begin",
        f"    #({cycles + 2} * {PERIOD_NS});",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] || early[chain])",
        "        $error(\"scan_shift: chain %0d length %0d FAIL %0d wrong bits, %0d known before the chain was full\",",
        "               chain, LENGTH[chain], errors[chain], early[chain]);",
        "      else",
        "        $display(\"scan_shift: chain %0d length %0d PASS\", chain, LENGTH[chain]);",
        "    end",
        "    $display(\"scan_shift: done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def break_chain(netlist, chains_file, output):
    """A copy of the netlist in which one flop of the first chain is skipped, so that the chain is one shorter."""
    chains = read_chains(chains_file)
    chain = min(chains)
    flops = chains[chain][0]
    middle = len(flops) // 2
    text = Path(netlist).read_text()

    def instance(name):
        plain = name.replace("\\", "")
        written = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "
        found = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not found:
            raise ValueError(f"{netlist} has no instance {plain}")
        return found

    source = instance(flops[middle - 2])
    output_net = re.search(r"\.QN\(([^()]*)\)", source[1])[1]
    target = instance(flops[middle])
    pins = re.sub(r"\.SI\([^()]*\)", f".SI({output_net})", target[1])
    broken = text[:target.start(1)] + pins + text[target.end(1):]
    Path(output).write_text(broken)
    print(f"scan_shift: chain {chain} skips {flops[middle - 1].replace(chr(92), '')} in {output}", flush=True)


def simulate(level, build, command, kit, work, seed, stage, netlist=None):
    """Run the shift simulation; the chains with their results, or None when it could not run."""
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(netlist) if netlist else build / level / f"{stage}.v"]
    if level == "rtu":
        netlists.append(build / "rtu_slice" / f"{stage}.v")
    for path in netlists:
        if not path.exists():
            print(f"scan_shift: FAIL {path} does not exist", flush=True)
            return None
    chains = level_chains(level, build)
    ports = module_ports(netlists[0], level)
    width = ports.get("scan_in", (None, 0))[1]
    indices = sorted(chain.index for chain in chains)
    if indices != list(range(width)) or ports.get("scan_out", (None, 0))[1] != width:
        print(f"scan_shift: FAIL the chain reports give chains {indices[:3]}... for {width} scan ports", flush=True)
        return None
    chains.sort(key=lambda chain: chain.index)
    print(f"scan_shift: {level}, {len(chains)} chains of {min(c.length for c in chains)} to "
          f"{max(c.length for c in chains)} flops, in {work}", flush=True)

    models = cell_models(kit, cell_flavors(netlists), work)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(level, ports, chains, seed))
    files = work / "files.f"
    memories = sorted((ROOT / "models").glob("*.sv"))
    files.write_text("\n".join(str(path.resolve()) for path in [*models, *memories, *netlists, bench]) + "\n")

    log = work / "simulation.log"
    arguments = shlex.split(command) + [str(files)]
    print(f"scan_shift: running {' '.join(arguments)}", flush=True)
    try:
        with open(log, "w") as stream:
            finished = subprocess.run(arguments, cwd=work, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"scan_shift: FAIL the simulator could not start: {error}", flush=True)
        return None
    text = log.read_text(errors="replace")
    for found in re.finditer(r"scan_shift: chain (\d+) length (\d+) (PASS|FAIL)(.*)", text):
        chain = next(chain for chain in chains if chain.index == int(found[1]))
        chain.result = (found[3], found[4].strip())
    if "scan_shift: done" not in text:
        print(f"scan_shift: FAIL the simulation did not finish (exit {finished.returncode}), see {log}", flush=True)
        print("\n".join(text.splitlines()[-15:]), flush=True)
        return None
    if finished.returncode != 0 and all(chain.result and chain.result[0] == "PASS" for chain in chains):
        print(f"scan_shift: FAIL the simulator exited with {finished.returncode}, see {log}", flush=True)
        return None
    return chains


def summarize(chains):
    passed = [chain for chain in chains if chain.result and chain.result[0] == "PASS"]
    for chain in chains:
        state, detail = chain.result or ("FAIL", "no result")
        print(f"scan_shift: {state} chain {chain.index:3d} ({chain.source}, phase {chain.phase}) "
              f"{chain.length} flops, out {'inverted' if chain.inverted else 'same'}"
              + (f": {detail}" if detail else ""), flush=True)
    return len(passed), len(chains) - len(passed)


def self_test(arguments, build, work):
    """A chain with a skipped flop must fail, the placed netlist pass, and a missing simulator fail."""
    passed = failed = 0
    level = arguments.level
    stage = arguments.stage
    broken = work / "broken" / f"{stage}_broken.v"
    broken.parent.mkdir(parents=True, exist_ok=True)
    break_chain(build / level / f"{stage}.v", build / level / "scan_chains.tsv", broken)

    chains = simulate(level, build, arguments.simulate, arguments.kit, work / "broken", arguments.seed, stage, broken)
    caught = chains is not None and any(chain.result and chain.result[0] == "FAIL" for chain in chains)
    if caught:
        wrong = [chain.index for chain in chains if chain.result and chain.result[0] == "FAIL"]
        print(f"self-test: PASS the broken netlist fails on chain {', '.join(map(str, wrong))}", flush=True)
        passed += 1
    else:
        print("self-test: FAIL the broken netlist was not caught", flush=True)
        failed += 1

    chains = simulate(level, build, arguments.simulate, arguments.kit, work / "whole", arguments.seed, stage)
    good = chains is not None and all(chain.result and chain.result[0] == "PASS" for chain in chains)
    print(f"self-test: {'PASS' if good else 'FAIL'} the {stage} netlist {'passes' if good else 'fails'}", flush=True)
    passed, failed = passed + good, failed + (not good)

    chains = simulate(level, build, "scan-shift-no-such-simulator", arguments.kit, work / "missing", arguments.seed, stage)
    print(f"self-test: {'PASS' if chains is None else 'FAIL'} a missing simulator "
          f"{'fails' if chains is None else 'passed'}", flush=True)
    passed, failed = passed + (chains is None), failed + (chains is not None)

    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Shifts a stream through every scan chain of a placed or routed level.")
    parser.add_argument("level", choices=["rtu_slice", "rtu"])
    parser.add_argument("--build", default="build", help="build folder of the flow")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the file list is appended")
    parser.add_argument("--kit", required=True, help="platform folder of the kit, which holds verilog/stdcell")
    parser.add_argument("--work", help="folder of the run (default BUILD/LEVEL/scan_sim)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stage", default="6_place", choices=["6_place", "final"],
                        help="netlist of the level to shift through: placed, or routed with its trees and repairs")
    parser.add_argument("--self-test", action="store_true", help="also break a chain and expect the run to fail")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    work = Path(arguments.work or build / arguments.level / "scan_sim").resolve()
    if work.exists():
        shutil.rmtree(work)
    try:
        if arguments.self_test:
            return 0 if self_test(arguments, build, work) else 1
        chains = simulate(arguments.level, build, arguments.simulate, arguments.kit, work, arguments.seed, arguments.stage)
    except (OSError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    if chains is None:
        print("0 passed, 1 failed")
        return 1
    passed, failed = summarize(chains)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
