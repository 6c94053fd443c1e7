#!/usr/bin/env python3
"""Memory BIST simulation of the routed unit"""

import argparse
import hashlib
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import cell_flavors, cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ["tb/rtu_tb_pkg.sv", "tb/rtu_tb_ring.sv", "tests/bist/rtu_bist_tb.sv"]
BENCH_TOP = "rtu_bist_tb"
FAULT_CONFIG = "rtu_bist_fault"
FAULT_LIBRARY = "fault"
SLICES = 4
TOP_ENGINE_DONE = r"u_bist\.u_engine\.done"

# Macros of a slice and of the top, in the order of the BIST fail bits
SLICE_MACROS = [
    ("ray0", "ray[0].u_ram.u_macro", "fakeram_256x128"),
    ("ray1", "ray[1].u_ram.u_macro", "fakeram_256x128"),
    ("stack0", "stack[0].u_ram.u_macro", "fakeram7_256x32"),
    ("stack1", "stack[1].u_ram.u_macro", "fakeram7_256x32"),
    ("stack2", "stack[2].u_ram.u_macro", "fakeram7_256x32"),
    ("stack3", "stack[3].u_ram.u_macro", "fakeram7_256x32"),
    ("directory", "u_directory.u_macro", "fakeregfile_64x64"),
    ("bins0", "u_bins_low.u_macro", "fakeregfile_128x64"),
    ("bins1", "u_bins_high.u_macro", "fakeregfile_128x64"),
]
TOP_MACROS = [
    ("node data way 0", "u_node_cache.g_way[0].u_data.u_macro", "fakeram7_256x256"),
    ("node data way 1", "u_node_cache.g_way[1].u_data.u_macro", "fakeram7_256x256"),
    ("node tags", "u_node_cache.u_tags.u_macro", "fakeram_256x64"),
]


class CheckError(Exception):
    pass


class Macro:
    def __init__(self, index, name, slice_number, instance, master):
        self.index = index
        self.name = name
        self.slice_number = slice_number
        self.instance = instance
        self.master = master

    def label(self):
        where = f"slice{self.slice_number}" if self.slice_number is not None else "top"
        return f"{where} {self.name}"

    def scope(self):
        """Hierarchical name of the macro instance in the bench."""
        parent = f"{BENCH_TOP}.dut" + (f".u_slice{self.slice_number}" if self.slice_number is not None else "")
        return f"{parent}.\\{self.instance} "


def all_macros():
    macros = []
    for number in range(SLICES):
        for name, instance, master in SLICE_MACROS:
            macros.append(Macro(len(macros), name, number, instance, master))
    for name, instance, master in TOP_MACROS:
        macros.append(Macro(len(macros), name, None, instance, master))
    return macros


def log(message):
    print(f"bist_sim: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def instances(text, masters):
    """Instance name to master for every instance of the given masters in a netlist."""
    pattern = rf"^\s*({'|'.join(map(re.escape, masters))})\s+(\\\S+|\w+)\s*\("
    return {name.lstrip("\\"): master for master, name in re.findall(pattern, text, re.M)}


def check_netlists(slice_netlist, top_netlist):
    """The macros and slices that the netlists instantiate must be exactly those of the BIST fail bits."""
    masters = sorted({master for _, _, master in SLICE_MACROS + TOP_MACROS})
    top_text = top_netlist.read_text()
    for text, path, table in ((slice_netlist.read_text(), slice_netlist, SLICE_MACROS),
                              (top_text, top_netlist, TOP_MACROS)):
        found = instances(text, masters)
        wanted = {instance: master for _, instance, master in table}
        if found != wanted:
            missing = sorted(set(wanted.items()) - set(found.items()))
            extra = sorted(set(found.items()) - set(wanted.items()))
            raise CheckError(f"{path} holds other macros than the fail bits name: missing {missing}, extra {extra}")
    slices = sorted(instances(top_text, ["rtu_slice"]))
    if slices != [f"u_slice{number}" for number in range(SLICES)]:
        raise CheckError(f"{top_netlist} instantiates the slices {slices}")
    log(f"{len(SLICE_MACROS)} macros in each of {SLICES} slices and {len(TOP_MACROS)} in the top, as the fail bits name")
    return top_text


def top_done_probe(top_text, top_netlist):
    """Expression of the top engine's done flag at the output pin of its flop."""
    flops = re.findall(rf"^\s*\w+\s+\\({TOP_ENGINE_DONE}\S*)\s+\((.*?)\);", top_text, re.M | re.S)
    if len(flops) != 1:
        raise CheckError(f"{top_netlist} has {len(flops)} flops named {TOP_ENGINE_DONE}, not one")
    name, pins = flops[0]
    if re.search(r"\.QN\(", pins):
        return f"(~dut.\\{name} .QN)"
    if re.search(r"\.Q\(", pins):
        return f"(dut.\\{name} .Q)"
    raise CheckError(f"{top_netlist}: the flop {name} has neither Q nor QN")


def faulty_model(macro, bit, folder):
    """A copy of the macro's model whose read data bit is stuck at 0."""
    source = need(ROOT / "models" / f"{macro.master}.sv")
    text = source.read_text()
    reads = list(re.finditer(r"^(\s*)(\w+) <= mem\[\w+\];\n", text, re.M))
    if len(reads) != 1:
        raise CheckError(f"{source} has {len(reads)} reads of the array, not one")
    read = reads[0]
    width = re.search(rf"output\s+logic\s+\[(\d+):0\]\s+{read[2]}\b", text)
    if not width or bit > int(width[1]):
        raise CheckError(f"{source}: {read[2]} has no bit {bit}")
    stuck = f"{read[1]}{read[2]}[{bit}] <= 1'b0;\n"
    copy = folder / source.name
    copy.write_text(text[:read.end()] + stuck + text[read.end():])
    log(f"fault: {read[2]}[{bit}] of {macro.master} stuck at 0 in {copy}")
    log(f"fault: {source} sha256 {sha256(source)}, copy sha256 {sha256(copy)}")
    return copy


def write_inputs(work, kit, netlists, fault_model, macro):
    """File list and, for a planted fault, the configuration that binds the faulty model to one instance."""
    models = sorted((ROOT / "models").glob("*.sv"))
    cells = cell_models(kit, cell_flavors(netlists) | {"R"}, work)
    lines = [str(path) for path in models] + [str(path.resolve()) for path in netlists]
    lines += [str(cell) for cell in cells]
    lines += [str(need(ROOT / file)) for file in BENCH]
    top = BENCH_TOP
    if fault_model:
        config = work / "fault_config.sv"
        config.write_text(
            f"config {FAULT_CONFIG};\n"
            f"  design work.{BENCH_TOP};\n"
            "  default liblist work;\n"
            f"  instance {macro.scope()} liblist {FAULT_LIBRARY};\n"
            "endconfig\n")
        lines.append(str(config))
        top = FAULT_CONFIG
        log(f"fault: {macro.scope().strip()} takes the faulty model, every other macro the model of models/")
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    return files, top


def simulate(arguments, work, expect_fail=None, fault_bit=None):
    """Run the bench once; the parsed macro lines, the engine lines and the verdict."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    build = Path(arguments.build)
    netlists = [need(build / "rtu/final.v"), need(build / "rtu_slice/final.v")]
    for path in netlists:
        log(f"netlist {path} -> {path.resolve()} sha256 {sha256(path)}")
    top_text = check_netlists(netlists[1], netlists[0])
    probe = top_done_probe(top_text, netlists[0])
    (work / "bist_probes.svh").write_text(f"`define BIST_TOP_DONE {probe}\n")
    log(f"top engine done read as {probe}")

    macros = all_macros()
    fault_model = None
    if expect_fail is not None:
        fault_folder = work / "fault"
        fault_folder.mkdir()
        fault_model = faulty_model(macros[expect_fail], fault_bit, fault_folder)
    files, top = write_inputs(work, arguments.kit, netlists, fault_model,
                              macros[expect_fail] if expect_fail is not None else None)

    command = shlex.split(arguments.simulate.format(work=work, files=files, top=top))
    if expect_fail is not None:
        command += shlex.split(arguments.fault_files.format(library=FAULT_LIBRARY, model=fault_model))
        command.append(f"+expect_fail={expect_fail}")
    log(f"running {' '.join(command)}")
    simulation_log = work / "simulation.log"
    started = time.time()
    with open(simulation_log, "w") as output:
        try:
            finished = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout)
        except OSError as error:
            raise CheckError(f"the simulator could not start: {error}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {arguments.timeout} s, see {simulation_log}")
    seconds = time.time() - started
    text = simulation_log.read_text(errors="replace")
    log(f"simulation took {seconds:.0f} s, exit {finished.returncode}, log {simulation_log}")
    for line in text.splitlines():
        if line.startswith("bist: "):
            print(f"  {line}", flush=True)

    verdicts = re.findall(r"^BIST (PASS|FAIL.*)$", text, re.M)
    if len(verdicts) != 1:
        print("\n".join(text.splitlines()[-15:]), flush=True)
        raise CheckError(f"the bench gave {len(verdicts)} verdicts, see {simulation_log}")
    results = {}
    for found in re.finditer(r"^bist: macro (\d+) engine (\w+) done (\S) fail (\S)", text, re.M):
        index = int(found[1])
        if index in results:
            raise CheckError(f"macro {index} reported twice, see {simulation_log}")
        results[index] = (found[3], found[4])
    if sorted(results) != list(range(len(macros))):
        raise CheckError(f"the bench reported macros {sorted(results)}, not 0 to {len(macros) - 1}")
    engines = re.findall(r"^bist: engine (\w+) done (\S) after (-?\d+) cycles", text, re.M)
    if len(engines) != SLICES + 1:
        raise CheckError(f"the bench reported {len(engines)} engines, not {SLICES + 1}")
    return macros, results, engines, verdicts[0], finished.returncode, seconds


def judge(macros, results, engines, verdict, code, expect_fail):
    """Every macro done, and failing exactly where a fault was planted."""
    wrong = 0
    for macro in macros:
        done, failed = results[macro.index]
        expected = "1" if macro.index == expect_fail else "0"
        good = done == "1" and failed == expected
        wrong += not good
        state = "PASS" if good else "FAIL"
        note = "fault planted, " if macro.index == expect_fail else ""
        print(f"bist_sim: {state} macro {macro.index:2d} {macro.label():22s} done {done} fail {failed} "
              f"({note}expected fail {expected})", flush=True)
    for name, done, cycles in engines:
        log(f"engine {name} done {done} {cycles} cycles after its start")
    if wrong:
        log(f"{wrong} macros not as expected")
    bench_passed = verdict == "PASS"
    if bench_passed != (wrong == 0):
        log(f"the bench says BIST {verdict}, the macro lines disagree")
        return False
    if wrong == 0 and code != 0:
        log(f"the simulator exited with {code}")
        return False
    return wrong == 0


def main():
    parser = argparse.ArgumentParser(description="Runs memory BIST through the register ring on the routed unit.")
    parser.add_argument("--build", default="build", help="build folder of the flow")
    parser.add_argument("--simulate", required=True, help="simulator command with {work}, {top} and {files}")
    parser.add_argument("--fault-files", default="", help="simulator arguments with {library} and {model} that "
                        "compile the faulty model into a library of its own")
    parser.add_argument("--kit", required=True, help="platform folder of the kit, which holds verilog/stdcell")
    parser.add_argument("--work", help="folder of the runs (default BUILD/bist)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds that a simulation may take")
    parser.add_argument("--self-test", action="store_true",
                        help="plant a stuck data bit in one macro, which must fail alone")
    parser.add_argument("--fault-macro", type=int, default=24, help="fail bit of the faulty macro (24: slice2 directory)")
    parser.add_argument("--fault-bit", type=int, default=5, help="read data bit that is stuck at 0")
    arguments = parser.parse_args()

    work = Path(arguments.work or Path(arguments.build) / "bist").resolve()
    expect_fail = arguments.fault_macro if arguments.self_test else None
    try:
        if expect_fail is not None and not 0 <= expect_fail < len(all_macros()):
            raise CheckError(f"--fault-macro {expect_fail} names no macro")
        if expect_fail is not None and not {"{library}", "{model}"} <= set(re.findall(r"\{\w+\}", arguments.fault_files)):
            raise CheckError("--fault-files must place {library} and {model}")
        run = "self_test" if arguments.self_test else "run"
        macros, results, engines, verdict, code, seconds = simulate(arguments, work / run, expect_fail,
                                                                     arguments.fault_bit)
        passed = judge(macros, results, engines, verdict, code, expect_fail)
    except (OSError, CheckError) as error:
        log(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    if expect_fail is not None:
        what = f"macro {expect_fail} ({macros[expect_fail].label()}) failing and the other {len(macros) - 1} passing"
    else:
        what = f"all {len(macros)} macros passing"
    log(f"PASS {what}, every engine done" if passed else f"FAIL not {what} with every engine done")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
