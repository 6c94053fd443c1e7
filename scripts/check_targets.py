#!/usr/bin/env python3
"""Targets that sign-off does not measure"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rtu_slice", "rtu")
SLICES = 4
SLICE_CHAINS = 32
TOP_CORE_CHAINS = range(128, 140)
RING_CHAIN = 140

LATENCY_LIMIT = 7
LATENCY_CASES = ("new", "existing")
LATENCY_TIMEOUT_S = 900
SLVT_LIMIT = 35.0
SLICE_UTILIZATION = 54.0
FROZEN_OUTLINE = (149.04, 129.60)
CHAIN_LIMIT = 500
CHAIN_PLANNED = 450

FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FILLER = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
TAP = re.compile(r"^TAPCELL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeram|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICGx")


class CheckError(Exception):
    """An input that the check cannot read, which fails the check."""


def say(text):
    print(f"targets: {text}", flush=True)


# Design and kit inputs

def design(level):
    return json.loads((ROOT / "designs" / f"{level}.json").read_text())


def clock_ports(level):
    return {clock["port"] for clock in design(level)["clocks"]}


def read_lef(paths):
    """Masters of LEF files: name to size, class and pin directions."""
    masters = {}
    for path in paths:
        if not Path(path).exists():
            raise CheckError(f"{path} does not exist")
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters


def kit_lefs(kit):
    lefs = sorted((Path(kit) / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [Path(kit) / "lef" / f"{name}.lef" for name in design("rtu")["macros"] if name != "rtu_slice"]
    if not lefs:
        raise CheckError(f"no cell LEF under {kit}/lef")
    return lefs


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|([()\[\]{},.;:=#])|(\S)", re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Netlist:
    """One flat module of a routed or synthesized netlist."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"{path} does not exist")
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.aliases = {}
        self.parse(self.path.read_text(errors="replace"))

    def tokens(self, text):
        for found in TOKEN.finditer(text):
            escaped, comment, word, constant, number, punctuation, other = found.groups()
            if comment:
                continue
            if other:
                line = text.count("\n", 0, found.start()) + 1
                raise CheckError(f"{self.path}:{line}: cannot read '{other}'")
            if escaped is not None:
                yield ("id", escaped)
            elif word:
                yield ("id", word)
            elif constant:
                yield ("const", constant)
            elif number:
                yield ("num", number)
            else:
                yield ("p", punctuation)

    def parse(self, text):
        tokens = list(self.tokens(text))
        position = 0

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

        def take(kind=None, value=None):
            nonlocal position
            token = peek()
            if (kind and token[0] != kind) or (value and token[1] != value):
                raise CheckError(f"{self.path}: expected {value or kind} at token {position}, found '{token[1]}'")
            position += 1
            return token[1]

        def range_of():
            if peek() == ("p", "["):
                take()
                msb = int(take("num"))
                take("p", ":")
                lsb = int(take("num"))
                take("p", "]")
                return msb, lsb
            return None

        def bits_of_name(name, selected):
            if selected or name in self.ranges:
                return bus_bits(name, *(selected or self.ranges[name]))
            return [name if SIMPLE.fullmatch(name) else "\\" + name]

        def expression():
            if peek() == ("p", "{"):
                take()
                bits = expression()
                while peek() == ("p", ","):
                    take()
                    bits += expression()
                take("p", "}")
                return bits
            if peek()[0] == "const":
                constant = take()
                width = int(constant.split("'")[0])
                return [f"'{constant}"] * width
            name = take("id")
            if peek() == ("p", "["):
                take()
                msb = int(take("num"))
                lsb = msb
                if peek() == ("p", ":"):
                    take()
                    lsb = int(take("num"))
                take("p", "]")
                return bits_of_name(name, (msb, lsb))
            return bits_of_name(name, None)

        while peek()[0] != "end":
            kind, value = peek()
            if value == "module":
                take()
                self.module = take("id")
                while peek() != ("p", ";"):
                    take()
                take()
            elif value in ("input", "output", "inout", "wire"):
                take()
                declared = range_of()
                while True:
                    name = take("id")
                    if declared:
                        self.ranges[name] = declared
                    if value != "wire":
                        self.ports[name] = value
                    if peek() == ("p", ","):
                        take()
                        continue
                    take("p", ";")
                    break
            elif value == "assign":
                take()
                left = expression()
                take("p", "=")
                right = expression()
                take("p", ";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: an assign joins {len(left)} bits to {len(right)}")
                self.aliases.update(zip(left, right))
            elif value == "endmodule":
                take()
                break
            elif kind == "id":
                master = take()
                name = take("id")
                if name in self.masters:
                    raise CheckError(f"{self.path}: instance {name} appears twice")
                take("p", "(")
                connections = {}
                while peek() != ("p", ")"):
                    take("p", ".")
                    pin = take("id")
                    take("p", "(")
                    bits = [] if peek() == ("p", ")") else expression()
                    take("p", ")")
                    connections[pin] = bits
                    if peek() == ("p", ","):
                        take()
                take("p", ")")
                take("p", ";")
                self.masters[name] = master
                self.pins[name] = connections
            else:
                raise CheckError(f"{self.path}: cannot read '{value}' at token {position}")
        if self.module is None:
            raise CheckError(f"{self.path} holds no module")

    def port_bits(self, name):
        return bus_bits(name, *self.ranges[name]) if name in self.ranges else [name]


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Connectivity:
    """Drivers of every net bit of a netlist, from the pin directions of its masters."""

    def __init__(self, netlist, masters, blocks):
        self.netlist = netlist
        self.driver = {}
        self.instance_pins = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for name, master in netlist.masters.items():
            pins = {}
            for pin, bits in netlist.pins[name].items():
                direction, names = pin_bits(master, pin, len(bits), masters, blocks)
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
                    if direction == "OUTPUT" and not net.startswith("'"):
                        if net in self.driver:
                            raise CheckError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
            self.instance_pins[name] = pins
        for left, right in netlist.aliases.items():
            self.driver[left] = ("assign", right)

    def net(self, instance, pin):
        net = self.instance_pins[instance].get(pin)
        if net is None:
            raise CheckError(f"{self.netlist.path}: {instance} has no connection on {pin}")
        return net


def pin_bits(master, pin, width, masters, blocks):
    """Direction of a pin and the names of its bits, most significant first."""
    if master in blocks:
        block = blocks[master]
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(block.ports.get(pin))
        if direction is None:
            raise CheckError(f"block {master} has no port {pin}")
        names = block.port_bits(pin)
    elif master in masters:
        lef_pins = masters[master]["pins"]
        if pin in lef_pins:
            direction, names = lef_pins[pin], [pin]
        else:
            indices = sorted((int(found[1]) for found in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
                                                          for name in lef_pins) if found), reverse=True)
            if not indices:
                raise CheckError(f"{master} has no pin {pin}")
            direction, names = lef_pins[f"{pin}[{indices[0]}]"], [f"{pin}[{index}]" for index in indices]
    else:
        raise CheckError(f"no view of {master}")
    if len(names) != width:
        raise CheckError(f"{master} pin {pin} has {len(names)} bits, connected to {width}")
    return direction, names


# Check 1: result-to-bin latency

def rtl_files(level="rtu"):
    files = [ROOT / path for path in design(level)["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing RTL: {', '.join(missing)}")
    return files


def delay_results(source, stages):
    """top_lane with extra register stages between the result port and everything behind it."""
    text = source.read_text()
    header_end = text.find(");", text.find("module top_lane"))
    if header_end < 0:
        raise CheckError(f"{source} holds no top_lane port list")
    fields = {"valid": 1, "slot": 8, "tag": 5, "mask": 4, "order": 8, "hit": 1, "t": 32, "prim": 32}
    body = text[header_end + 2:]
    pattern = re.compile(r"\bres_(" + "|".join(fields) + r")\b")
    if len(pattern.findall(body)) < len(fields):
        raise CheckError(f"{source}: the result inputs are not all read in the body")
    body = pattern.sub(lambda found: f"late{stages}_res_{found[1]}", body)
    lines = ["", "  // extra result stages"]
    for stage in range(1, stages + 1):
        for field, width in fields.items():
            lines.append(f"  logic [{width - 1}:0] late{stage}_res_{field};")
    lines.append("  always_ff @(posedge clk) begin")
    for stage in range(1, stages + 1):
        for field in fields:
            before = f"res_{field}" if stage == 1 else f"late{stage - 1}_res_{field}"
            lines.append(f"    late{stage}_res_{field} <= {before};")
    lines.append("  end")
    return text[:header_end + 2] + "\n".join(lines) + "\n" + body


def latency(arguments, work, stages=0):
    """Simulate the directed bench; the measured cases, or raise when it cannot run."""
    if not arguments.simulate:
        raise CheckError("no simulator command (--simulate)")
    kit_cells = sorted((Path(arguments.kit) / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    if not kit_cells:
        raise CheckError(f"no cell models under {arguments.kit}/verilog/stdcell")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    sources = rtl_files()
    if stages:
        copy = work / "rtl"
        copy.mkdir()
        patched = []
        for source in sources:
            target = copy / source.relative_to(ROOT).as_posix().replace("/", "_")
            if source.name == "top_lane.sv":
                target.write_text(delay_results(source, stages))
                say(f"latency: {stages} extra result stage{'s' if stages > 1 else ''} in the copy {target}")
            else:
                shutil.copy(source, target)
            patched.append(target)
        sources = patched
        if not any(path.name.endswith("top_lane.sv") for path in sources):
            raise CheckError("the design lists no top_lane.sv to patch")

    models = sorted((ROOT / "models").glob("*.sv"))
    bench = [ROOT / "tb" / "rtu_tb_pkg.sv", ROOT / "tests" / "latency" / "rtu_latency_tb.sv"]
    files = work / "files.f"
    lines = [str(path) for path in sources + models]
    lines += [f"-v {path}" for path in kit_cells]
    lines += [str(path) for path in bench]
    files.write_text("\n".join(lines) + "\n")

    command = shlex.split(arguments.simulate) + ["-f", str(files)]
    log = work / "simulation.log"
    say(f"latency: running {' '.join(command)} in {work}")
    try:
        with open(log, "w") as stream:
            finished = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=LATENCY_TIMEOUT_S)
    except OSError as error:
        raise CheckError(f"the simulator could not start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation ran past {LATENCY_TIMEOUT_S} s, see {log}")
    text = log.read_text(errors="replace")
    if not re.search(r"^latency: done( with \d+ errors)?$", text, re.M) or finished.returncode != 0:
        tail = "\n".join(text.splitlines()[-10:])
        raise CheckError(f"the bench did not finish (exit {finished.returncode}), see {log}\n{tail}")

    cases = []
    for found in re.finditer(r"^latency: slice (\d) slot (\d+) case (\w+) bin (\d+) node (\d+) cycles (\d+)$",
                             text, re.M):
        cases.append({"slice": int(found[1]), "slot": int(found[2]), "case": found[3], "bin": int(found[4]),
                      "node": int(found[5]), "cycles": int(found[6])})
    errors = re.findall(r"^latency: error at (.*)$", text, re.M)
    return cases, errors


def judge_latency(cases, errors):
    """Failures of the measured cases against the limit and the required coverage."""
    failures = [f"bench error at {error}" for error in errors]
    for slice_number in range(SLICES):
        for case in LATENCY_CASES:
            seen = [item for item in cases if item["slice"] == slice_number and item["case"] == case]
            if not seen:
                failures.append(f"slice {slice_number} has no measured result into a {case} bin")
    for item in cases:
        if item["cycles"] > LATENCY_LIMIT:
            failures.append(f"slice {item['slice']} slot {item['slot']} ({item['case']} bin) took "
                            f"{item['cycles']} cycles")
    return failures


def check_latency(arguments, out, report, netlists=None):
    say("latency: result port to bin write, one ray into a new bin and one into an existing bin in each slice")
    cases, errors = latency(arguments, out / "latency")
    rows = []
    for item in sorted(cases, key=lambda item: (item["slice"], LATENCY_CASES.index(item["case"])
                                                 if item["case"] in LATENCY_CASES else 9)):
        rows.append((f"slice {item['slice']}", item["case"], f"slot {item['slot']}", f"bin {item['bin']}",
                     f"node {item['node']}", str(item["cycles"])))
        say(f"latency: slice {item['slice']} slot {item['slot']}, {item['case']} bin {item['bin']} "
            f"under node {item['node']}: {item['cycles']} cycles")
    failures = judge_latency(cases, errors)
    worst = max((item["cycles"] for item in cases), default=0)
    report.table("Result to bin", ("slice", "bin", "ray", "bin row", "next node", "cycles"), rows)
    report.line(f"Worst result-to-bin latency {worst} cycles against at most {LATENCY_LIMIT}, counted from the cycle "
                "in which the result is valid at res_ (cycle 0) to the cycle whose closing edge writes the ray's "
                "slot into its bin row, both included.")
    return failures, f"worst {worst} cycles of {LATENCY_LIMIT} over {len(cases)} results"


# Check 2: SLVT share

def flavor_counts(netlist, macros):
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    blocks, unknown, physical = 0, [], 0
    for name, master in netlist.masters.items():
        found = re.fullmatch(r".+_ASAP7_75t_(SL|L|R|SRAM)", master)
        if master in macros:
            blocks += 1
        elif found:
            if FILLER.match(master) or TAP.match(master):
                physical += 1
            else:
                counts[FLAVORS[found[1]]] += 1
        else:
            unknown.append(f"{name} ({master})")
    if unknown:
        raise CheckError(f"{netlist.path}: {len(unknown)} cells of no known flavor or macro, first {unknown[0]}")
    return counts, blocks, physical


def check_slvt(arguments, out, report, netlists):
    failures = []
    macros = set(design("rtu")["macros"])
    rows = []
    totals = {}
    physical_total = 0
    for level in LEVELS:
        netlist = netlists(level)
        counts, blocks, physical = flavor_counts(netlist, macros)
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError(f"{netlist.path} holds no standard cell")
        share = 100.0 * counts["SLVT"] / cells
        totals[level] = counts
        say(f"slvt: {level}: {counts['SLVT']} SLVT of {cells} standard cells ({share:.2f}%), "
            f"LVT {counts['LVT']}, RVT {counts['RVT']}, {blocks} macros and blocks apart, "
            f"{physical} fill or tap cells in the netlist")
        rows.append((level, str(cells), str(counts["SLVT"]), str(counts["LVT"]), str(counts["RVT"]), f"{share:.2f}%"))
        if share > SLVT_LIMIT:
            failures.append(f"{level} has {share:.2f}% SLVT cells, above {SLVT_LIMIT:g}%")
        physical_total += physical
    unit = {flavor: SLICES * totals["rtu_slice"][flavor] + totals["rtu"][flavor] for flavor in FLAVORS.values()}
    cells = sum(unit.values())
    share = 100.0 * unit["SLVT"] / cells
    say(f"slvt: unit (four slices and the top): {unit['SLVT']} SLVT of {cells} standard cells ({share:.2f}%)")
    rows.append(("unit", str(cells), str(unit["SLVT"]), str(unit["LVT"]), str(unit["RVT"]), f"{share:.2f}%"))
    if share > SLVT_LIMIT:
        failures.append(f"the unit has {share:.2f}% SLVT cells, above {SLVT_LIMIT:g}%")
    report.table("SLVT share", ("level", "standard cells", "SLVT", "LVT", "RVT", "SLVT share"), rows)
    held = "hold no fill or tap cells" if not physical_total else f"hold {physical_total} fill or tap cells, left out"
    report.line(f"Counted from the routed netlists, which {held}. The tap cells and fillers of the routed layouts "
                f"are not counted, nor are the macros and the slice blocks. The limit is {SLVT_LIMIT:g}% of the "
                "standard cells at each level and in the unit, whose count is four slices and the top.")
    return failures, f"unit {share:.2f}% SLVT, limit {SLVT_LIMIT:g}%"


# Check 3: utilization

ROW = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def read_def(path):
    """Outline, rows and components of a DEF, read up to the end of its components."""
    path = Path(path)
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    units, die, rows, components = None, None, [], []
    statement = ""
    in_components = False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    if len(parts) < 3 or parts[0] != "-":
                        raise CheckError(f"{path}: cannot read component '{statement.strip()[:80]}'")
                    placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                    components.append({"name": parts[1], "master": parts[2],
                                       "place": (int(placed[2]), int(placed[3]), placed[4]) if placed else None})
                    statement = ""
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                die = tuple(numbers)
            elif words[0] == "ROW":
                found = ROW.match(line.strip())
                if not found:
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
                rows.append(tuple(int(value) for value in found.groups()))
            elif words[0] == "COMPONENTS":
                in_components = True
    if units is None or die is None or not rows or not components:
        raise CheckError(f"{path}: units, die area, rows or components missing")
    return {"units": units, "die": die, "rows": rows, "components": components}


def flop_twin(master):
    """The scan flop that replaces a plain flop after the floorplan."""
    found = re.fullmatch(r"DFF([HL])QN?(x\d+)(_ASAP7_75t_[A-Z]+)", master)
    return f"SDF{found[1]}{found[2]}{found[3]}" if found else None


def area_of(master, masters):
    if master not in masters or not masters[master]["size"]:
        raise CheckError(f"no size of {master}")
    width, height = masters[master]["size"]
    return width * height


def check_utilization(arguments, out, report, netlists):
    failures = []
    masters = read_lef(kit_lefs(arguments.kit))
    slice_lef = Path(arguments.build) / "rtu_slice" / "rtu_slice.lef"
    masters.update(read_lef([slice_lef]))
    rows = []
    figures = {}
    for level in LEVELS:
        path = Path(arguments.build) / level / "final.def"
        say(f"utilization: reading {path}")
        layout = read_def(path)
        scale = float(layout["units"])
        pitches = sorted({row[1] for row in layout["rows"]})
        row_height = min((high - low for low, high in zip(pitches, pitches[1:])), default=0) / scale
        if row_height <= 0:
            raise CheckError(f"{path}: cannot tell the row height from {len(pitches)} row positions")
        core = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
                max(row[0] + row[2] * row[4] for row in layout["rows"]), max(row[1] for row in layout["rows"]))
        core_area = (core[2] - core[0]) / scale * ((core[3] - core[1]) / scale + row_height)
        x0, y0, x1, y1 = layout["die"]
        die_area = (x1 - x0) * (y1 - y0) / scale ** 2
        cells = taps = macros = 0.0
        counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
        for component in layout["components"]:
            master = component["master"]
            if FILLER.match(master):
                counts["fill"] += 1
                continue
            area = area_of(master, masters)
            if masters[master]["class"] == "BLOCK":
                macros += area
                counts["macros"] += 1
            elif TAP.match(master):
                taps += area
                counts["taps"] += 1
            else:
                cells += area
                counts["cells"] += 1
        free = core_area - macros
        with_taps = 100.0 * (cells + taps) / free
        without_taps = 100.0 * cells / free
        outline_rule = 100.0 * (cells + taps + macros) / core_area
        figures[level] = (with_taps, without_taps, outline_rule)
        say(f"utilization: {level}: core {core_area:.0f} um2, macros {macros:.0f} um2 ({counts['macros']}), "
            f"cells {cells:.0f} um2 ({counts['cells']}), taps {taps:.0f} um2 ({counts['taps']}), "
            f"{counts['fill']} fillers left out")
        say(f"utilization: {level}: routed {with_taps:.1f}% of the core less macros with taps, {without_taps:.1f}% "
            f"without, {outline_rule:.1f}% as cells and macros over the core")
        rows.append((level, f"{core_area:.0f}", f"{macros:.0f}", f"{cells:.0f}", f"{taps:.0f}",
                     f"{with_taps:.1f}%", f"{without_taps:.1f}%", f"{outline_rule:.1f}%"))
        if level == "rtu_slice":
            outline = die_area
            outline_size = ((x1 - x0) / scale, (y1 - y0) / scale)
    report.table("Utilization after routing",
                 ("level", "core um2", "macros um2", "cells um2", "taps um2", "cells and taps over core less macros",
                  "cells only", "cells, taps and macros over core"), rows)

    # judge the slice's outline against the one fixed at RTL freeze
    cell_area, macro_area, flops = sizing_areas(arguments, masters)
    sized = 100.0 * (cell_area + macro_area) / outline
    say(f"utilization: rtu_slice outline {outline_size[0]:.3f} x {outline_size[1]:.3f} um, frozen "
        f"{FROZEN_OUTLINE[0]:.3f} x {FROZEN_OUTLINE[1]:.3f} um; sizing step: {flops} flops at scan flop area, "
        f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2 over {outline:.0f} um2: {sized:.1f}%")
    report.line(f"The slice outline, {outline_size[0]:.3f} x {outline_size[1]:.3f} um, is judged against the "
                f"{FROZEN_OUTLINE[0]:.2f} x {FROZEN_OUTLINE[1]:.2f} um that {SLICE_UTILIZATION:g}% utilization "
                f"fixed at RTL freeze. The synthesized netlist, flops counted as scan flops (cells "
                f"{cell_area:.0f} um2, macros {macro_area:.0f} um2), fills {sized:.1f}% of it. The routed figures "
                "are reported and not judged, because the specification sets no limit after layout. The top has "
                "no utilization target.")
    if any(abs(size - frozen) > 0.0005 for size, frozen in zip(outline_size, FROZEN_OUTLINE)):
        failures.append(f"the slice outline is {outline_size[0]:.3f} x {outline_size[1]:.3f} um, not the frozen "
                        f"{FROZEN_OUTLINE[0]:.2f} x {FROZEN_OUTLINE[1]:.2f} um")
    return failures, (f"slice outline frozen, netlist at {sized:.1f}%, routed {figures['rtu_slice'][0]:.1f}% (top "
                      f"{figures['rtu'][0]:.1f}%)")


def sizing_areas(arguments, masters):
    path = Path(arguments.build) / "rtu_slice" / "1_synth.v"
    say(f"utilization: reading {path}")
    netlist = Netlist(path)
    cells = macros = 0.0
    flops = 0
    for master in netlist.masters.values():
        if master in masters and masters[master]["class"] == "BLOCK":
            macros += area_of(master, masters)
            continue
        twin = flop_twin(master)
        if twin:
            flops += 1
            master = twin
        cells += area_of(master, masters)
    return cells, macros, flops


# Check 4: scan chains

def read_chain_file(path):
    path = Path(path)
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", ""), fields[3]))
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            raise CheckError(f"{path}: chain {chain} is not numbered from 0")
    return chains


class Tracer:
    """Scan paths and clock roots of one level."""

    def __init__(self, netlist, masters, blocks, clocks):
        self.netlist = netlist
        self.masters = masters
        self.connect = Connectivity(netlist, masters, blocks)
        self.clocks = clocks
        self.roots = {}

    def clock_roots(self, net):
        """Clock ports that reach a net through buffers, inverters, clock gates and multiplexers."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.roots:
                stack.pop()
                continue
            inputs = self.fanin(current)
            pending = [item for item in inputs if item not in self.roots]
            if pending:
                if len(stack) > 100000:
                    raise CheckError(f"clock trace from {net} does not end")
                stack.extend(pending)
                continue
            found = frozenset()
            for item in inputs:
                found |= self.roots[item]
            if current.startswith("port:"):
                found = frozenset({current[5:]}) & self.clocks
            self.roots[current] = found
            stack.pop()
        return self.roots[net]

    def fanin(self, net):
        if net.startswith("port:") or net.startswith("'"):
            return []
        driver = self.connect.driver.get(net)
        if driver is None:
            return []
        if driver[0] == "port":
            return ["port:" + re.sub(r"\[\d+\]$", "", driver[1])]
        if driver[0] == "assign":
            return [driver[1]]
        instance, pin = driver
        master = self.netlist.masters[instance]
        if CLOCK_GATE.match(master):
            return [self.connect.net(instance, "CLK")]
        if SEQUENTIAL.match(master) or master not in self.masters:
            return []
        return [net for pin_name, net in self.connect.instance_pins[instance].items()
                if self.masters[master]["pins"].get(pin_name) == "INPUT"]

    def trace(self, port, splice=None):
        """Elements from the scan_in port to this scan_out port, and the polarity at the end."""
        net = port
        elements = []
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise CheckError(f"the chain of {port} loops at {net}")
            visited.add(net)
            driver = self.connect.driver.get(net)
            if driver is None:
                return None, f"{net} has no driver"
            if driver[0] == "port":
                elements.reverse()
                return {"start": driver[1], "elements": elements, "inversions": inversions}, None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            master = self.netlist.masters[instance]
            if BUFFER.match(master):
                net = self.connect.net(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.connect.net(instance, "A")
            elif SCAN_FLOP.match(master) and pin in ("QN", "Q"):
                elements.append({"kind": "flop", "name": instance, "clock": self.connect.net(instance, "CLK"),
                                 "inverting": pin == "QN", "inversions_after": inversions})
                inversions += pin == "QN"
                net = self.connect.net(instance, "SI")
            elif LATCH.match(master) and pin == "Q":
                elements.append({"kind": "latch", "name": instance, "clock": self.connect.net(instance, "CLK"),
                                 "inverting": False, "inversions_after": inversions})
                net = self.connect.net(instance, "D")
            elif splice and master in splice and pin.startswith("scan_out["):
                index = int(pin[9:-1])
                elements.append({"kind": "block", "name": instance, "chain": index})
                net = self.connect.net(instance, f"scan_in[{index}]")
            else:
                return None, f"the path reaches {master} {instance} pin {pin}"


def trace_level(level, netlist, masters, blocks):
    """Every chain of a level from its own scan_out ports, with each flop's clock roots."""
    tracer = Tracer(netlist, masters, blocks, clock_ports(level))
    chains, problems = {}, []
    for bit in netlist.port_bits("scan_out"):
        chain, problem = tracer.trace(bit, splice=set(blocks))
        index = int(bit[9:-1])
        if problem:
            problems.append(f"{level} chain {index}: {problem}")
            continue
        for element in chain["elements"]:
            if element["kind"] in ("flop", "latch"):
                element["roots"] = tracer.clock_roots(element["clock"])
        chains[index] = chain
    return tracer, chains, problems


def polarity_rows(chain):
    """Polarity of each element's output against scan_in, as the chain file writes it."""
    total = chain["inversions"]
    rows = []
    for element in chain["elements"]:
        after = total - element["inversions_after"]
        rows.append("inverted" if after % 2 else "same")
    return rows


def compare_chain_file(level, chains, chain_file):
    problems = []
    if sorted(chain_file) != sorted(chains):
        problems.append(f"{level}: the chain file lists {len(chain_file)} chains, the netlist has {len(chains)}")
    for index in sorted(set(chain_file) & set(chains)):
        listed = chain_file[index]
        traced = [element for element in chains[index]["elements"] if element["kind"] != "block"]
        names = [row[1] for row in listed[1:-1]]
        if names != [element["name"] for element in traced]:
            first = next((position for position, (one, other) in
                          enumerate(zip(names, [element["name"] for element in traced])) if one != other),
                         min(len(names), len(traced)))
            problems.append(f"{level} chain {index}: the chain file differs from the netlist at position {first + 1} "
                            f"({len(names)} listed, {len(traced)} traced)")
            continue
        polarities = polarity_rows(chains[index])
        expected = [row[2] for row in listed[1:-1]]
        end = "inverted" if chains[index]["inversions"] % 2 else "same"
        if polarities != expected or listed[-1][2] != end:
            problems.append(f"{level} chain {index}: polarities differ from the chain file")
    return problems


def check_scan(arguments, out, report, netlists):
    build = Path(arguments.build)
    masters = read_lef(kit_lefs(arguments.kit))
    failures = []

    # slice chains
    slice_netlist = netlists("rtu_slice")
    say(f"scan: tracing the slice chains of {slice_netlist.path}")
    slice_tracer, slice_chains, problems = trace_level("rtu_slice", slice_netlist, masters, {})
    failures += problems
    failures += compare_chain_file("rtu_slice", slice_chains, read_chain_file(build / "rtu_slice" / "scan_chains.tsv"))
    failures += chain_rules("rtu_slice", slice_chains, slice_netlist, lambda index: "scan_clk")

    # top chains, with the slices' chains spliced in
    top_netlist = netlists("rtu")
    say(f"scan: tracing the top chains of {top_netlist.path} through the slices")
    blocks = {"rtu_slice": slice_netlist}
    top_tracer, top_chains, problems = trace_level("rtu", top_netlist, masters, blocks)
    failures += problems
    own = {index: chain for index, chain in top_chains.items() if index >= SLICES * SLICE_CHAINS}
    failures += compare_chain_file("rtu", own, read_chain_file(build / "rtu" / "scan_chains.tsv"))

    unit = {}
    for index, chain in top_chains.items():
        elements = []
        for element in chain["elements"]:
            if element["kind"] != "block":
                element["where"] = "top"
                elements.append(element)
                continue
            inner = slice_chains.get(element["chain"])
            if inner is None:
                failures.append(f"rtu chain {index} passes slice chain {element['chain']}, which does not trace")
                continue
            for part in inner["elements"]:
                roots = frozenset()
                for root in part["roots"]:
                    roots |= top_tracer.clock_roots(top_tracer.connect.net(element["name"], root))
                elements.append({**part, "roots": roots, "where": element["name"],
                                 "name": f"{element['name']}/{part['name']}", "slice_chain": element["chain"]})
        unit[index] = {**chain, "elements": elements}

    def expected_clock(index):
        return f"scan_clk{index // SLICE_CHAINS}" if index < SLICES * SLICE_CHAINS else "scan_clk0"

    failures += chain_rules("rtu", unit, top_netlist, expected_clock)

    # every scan flop on exactly one chain
    for level, netlist, chains in (("rtu_slice", slice_netlist, slice_chains), ("rtu", top_netlist, own)):
        on_chains = {}
        for chain in chains.values():
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    on_chains[element["name"]] = on_chains.get(element["name"], 0) + 1
        scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
        off = [name for name in scan_flops if name not in on_chains]
        twice = [name for name, count in on_chains.items() if count > 1]
        others = sum(1 for master in netlist.masters.values() if re.match(r"^DFF", master))
        say(f"scan: {level}: {len(scan_flops)} scan flops, {len(off)} off every chain, {len(twice)} on two chains, "
            f"{others} other flops (kept off the chains)")
        if off:
            failures.append(f"{level}: {len(off)} scan flops are on no chain, first {off[0]}")
        if twice:
            failures.append(f"{level}: {len(twice)} scan flops are on two chains, first {twice[0]}")

    # figures by group of chains
    def flops_of(chain):
        return sum(1 for element in chain["elements"] if element["kind"] == "flop")

    def trees_of(chain):
        return {"+".join(sorted(element["roots"])) for element in chain["elements"] if element["kind"] == "flop"}

    groups = [(f"slice {number}", [index for index in unit if index // SLICE_CHAINS == number])
              for number in range(SLICES)]
    groups += [("top core", [index for index in unit if index in TOP_CORE_CHAINS]),
               ("top ring", [index for index in unit if index == RING_CHAIN])]
    rows = []
    for label, indices in groups:
        lengths = [flops_of(unit[index]) for index in indices]
        trees = sorted(set().union(*(trees_of(unit[index]) for index in indices)))
        clocks = sorted({root for tree in trees for root in tree.split("+") if root.startswith("scan_clk")})
        latches = sum(1 for index in indices for element in unit[index]["elements"] if element["kind"] == "latch")
        ports = f"{min(indices)} to {max(indices)}" if len(indices) > 1 else ", ".join(map(str, indices))
        rows.append((label, ports,
                     f"{min(lengths, default=0)} to {max(lengths, default=0)}", ", ".join(clocks), ", ".join(trees),
                     str(latches)))
    lengths = [flops_of(chain) for chain in unit.values()]
    longest = max(lengths, default=0)
    report.table("Scan chains", ("chains", "ports", "flops", "shift clock", "clock roots", "lockup latches"), rows)
    report.line(f"The longest chain holds {longest} flops against the limit of {CHAIN_LIMIT} "
                f"({CHAIN_PLANNED} planned). Each chain was traced in the routed netlists from its scan_out port "
                "back through buffers, inverters and SI pins to its scan_in port, through the slices at the top, "
                "and each flop's clock pin back through the tree, clock gates and multiplexers to the clock ports.")
    say(f"scan: longest chain {longest} flops ({'within' if longest <= CHAIN_PLANNED else 'above'} the "
        f"{CHAIN_PLANNED} planned, limit {CHAIN_LIMIT})")

    # write the traced chains
    traced = out / "scan_traced.tsv"
    lines = ["# chain\tstart\tend\tflops\tlatches\tclock roots"]
    for index, chain in sorted(unit.items()):
        latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        lines.append(f"{index}\t{chain['start']}\tscan_out[{index}]\t{flops_of(chain)}\t{latches}\t"
                     f"{', '.join(sorted(trees_of(chain)))}")
    traced.write_text("\n".join(lines) + "\n")
    say(f"scan: traced chains in {traced}")
    return failures, f"{len(unit)} chains of {min(lengths, default=0)} to {longest} flops"


def chain_rules(level, chains, netlist, expected_clock):
    """Length, ports, shift clock and tree of every chain."""
    failures = []
    width = len(netlist.port_bits("scan_in"))
    if sorted(chains) != list(range(width)):
        missing = sorted(set(range(width)) - set(chains))
        failures.append(f"{level}: {len(missing)} of {width} chains did not trace, first {missing[:1]}")
    for index, chain in sorted(chains.items()):
        if chain["start"] != f"scan_in[{index}]":
            failures.append(f"{level} chain {index} ends at scan_out[{index}] but starts at {chain['start']}")
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if not flops:
            failures.append(f"{level} chain {index} holds no flop")
            continue
        if len(flops) > CHAIN_LIMIT:
            failures.append(f"{level} chain {index} holds {len(flops)} flops, above {CHAIN_LIMIT}")
        want = expected_clock(index)
        previous = None
        latch_between = False
        for element in chain["elements"]:
            if element["kind"] == "latch":
                latch_between = True
                continue
            if element["kind"] != "flop":
                continue
            roots = element["roots"]
            shift = sorted(root for root in roots if root.startswith("scan_clk"))
            if len(shift) != 1:
                failures.append(f"{level} chain {index}: {element['name']} has shift clocks {shift or 'none'}")
                break
            if shift[0] != want:
                failures.append(f"{level} chain {index}: {element['name']} shifts on {shift[0]}, not {want}")
                break
            if previous is not None and roots != previous and not latch_between:
                failures.append(f"{level} chain {index}: {element['name']} joins the tree of "
                                f"{'+'.join(sorted(roots))} from {'+'.join(sorted(previous))} without a lockup latch")
                break
            previous = roots
            latch_between = False
    say(f"scan: {level}: {len(chains)} chains checked, {len(failures)} findings")
    return failures


# Report

class Report:
    def __init__(self):
        self.verdicts = []
        self.lines = []

    def table(self, title, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        self.lines += ["", title, "-" * len(title), "", rule,
                       "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        self.lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        self.lines += [rule, ""]

    def line(self, text):
        self.lines.append(text)

    def verdict(self, name, passed, summary, failures):
        self.verdicts.append((name, "PASS" if passed else "FAIL", summary))
        if failures:
            self.lines += ["", f"Findings of the {name} check:", ""] + [f"* {failure}" for failure in failures]

    def write(self, path):
        title = "Targets outside sign-off"
        head = [title, "=" * len(title)]
        widths = [max(len(row[column]) for row in self.verdicts + [("check", "verdict", "summary")])
                  for column in range(3)]
        rule = "  ".join("=" * width for width in widths)
        head += ["", rule,
                 "  ".join(word.ljust(width) for word, width in zip(("check", "verdict", "summary"), widths)).rstrip(),
                 rule]
        head += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in self.verdicts]
        head += [rule]
        path.write_text("\n".join(head + self.lines) + "\n")


# Runs

CHECKS = {"latency": check_latency, "slvt": check_slvt, "utilization": check_utilization, "scan": check_scan}


def netlist_loader(build, overrides=None):
    cache = {}

    def load(level):
        path = Path((overrides or {}).get(level) or Path(build) / level / "final.v")
        if path not in cache:
            say(f"reading {path}")
            cache[path] = Netlist(path)
        return cache[path]
    return load


def run_check(name, arguments, out, report, netlists):
    """One check; True when it passed."""
    try:
        failures, summary = CHECKS[name](arguments, out, report, netlists)
    except Exception as error:
        say(f"FAIL {name}: cannot run: {type(error).__name__}: {error}")
        report.verdict(name, False, "cannot run", [f"{type(error).__name__}: {error}"])
        return False
    for failure in failures:
        say(f"{name}: {failure}")
    say(f"{'PASS' if not failures else 'FAIL'} {name}: {summary}")
    report.verdict(name, not failures, summary, failures)
    return not failures


def main_run(arguments, out):
    report = Report()
    netlists = netlist_loader(arguments.build)
    results = {}
    for name in arguments.only:
        say(f"check {name}")
        results[name] = run_check(name, arguments, out, report, netlists)
    report.write(out / "targets.rst")
    say(f"report in {out / 'targets.rst'}")
    passed = sum(results.values())
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    return 0 if passed == len(results) else 1


# Self-test

def doctor_slvt(source, target, share):
    """A copy of a netlist in which a share of the cells, the first ones, are renamed to SLVT."""
    text = Path(source).read_text()
    instances = list(re.finditer(r"^(\s*)(\w+)_ASAP7_75t_(L|R)(\s)", text, re.M))
    wanted = int(len(instances) * share)
    parts, last = [], 0
    for found in instances[:wanted]:
        parts += [text[last:found.start(3)], "SL"]
        last = found.end(3)
    parts.append(text[last:])
    Path(target).write_text("".join(parts))
    return wanted


def doctor_die(source, target, factor):
    """A copy of a DEF whose outline is wider by a factor, as if sized for a lower utilization."""
    with open(source, errors="replace") as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("DIEAREA"):
                x0, y0, x1, y1 = (int(value) for value in re.findall(r"-?\d+", line))
                line = f"DIEAREA ( {x0} {y0} ) ( {x0 + int((x1 - x0) * factor)} {y1} ) ;\n"
            writing.write(line)


def middle_flop(chain):
    flops = [element for element in chain["elements"] if element["kind"] == "flop"]
    return flops[len(flops) // 2]["name"]


def swap_si(netlist, victim, source, target):
    """A copy of a netlist in which one flop's SI is taken from another net."""
    text = netlist.path.read_text()
    written = victim if SIMPLE.fullmatch(victim) else f"\\{victim} "
    found = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        raise CheckError(f"{netlist.path} has no instance {victim}")
    plain = source[1:] if source.startswith("\\") else source
    net = plain if SIMPLE.fullmatch(plain) or re.fullmatch(r"\w+\[\d+\]", plain) else f"\\{plain} "
    pins, count = re.subn(r"\.SI\([^()]*\)", f".SI({net})", found[1])
    if count != 1:
        raise CheckError(f"{victim} has {count} SI pins")
    Path(target).write_text(text[:found.start(1)] + pins + text[found.end(1):])


def self_test(arguments, out):
    results = []

    def expect_fail(label, name, run_arguments, netlists, reason=None):
        report = Report()
        say(f"self-test: {label}")
        try:
            failures, _ = CHECKS[name](run_arguments, out / "self_test", report, netlists)
        except Exception as error:
            failures = [f"cannot run: {type(error).__name__}: {error}"]
        for failure in failures:
            say(f"self-test: {name} reports: {failure.splitlines()[0]}")
        caught = bool(failures) and (reason is None or any(re.search(reason, failure) for failure in failures))
        say(f"self-test: {'PASS' if caught else 'FAIL'} {label} {'fails as it must' if caught else 'was not caught'}")
        results.append(caught)

    work = out / "self_test"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    empty = work / "empty_build"
    empty.mkdir()
    real = netlist_loader(arguments.build)

    if "latency" in arguments.only:
        try:
            baseline_cases, _ = latency(arguments, work / "latency_0")
            baseline = max(item["cycles"] for item in baseline_cases)
        except (CheckError, ValueError) as error:
            say(f"self-test: FAIL the unchanged RTL could not be measured: {error}")
            baseline = None
            results.append(False)
        if baseline is not None:
            # With one stage the result can still arrive within the limit, so the copies go up to one stage past it.
            over = max(1, LATENCY_LIMIT - baseline + 1)
            for stages in sorted({1, over}):
                expected = baseline + stages
                must_fail = expected > LATENCY_LIMIT
                plural = "s" if stages > 1 else ""
                say(f"self-test: latency with {stages} extra result stage{plural}, {expected} cycles expected")
                try:
                    cases, errors = latency(arguments, work / f"latency_{stages}", stages)
                    failures = judge_latency(cases, errors)
                    measured = sorted({item["cycles"] for item in cases})
                except CheckError as error:
                    cases, failures, measured = [], [f"cannot run: {error}"], []
                for failure in failures:
                    say(f"self-test: latency reports: {failure.splitlines()[0]}")
                good = measured == [expected] and len(cases) == 2 * SLICES and bool(failures) == must_fail
                say(f"self-test: {'PASS' if good else 'FAIL'} {stages} extra stage{plural} measure "
                    f"{', '.join(map(str, measured)) or 'nothing'} cycles and {'fail' if failures else 'pass'} "
                    f"({'fail' if must_fail else 'pass'} expected)")
                results.append(good)
        missing = argparse.Namespace(**{**vars(arguments), "simulate": "latency-no-such-simulator"})
        expect_fail("latency without a simulator", "latency", missing, real, "cannot run")

    if "slvt" in arguments.only:
        doctored = work / "rtu_slice_slvt.v"
        renamed = doctor_slvt(Path(arguments.build) / "rtu_slice" / "final.v", doctored, 0.40)
        say(f"self-test: {renamed} slice cells renamed to SLVT in {doctored}")
        expect_fail("slvt with 40% of the slice renamed", "slvt", arguments,
                    netlist_loader(arguments.build, {"rtu_slice": doctored}), "rtu_slice has .*% SLVT")
        expect_fail("slvt without netlists", "slvt", arguments, netlist_loader(empty), "cannot run")

    if "utilization" in arguments.only:
        doctored = work / "build" / "rtu_slice"
        doctored.mkdir(parents=True)
        doctor_die(Path(arguments.build) / "rtu_slice" / "final.def", doctored / "final.def", 1.25)
        for name in ("1_synth.v", "rtu_slice.lef"):
            (doctored / name).symlink_to((Path(arguments.build) / "rtu_slice" / name).resolve())
        (work / "build" / "rtu").mkdir()
        (work / "build" / "rtu" / "final.def").symlink_to((Path(arguments.build) / "rtu" / "final.def").resolve())
        say(f"self-test: slice outline 25% wider in {doctored / 'final.def'}")
        wide = argparse.Namespace(**{**vars(arguments), "build": str(work / "build")})
        expect_fail("utilization with a wider slice outline", "utilization", wide, real, "not the frozen")
        bare = argparse.Namespace(**{**vars(arguments), "build": str(empty)})
        expect_fail("utilization without layouts", "utilization", bare, real, "cannot run")

    if "scan" in arguments.only:
        try:
            masters = read_lef(kit_lefs(arguments.kit))
            slice_netlist, top_netlist = real("rtu_slice"), real("rtu")
            tracer, top_chains, _ = trace_level("rtu", top_netlist, masters, {"rtu_slice": slice_netlist})
            slice_one = next(name for name, master in top_netlist.masters.items()
                             if master == "rtu_slice" and name.endswith("slice1"))
            doctored = work / "rtu_scan_phase.v"
            victim = middle_flop(top_chains[TOP_CORE_CHAINS[0]])
            source = tracer.connect.net(slice_one, "scan_out[5]")
            swap_si(top_netlist, victim, source, doctored)
            say(f"self-test: SI of {victim} taken from {slice_one} scan_out[5] (scan_clk1) in {doctored}")
            expect_fail("scan with one SI from slice 1", "scan", arguments,
                        netlist_loader(arguments.build, {"rtu": doctored}), "shifts on scan_clk1")
            doctored = work / "rtu_scan_tree.v"
            victim = middle_flop(top_chains[TOP_CORE_CHAINS[1]])
            ring_flop = middle_flop(top_chains[RING_CHAIN])
            source = tracer.connect.net(ring_flop, "QN")
            swap_si(top_netlist, victim, source, doctored)
            say(f"self-test: SI of {victim} taken from the ring flop {ring_flop} in {doctored}")
            expect_fail("scan crossing into the ring tree", "scan", arguments,
                        netlist_loader(arguments.build, {"rtu": doctored}), "without a lockup latch")
        except Exception as error:
            say(f"self-test: FAIL the scan doctoring could not run: {type(error).__name__}: {error}")
            results.append(False)
        bare = argparse.Namespace(**{**vars(arguments), "build": str(empty)})
        expect_fail("scan without chain files", "scan", bare, real, "cannot run")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    return 0 if results and passed == len(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Checks the targets that sign-off does not measure.")
    parser.add_argument("--build", default="build", help="build folder of the flow")
    parser.add_argument("--out", required=True, help="folder for the report and the simulation")
    parser.add_argument("--simulate", default=os.environ.get("SIM", ""),
                        help="simulator command, to which '-f FILES' is appended (default $SIM)")
    parser.add_argument("--kit", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"),
                        help="platform folder of the kit, with lef/ and verilog/stdcell/")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    parser.add_argument("--self-test", action="store_true", help="feed each check bad inputs, which must fail")
    arguments = parser.parse_args()
    arguments.only = [name for name in arguments.only.split(",") if name]
    unknown = [name for name in arguments.only if name not in CHECKS]
    if unknown or not arguments.only:
        print(f"targets: FAIL unknown checks {unknown}")
        print("0 passed, 1 failed")
        return 1
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if arguments.self_test:
        return self_test(arguments, out)
    return main_run(arguments, out)


if __name__ == "__main__":
    sys.exit(main())
