#!/usr/bin/env python3
"""Cell growth from synthesis to the routed design"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

from timing_paths import PathError, describe, worst_path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rtu_slice", "rtu")
SESSION_SCRIPT = "flow/cell_growth.tcl"
SESSION_TIMEOUT_S = 1800
MODES = ("func", "shift", "capture", "mbist")

# Sessions of the layout tool: clock arrivals from the first, hold slack from the others
# Arrivals come from the functional constraints, which hold one clock on each register. The hold slack comes
# from the constraints of all modes at once, against which layout repaired hold at both corners.
SESSIONS = (("func", "fast"), ("merged", "fast"), ("merged", "slow"))
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Cell kinds by master name
TAP = re.compile(r"^TAPCELL")
FILLER = re.compile(r"^(FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(HI|LO)")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
FLAVOR = re.compile(r"^(.*?)(x[0-9a-z]+)?_ASAP7_75t_([A-Z]+)$")

# Names that the layout flow gives the cells it adds, in the order they are tried
# Each entry: name pattern, class, what added it. The flow's scripts and the layout logs name them: scan
# stitching (scan_stitch.tcl), buffer_ports and the repairs of placement and later stages, the tree builder and
# the SRAM clock buffers of cts.tcl, and the hold repair of cts.tcl, groute.tcl and droute.tcl.
ADDED_NAMES = (
    (r"^hold\d+$", "hold", "hold repair"),
    (r"^clkbuf_sram\d*$", "clock", "SRAM clock buffers"),
    (r"^clkbuf_", "clock", "clock tree builder"),
    (r"^clkload\d+$", "clock", "clock tree dummy loads"),
    (r"^input\d+$", "repair", "input port buffers"),
    (r"^output\d+$", "repair", "output port buffers"),
    (r"^rebuffer\d+$", "repair", "rebuffering"),
    (r"^load_slew\d+$", "repair", "slew and load repair"),
    (r"^max_length\d+$", "repair", "wire length repair"),
    (r"^wire\d+$", "repair", "buffers that the repairs name after a wire"),
    (r"^remap\d+$", "rebuilt", "logic rebuilt by setup repair"),
    (r"^scan_link_buffer_\d+$", "scan", "scan link buffers"),
    (r"^scan_leaf_link_buffer_\d+$", "scan", "scan link buffers of the leaf order"),
    (r"^scan_out_buffer_\d+$", "scan", "scan output buffers"),
    (r"_q_inv$", "scan", "inverters behind scan flops"),
)
ADDED_RULES = [(re.compile(pattern), group, step) for pattern, group, step in ADDED_NAMES]

CLASS_TITLES = (
    ("hold", "hold buffers"),
    ("repair", "repeaters and repair buffers"),
    ("rebuilt", "logic rebuilt by setup repair"),
    ("clock", "clock tree cells"),
    ("scan", "scan cells"),
    ("tie", "tie cells"),
    ("unknown", "the rest, of no known origin"),
)

# Net groups of the repair buffers, tried in this order
SCAN_ENABLE_PORTS = {"scan_en", "test_mode"}
RESET_PORTS = {"rst_n", "ring_rst_n"}
HIGH_FANOUT = 32
LONG_NET_UM = 60.0

# Clock pins of the masters that end a clock tree
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk", "scan_clk", "ring_clk"}
ASYNC_PINS = {"SETN", "RESETN", "SET", "RESET"}


class InputError(Exception):
    """An input that cannot be read, which fails the run."""


def say(text):
    print(f"growth: {text}", flush=True)


# Kit views

def read_lef(path, masters):
    """Masters of a LEF file: class and pin directions."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    master = pin = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            master = {"name": words[1], "class": "", "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None and not master["class"]:
            master["class"] = words[1]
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


def level_lefs(kit, build, level):
    lefs = sorted((Path(kit) / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        raise InputError(f"no cell LEF under {kit}/lef")
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    for name in design.get("macros", []):
        if name == "rtu_slice":
            lefs.append(Path(build) / "rtu_slice" / "rtu_slice.lef")
        else:
            lefs.append(Path(kit) / "lef" / f"{name}.lef")
    return lefs


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)|(//[^\n]*|/\*.*?\*/)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(\d+)|([()\[\]{},.;:=#])|(\S)", re.S)


class Netlist:
    """The one flat module of a synthesized or routed netlist, bit by bit."""

    def __init__(self, path, masters):
        self.path = Path(path)
        if not self.path.is_file():
            raise InputError(f"{path} does not exist")
        self.module = None
        self.ports = {}
        self.port_direction = {}
        self.ranges = {}
        self.master = {}
        self.pins = {}
        self.parse(self.path.read_text(errors="replace"), masters)

    def tokens(self, text):
        for found in TOKEN.finditer(text):
            escaped, comment, word, constant, number, punctuation, other = found.groups()
            if comment:
                continue
            if other:
                line = text.count("\n", 0, found.start()) + 1
                raise InputError(f"{self.path}:{line}: cannot read '{other}'")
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

    def parse(self, text, masters):
        tokens = list(self.tokens(text))
        tokens.append(("end", ""))
        position = 0

        def take(kind=None, value=None):
            nonlocal position
            token = tokens[position]
            if (kind and token[0] != kind) or (value and token[1] != value):
                raise InputError(f"{self.path}: expected {value or kind} at token {position}, found '{token[1]}'")
            position += 1
            return token[1]

        def bits_of(name, selected):
            span = selected or self.ranges.get(name)
            return bus_bits(name, *span) if span else [name]

        def expression():
            if tokens[position] == ("p", "{"):
                take()
                bits = expression()
                while tokens[position] == ("p", ","):
                    take()
                    bits += expression()
                take("p", "}")
                return bits
            if tokens[position][0] == "const":
                constant = take()
                return [f"'{constant}"] * int(constant.split("'")[0])
            name = take("id")
            if tokens[position] == ("p", "["):
                take()
                msb = lsb = int(take("num"))
                if tokens[position] == ("p", ":"):
                    take()
                    lsb = int(take("num"))
                take("p", "]")
                return bits_of(name, (msb, lsb))
            return bits_of(name, None)

        while tokens[position][0] != "end":
            kind, value = tokens[position]
            if value == "module":
                take()
                self.module = take("id")
                while tokens[position] != ("p", ";"):
                    take()
                take()
            elif value in ("input", "output", "inout", "wire"):
                take()
                declared = None
                if tokens[position] == ("p", "["):
                    take()
                    msb = int(take("num"))
                    take("p", ":")
                    lsb = int(take("num"))
                    take("p", "]")
                    declared = (msb, lsb)
                while True:
                    name = take("id")
                    if declared:
                        self.ranges[name] = declared
                    if value != "wire":
                        self.ports[name] = value
                        for bit in bits_of(name, declared):
                            self.port_direction[bit] = value
                    if tokens[position] == ("p", ","):
                        take()
                        continue
                    take("p", ";")
                    break
            elif value == "assign":
                raise InputError(f"{self.path}: holds an assign, which the comparison does not follow")
            elif value == "endmodule":
                take()
                break
            elif kind == "id":
                master = take()
                name = take("id")
                if name in self.master:
                    raise InputError(f"{self.path}: instance {name} appears twice")
                take("p", "(")
                connections = {}
                while tokens[position] != ("p", ")"):
                    take("p", ".")
                    pin = take("id")
                    take("p", "(")
                    bits = [] if tokens[position] == ("p", ")") else expression()
                    take("p", ")")
                    for pin_bit, net in zip(pin_bits(master, pin, len(bits), masters), bits):
                        connections[pin_bit] = net
                    if tokens[position] == ("p", ","):
                        take()
                take("p", ")")
                take("p", ";")
                self.master[name] = master
                self.pins[name] = connections
            else:
                raise InputError(f"{self.path}: cannot read '{value}' at token {position}")
        if self.module is None:
            raise InputError(f"{self.path} holds no module")


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def pin_bits(master, pin, width, masters):
    """Names of a pin's bits, most significant first, as its view declares them."""
    if master not in masters:
        raise InputError(f"no view of {master}")
    lef_pins = masters[master]["pins"]
    if pin in lef_pins:
        names = [pin]
    else:
        indices = sorted((int(found[1]) for found in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
                                                      for name in lef_pins) if found), reverse=True)
        if not indices:
            raise InputError(f"{master} has no pin {pin}")
        names = [f"{pin}[{index}]" for index in indices]
    if len(names) != width:
        raise InputError(f"{master} pin {pin} has {len(names)} bits, connected to {width}")
    return names


class Graph:
    """Drivers and loads of every net of a netlist."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in netlist.port_direction.items():
            if direction == "input":
                self.driver[bit] = (None, bit)
            else:
                self.loads[bit].append((None, bit))
        for name, connections in netlist.pins.items():
            view = masters[netlist.master[name]]["pins"]
            for pin, net in connections.items():
                if net.startswith("'"):
                    continue
                if view[pin] == "OUTPUT":
                    if net in self.driver:
                        raise InputError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return cell_kind(self.netlist.master[name], self.masters)

    def output_nets(self, name):
        view = self.masters[self.netlist.master[name]]["pins"]
        return [net for pin, net in self.netlist.pins[name].items() if view[pin] == "OUTPUT" and net[0] != "'"]

    def input_net(self, name):
        view = self.masters[self.netlist.master[name]]["pins"]
        nets = [net for pin, net in self.netlist.pins[name].items() if view[pin] == "INPUT" and net[0] != "'"]
        return nets[0] if len(nets) == 1 else None


def cell_kind(master, masters):
    if masters.get(master, {}).get("class") == "BLOCK":
        return "sram" if SRAM.match(master) else "block"
    for kind, pattern in (("tap", TAP), ("filler", FILLER), ("buffer", BUFFER), ("inverter", INVERTER),
                          ("flop", FLOP), ("latch", LATCH), ("clock gate", CLOCK_GATE), ("tie", TIE)):
        if pattern.match(master):
            return kind
    return "logic"


def repeater(kind):
    return kind in ("buffer", "inverter")


# Placement of the routed design

def read_def(path):
    """Placed components and pin locations of a DEF, and the count of each physical-only kind."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    units = None
    section = None
    components = {}
    declared = None
    pins = {}
    pin = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path, errors="replace") as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                    declared = int(line.split()[1])
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith(("NETS", "SPECIALNETS")) and components:
                    break
                continue
            if line.startswith("END "):
                section = None
                if pins and components:
                    break
                continue
            if section == "components":
                found = pattern.match(line)
                if found:
                    name = found[1].replace("\\", "")
                    components[name] = (found[2], int(found[3]), int(found[4]))
                elif line.lstrip().startswith("-"):
                    name, master = line.split()[1:3]
                    components[name.replace("\\", "")] = (master, None, None)
            elif section == "pins":
                words = line.split()
                if words and words[0] == "-":
                    pin = words[1].replace("\\", "")
                found = re.search(r"PLACED|FIXED", line)
                if pin and found:
                    numbers = re.findall(r"-?\d+", line[found.end():])
                    pins[pin] = (int(numbers[0]), int(numbers[1]))
    if units is None or declared is None:
        raise InputError(f"{path}: no units or no components")
    if declared != len(components):
        raise InputError(f"{path}: {len(components)} components read of {declared}")
    return {"units": units, "components": components, "pins": pins}


# Comparison of the two netlists

def compare(synth, routed, placed, masters, clock_cells):
    """Every routed cell that was resized or added, and every synthesized cell that is gone."""
    result = {"resized": Counter(), "removed": Counter(), "added": {}, "faults": []}
    for name, master in synth.master.items():
        if name not in routed.master:
            result["removed"][removed_class(cell_kind(master, masters))] += 1
            continue
        if routed.master[name] != master:
            result["resized"][resize_class(master, routed.master[name])] += 1
    for name, master in routed.master.items():
        if name in synth.master:
            continue
        kind = cell_kind(master, masters)
        group, step = added_class(name, kind)
        if group is None:
            result["faults"].append(f"{name} ({master}) has no known origin")
            group, step = "unknown", "unknown"
        elif group in ("hold", "repair", "clock") and not repeater(kind):
            result["faults"].append(f"{name} ({master}) carries the name of the {step} but is no buffer or inverter")
        if step == "rebuffering":
            step += " at placement" if name in placed.master else " after placement"
        if name in clock_cells and group != "clock":
            group, step = "clock", f"{step} on clock nets"
        result["added"][name] = (group, step)
    return result


def added_class(name, kind):
    if kind == "tie":
        return "tie", "tie cells"
    if kind == "latch":
        return "scan", "latches"
    for pattern, group, step in ADDED_RULES:
        if pattern.search(name):
            return group, step
    return None, None


def removed_class(kind):
    if repeater(kind):
        return "buffers and inverters"
    if kind == "tie":
        return "tie cells"
    if kind == "logic":
        return "logic gates"
    return kind


def resize_class(before, after):
    old = FLAVOR.match(before)
    new = FLAVOR.match(after)
    if not old or not new:
        return "cells of another master"
    if FLOP.match(before) and new[1].startswith("SDF") and not old[1].startswith("SDF"):
        return "flops swapped for their scan twins"
    if old[1] != new[1]:
        if before.startswith("BUF") and after.startswith("HB"):
            return "buffers swapped for delay cells"
        return "cells of another family"
    if old[2] != new[2] and old[3] != new[3]:
        return "cells of another size and threshold voltage"
    if old[2] != new[2]:
        return "cells of another size"
    return "cells of another threshold voltage"


# Connectivity of the added cells

class Tracer:
    """Walks the routed netlist from an added cell to the ends it serves and back to the net it came from."""

    def __init__(self, graph, synth_graph, placement):
        self.graph = graph
        self.synth_graph = synth_graph
        self.placement = placement
        self.added = set()
        self.clock_cells = self.find_clock_cells()

    def find_clock_cells(self):
        """Buffers and inverters between a clock source and the clock pins of registers, gates and macros."""
        graph = self.graph
        found = set()
        pending = deque()
        for net, loads in graph.loads.items():
            for name, pin in loads:
                if name is not None and pin in CLOCK_PINS:
                    pending.append(net)
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            name, pin = graph.driver.get(net, (None, None))
            if name is None:
                continue
            kind = graph.kind(name)
            if repeater(kind):
                found.add(name)
                source = graph.input_net(name)
                if source:
                    pending.append(source)
            elif kind == "clock gate":
                pending.append(graph.netlist.pins[name]["CLK"])
            elif name.endswith("clock_mux.u_mux"):
                # Follow the clocks through a clock multiplexer, not its select
                pending.extend(graph.netlist.pins[name][pin] for pin in ("A1", "B1"))
        return found

    def endpoint(self, name, pin):
        """Kind and group of a timing end: a register pin, a macro pin or an output port."""
        graph = self.graph
        if name is None:
            return "output port", "port " + bus_name(pin)
        kind = graph.kind(name)
        if kind == "flop":
            mode = {"SI": "shift SI", "SE": "scan enable SE", "D": "functional D"}.get(pin)
            if pin in ASYNC_PINS:
                mode = "asynchronous set or reset"
            return mode or f"flop pin {pin}", module_of(name)
        if kind == "clock gate":
            return "clock gate enable", module_of(name)
        if kind == "sram":
            return "SRAM input", "SRAM " + macro_label(name)
        if kind == "block":
            return "slice input", f"{name} {bus_name(pin)}"
        if kind == "latch":
            return "latch", module_of(name)
        return None, None

    def ends(self, name, limit=400):
        """Timing ends behind an added cell's output, through repeaters and logic."""
        graph = self.graph
        found = Counter()
        pending = deque((net, 0) for net in graph.output_nets(name))
        seen = set()
        while pending and len(seen) < limit:
            net, depth = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                kind = "port" if load is None else graph.kind(load)
                if kind == "logic":
                    pending.extend((output, depth + 1) for output in graph.output_nets(load))
                    continue
                if repeater(kind):
                    pending.extendleft((output, depth) for output in graph.output_nets(load))
                    continue
                mode, group = self.endpoint(load, pin)
                if mode is None:
                    mode, group = f"{kind} pin {pin}", module_of(load)
                found[(depth, mode, group, (load, pin))] += 1
        return found

    def source(self, name):
        """The net of the synthesized design that an added cell's tree hangs from: its driver, cell and pin."""
        graph = self.graph
        current = name
        for _ in range(64):
            net = graph.input_net(current)
            if net is None:
                return None, None, None
            driver, pin = graph.driver.get(net, (None, net if net in graph.netlist.port_direction else None))
            if driver is None:
                return net, None, pin
            if driver in self.added and repeater(graph.kind(driver)):
                current = driver
                continue
            return net, driver, pin
        return None, None, None

    def tree_sinks(self, name):
        """Pins fed by an added cell through added repeaters, with the cells on the way."""
        graph = self.graph
        sinks = []
        pending = deque(graph.output_nets(name))
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in graph.loads.get(net, []):
                if load is not None and load in self.added and repeater(graph.kind(load)):
                    pending.extend(graph.output_nets(load))
                else:
                    sinks.append((load, pin))
        return sinks

    def location(self, name, pin):
        components = self.placement["components"]
        if name is None:
            return self.placement["pins"].get(pin)
        entry = components.get(name)
        if entry is None or entry[1] is None:
            return None
        return entry[1], entry[2]

    def net_group(self, name):
        """Group of the net that a repair buffer serves."""
        graph = self.graph
        net, driver, pin = self.source(name)
        sinks = self.tree_sinks(name)
        sink_kinds = {("port" if load is None else graph.kind(load)) for load, _ in sinks}
        if net is None:
            return "unknown source"
        if driver is None:
            if pin in SCAN_ENABLE_PORTS:
                return "scan enable"
            if pin in RESET_PORTS:
                return "reset"
            if bus_name(pin) in ("scan_in",):
                return "scan ports"
            return "input ports"
        driver_kind = graph.kind(driver)
        if "reset" in driver.lower():
            return "reset"
        if "port" in sink_kinds:
            outputs = [pin for load, pin in sinks if load is None]
            return "scan ports" if all(bus_name(pin) == "scan_out" for pin in outputs) else "output ports"
        if driver_kind == "block" or "block" in sink_kinds:
            return "slice pins"
        if driver_kind == "sram" or "sram" in sink_kinds:
            return "SRAM pins"
        fanout = len(self.synth_graph.loads.get(net, [])) if self.synth_graph else 0
        if fanout >= HIGH_FANOUT:
            return "high fanout"
        start = self.location(driver, pin)
        points = [self.location(load, pin) for load, pin in sinks]
        points = [point for point in points if point]
        if start and points:
            units = self.placement["units"]
            reach = max(abs(x - start[0]) + abs(y - start[1]) for x, y in points) / units
            if reach >= LONG_NET_UM:
                return "long nets"
        return "logic nets"

    def sources(self, name, limit=200):
        """Launching ends before an added cell (registers, input ports, macros, blocks), through repeaters and logic."""
        graph = self.graph
        found = Counter()
        pending = deque([(graph.input_net(name), 0)])
        seen = set()
        while pending and len(seen) < limit:
            net, depth = pending.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver, pin = graph.driver.get(net, (None, None))
            if driver is None:
                found[(depth, "input port" if pin else "undriven", (None, pin))] += 1
                continue
            kind = graph.kind(driver)
            if kind in ("buffer", "inverter", "logic"):
                view = graph.masters[graph.netlist.master[driver]]["pins"]
                inputs = [(input_net, depth + (kind == "logic")) for input_pin, input_net
                          in graph.netlist.pins[driver].items() if view[input_pin] == "INPUT" and input_net[0] != "'"]
                if kind == "logic":
                    pending.extend(inputs)
                else:
                    pending.extendleft(inputs)
                continue
            found[(depth, {"flop": "register", "sram": "SRAM output", "block": "slice output"}.get(kind, kind),
                   (driver, pin))] += 1
        return found


def macro_label(name):
    return re.sub(r"\.u_macro$", "", name)


def module_of(name):
    return name.split(".")[0] if "." in name else "(no submodule)"


def bus_name(pin):
    return pin.split("[")[0]


# Hold buffers

# Order in which a hold buffer that serves ends of several kinds is counted
MODE_ORDER = ("SRAM input", "slice input", "output port", "clock gate enable", "asynchronous set or reset",
              "scan enable SE", "functional D", "shift SI")
LAUNCH_ORDER = ("input port", "slice output", "SRAM output", "register")


def hold_end(tracer, name, keep=20):
    """Mode and group of the nearest ends behind a hold buffer, the gates between, and where its paths start."""
    ends = tracer.ends(name)
    if not ends:
        return None
    depth = min(key[0] for key in ends)
    nearest = Counter()
    for (distance, mode, group, end), count in ends.items():
        if distance == depth:
            nearest[(mode, group)] += count
    modes = {mode for mode, _ in nearest}
    mode = next((choice for choice in MODE_ORDER if choice in modes), sorted(modes)[0])
    groups = Counter({group: count for (choice, group), count in nearest.items() if choice == mode})
    if len(groups) == 1:
        group = next(iter(groups))
    elif len(groups) == 2 and all(name.startswith("SRAM ") for name in groups):
        group = "SRAM " + " + ".join(sorted(name[5:] for name in groups))
    elif len(groups) == 2:
        group = " + ".join(sorted(groups))
    elif all(name.startswith("SRAM ") for name in groups):
        group = "several SRAMs"
    else:
        group = "several groups"
    chosen = {end for (distance, choice, _, end) in ends if distance == depth and choice == mode}
    chosen = sorted(chosen, key=str)[:keep]
    starts = tracer.sources(name)
    launch = "none found"
    begins = []
    if starts:
        closest = min(key[0] for key in starts)
        kinds = {kind for distance, kind, _ in starts if distance == closest}
        launch = next((choice for choice in LAUNCH_ORDER if choice in kinds), sorted(kinds)[0])
        begins = sorted({start for distance, kind, start in starts if distance == closest and kind == launch},
                        key=str)[:keep]
    return {"mode": mode, "group": group, "depth": depth, "mixed": len(modes) > 1, "launch": launch,
            "ends": chosen, "starts": begins}


# One level

def level_inputs(build, level):
    folder = Path(build) / level
    return {"synth": folder / "1_synth.v", "placed": folder / "6_place.v", "routed": folder / "final.v",
            "def": folder / "final.def", "summary": folder / "reports" / "final_summary.rpt",
            "synth_report": folder / "synth_results.rpt"}


def report_count(path, pattern):
    """A count that a flow report states, or None where the report is absent."""
    if not Path(path).is_file():
        return None
    found = re.search(pattern, Path(path).read_text(errors="replace"), re.M)
    if not found:
        raise InputError(f"{path} states no count")
    return int(found[1])


def analyse_level(level, inputs, masters):
    """Classes of the cells that layout added, with the checks that the counts add up."""
    started = time.monotonic()
    say(f"{level}: reading {inputs['synth']}, {inputs['placed']} and {inputs['routed']}")
    synth = Netlist(inputs["synth"], masters)
    placed = Netlist(inputs["placed"], masters)
    routed = Netlist(inputs["routed"], masters)
    say(f"{level}: reading the placement of {inputs['def']}")
    placement = read_def(inputs["def"])

    graph = Graph(routed, masters)
    tracer = Tracer(graph, Graph(synth, masters), placement)
    result = compare(synth, routed, placed, masters, tracer.clock_cells)
    tracer.added = set(result["added"])
    faults = result["faults"]

    # Count the standard cells on each side the same way: no macro, block, tap or filler
    def blocks(netlist):
        return sum(cell_kind(master, masters) in ("sram", "block") for master in netlist.master.values())

    components = Counter(cell_kind(master, masters) for master, _, _ in placement["components"].values())
    counts = {
        "synth_instances": len(synth.master), "synth_blocks": blocks(synth),
        "routed_instances": len(routed.master), "routed_blocks": blocks(routed),
        "taps": components["tap"], "fillers": components["filler"],
        "def_cells": sum(count for kind, count in components.items() if kind not in ("tap", "filler", "sram", "block")),
        "summary_cells": report_count(inputs["summary"], r"^cells\s+(\d+)"),
        "synth_report_cells": report_count(inputs["synth_report"], r"^cells\s+(\d+)"),
    }
    counts["synth_cells"] = counts["synth_instances"] - counts["synth_blocks"]
    counts["routed_cells"] = counts["routed_instances"] - counts["routed_blocks"]
    if counts["def_cells"] != counts["routed_cells"]:
        faults.append(f"counts do not add up: the routed netlist holds {counts['routed_cells']} standard cells, "
                      f"its DEF {counts['def_cells']} besides taps and fillers")
    if counts["summary_cells"] is not None and counts["summary_cells"] != counts["routed_cells"]:
        faults.append(f"counts do not add up: the final stage counted {counts['summary_cells']} cells, "
                      f"the routed netlist holds {counts['routed_cells']}")
    if counts["synth_report_cells"] is not None and counts["synth_report_cells"] != counts["synth_instances"]:
        faults.append(f"counts do not add up: synthesis reported {counts['synth_report_cells']} cells, "
                      f"its netlist holds {counts['synth_instances']} instances")
    added = len(result["added"])
    removed = sum(result["removed"].values())
    if counts["synth_cells"] + added - removed != counts["routed_cells"]:
        faults.append(f"counts do not add up: {counts['synth_cells']} + {added} - {removed} "
                      f"is not {counts['routed_cells']}")

    # Trace every hold buffer to the ends it protects and every repair buffer to the net it serves
    say(f"{level}: tracing {added} added cells")
    details = {}
    for name, (group, step) in sorted(result["added"].items()):
        if group == "hold":
            end = hold_end(tracer, name)
            if end is None:
                faults.append(f"hold buffer {name} reaches no timing end")
                end = {"mode": "no end", "group": "-", "depth": 0, "mixed": False, "launch": "-", "ends": [],
                       "starts": []}
            details[name] = end
        elif group == "repair":
            details[name] = {"net": tracer.net_group(name)}

    say(f"{level}: compared in {time.monotonic() - started:.0f} s")
    synth_masters = [master for master in synth.master.values() if cell_kind(master, masters) in ("sram", "block")]
    return {"level": level, "counts": counts, "result": result, "details": details, "faults": faults,
            "synth_masters": synth_masters, "graph": graph, "tracer": tracer, "routed": routed, "masters": masters}


# Clock arrivals from the layout tool

def run_session(level, build, out, tool, settings, mode, corner):
    """Clock arrivals at the register and macro clock pins of the routed level and the hold slack of their inputs."""
    clocks = Path(out) / f"clock_{level}_{mode}_{corner}.tsv"
    slacks = Path(out) / f"hold_slack_{level}_{mode}_{corner}.tsv"
    log = Path(out) / f"clock_{level}_{mode}_{corner}.log"
    for path in (clocks, slacks):
        path.unlink(missing_ok=True)
    if not tool or not shlex.split(tool):
        return {}, {}, ["no layout tool command given (--layout-tool)"]
    sdc = ROOT / "constraints" / level / f"{mode}.sdc"
    environment = dict(os.environ, LEVEL=level, BUILD_DIR=str(Path(build).resolve() / level), CORNER=corner,
                       SDC_FILE=str(sdc), OUT_FILE=str(clocks), SLACK_FILE=str(slacks), **settings)
    say(f"{level}: clock arrivals and hold slack at the {corner} corner with the {mode} constraints, log in {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(tool) + [SESSION_SCRIPT], cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return {}, {}, [f"the layout tool gave no result within {SESSION_TIMEOUT_S} s"]
    except OSError as error:
        return {}, {}, [f"the layout tool did not start: {error}"]
    if status:
        return {}, {}, [f"the layout tool ended with status {status}, see {log}"]
    for path in (clocks, slacks):
        if not path.is_file():
            return {}, {}, [f"the layout tool wrote no {path.name}"]
    arrivals = {}
    hold = {}
    try:
        for line in clocks.read_text().splitlines()[1:]:
            pin, kind, names, early, late = line.split("\t")
            arrivals[pin] = {"kind": kind, "clocks": names.split(","), "early": float(early), "late": float(late),
                             "arrival": (float(early) + float(late)) / 2}
        for line in slacks.read_text().splitlines()[1:]:
            pin, slack = line.split("\t")
            hold[pin] = float(slack) if abs(float(slack)) < 1e20 else None
    except ValueError:
        return {}, {}, [f"unreadable line {line!r} in the session's tables"]
    if not any(row["kind"] == "register" for row in arrivals.values()):
        return {}, {}, [f"{clocks.name} holds no register"]
    return arrivals, hold, []


# Findings behind the hold buffers

def chain_links(analysis, arrivals, hold):
    """Every scan link into an SI pin: where it starts, the hold buffers on it and the clock skew across it."""
    graph = analysis["graph"]
    routed = analysis["routed"]
    links = []
    for name, master in routed.master.items():
        if not FLOP.match(master) or "SI" not in routed.pins[name]:
            continue
        net = routed.pins[name]["SI"]
        holds = 0
        start = None
        for _ in range(64):
            driver, pin = graph.driver.get(net, (None, None))
            if driver is None:
                start = ("port", pin)
                break
            if repeater(graph.kind(driver)):
                holds += bool(re.match(r"^hold\d+$", driver))
                net = graph.input_net(driver)
                continue
            start = (driver, pin)
            break
        if start is None or start[0] == "port":
            kind = "from a port"
            skew = derated = None
        elif graph.kind(start[0]) != "flop":
            kind = f"from a {graph.kind(start[0])}"
            skew = derated = None
        else:
            same = routed.pins[start[0]].get("CLK") == routed.pins[name].get("CLK")
            kind = "same leaf net" if same else "other leaf net"
            capture = arrivals.get(f"{name}/CLK")
            launch = arrivals.get(f"{start[0]}/CLK")
            skew = capture["arrival"] - launch["arrival"] if capture and launch else None
            derated = capture["late"] - launch["early"] if capture and launch else None
        links.append({"kind": kind, "holds": holds, "skew": skew, "derated": derated, "slack": hold.get(f"{name}/SI")})
    return links


def fan_in(graph, net, limit=300):
    """Registers and input ports in the fan-in of a net, through repeaters and logic."""
    registers = set()
    ports = set()
    pending = deque([net])
    seen = set()
    while pending and len(seen) < limit:
        net = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver, pin = graph.driver.get(net, (None, None))
        if driver is None:
            if pin:
                ports.add(pin)
            continue
        kind = graph.kind(driver)
        if kind == "flop":
            registers.add(driver)
        elif kind in ("buffer", "inverter", "logic"):
            view = graph.masters[graph.netlist.master[driver]]["pins"]
            pending.extend(input_net for input_pin, input_net in graph.netlist.pins[driver].items()
                           if view[input_pin] == "INPUT" and input_net[0] != "'")
    return registers, ports


def block_clock(name, analysis, arrivals):
    """The earliest clock pin arrival of a macro or block."""
    rows = [arrivals[f"{name}/{pin}"] for pin in analysis["routed"].pins[name] if f"{name}/{pin}" in arrivals]
    return min(rows, key=lambda row: row["arrival"]) if rows else None


def register_mean(arrivals):
    """Mean clock arrival of the core clock's registers, from which the port budgets count."""
    times = [row["arrival"] for row in arrivals.values() if row["kind"] == "register" and "clk" in row["clocks"]]
    return sum(times) / len(times) if times else None


def sram_clocks(analysis, arrivals, hold):
    """Clock arrival of each SRAM against the registers that launch into its inputs, and its hold buffers."""
    graph = analysis["graph"]
    routed = analysis["routed"]
    holds = Counter()
    for detail in analysis["details"].values():
        if detail.get("mode") == "SRAM input":
            macros = {end for end, _ in detail["ends"]}
            for macro in macros:
                holds[macro] += 1 / len(macros)
    rows = []
    for name, master in sorted(routed.master.items()):
        if cell_kind(master, analysis["masters"]) != "sram":
            continue
        clock = block_clock(name, analysis, arrivals)
        if clock is None:
            raise InputError(f"no clock arrival at {name}")
        view = analysis["masters"][master]["pins"]
        inputs = [net for pin, net in routed.pins[name].items()
                  if view[pin] == "INPUT" and pin not in CLOCK_PINS and net[0] != "'"]
        launchers = set()
        ports = set()
        for net in set(inputs):
            registers, found = fan_in(graph, net)
            launchers |= registers
            ports |= found
        times = [arrivals[f"{flop}/CLK"]["arrival"] for flop in launchers if f"{flop}/CLK" in arrivals]
        rows.append({"sram": name, "master": master, "clock": clock["arrival"], "launchers": len(times),
                     "ports": len(ports), "launch_min": min(times, default=None),
                     "launch_mean": sum(times) / len(times) if times else None,
                     "launch_max": max(times, default=None), "inputs": len(inputs),
                     "holds": round(holds.get(name, 0)),
                     "hold_slack": min((value for pin, value in hold.items()
                                        if pin.startswith(name + "/") and value is not None), default=None)})
    return rows


def point_arrival(point, analysis, arrivals, slice_mean):
    """Clock arrival behind one start or end of a path: its register or macro, a slice's registers, or the budgets."""
    name, _ = point
    if name is None:
        return register_mean(arrivals)
    kind = analysis["graph"].kind(name)
    if kind == "flop":
        row = arrivals.get(f"{name}/CLK")
        return row["arrival"] if row else None
    if kind in ("sram", "block"):
        row = block_clock(name, analysis, arrivals)
        if row is None:
            return None
        if kind == "block":
            return row["arrival"] + slice_mean if slice_mean is not None else None
        return row["arrival"]
    return None


def hold_clock_lines(analysis, arrivals, holds, slice_mean):
    """Mean launch and capture clock arrival behind the hold buffers, and the hold slack left at their ends."""
    corners = list(holds)
    sums = defaultdict(lambda: {"count": 0, "launch": [], "capture": [], "slack": defaultdict(list)})
    for detail in analysis["details"].values():
        if "mode" not in detail:
            continue
        entry = sums[(detail["launch"], detail["mode"])]
        entry["count"] += 1
        launch = [point_arrival(point, analysis, arrivals, slice_mean) for point in detail["starts"]]
        capture = [point_arrival(point, analysis, arrivals, slice_mean) for point in detail["ends"]]
        launch = [value for value in launch if value is not None]
        capture = [value for value in capture if value is not None]
        if launch and capture:
            entry["launch"].append(sum(launch) / len(launch))
            entry["capture"].append(sum(capture) / len(capture))
        for corner in corners:
            slacks = [holds[corner].get(pin if name is None else f"{name}/{pin}") for name, pin in detail["ends"]]
            slacks = [value for value in slacks if value is not None]
            if slacks:
                entry["slack"][corner].append(min(slacks))
    rows = [("path start", "end", "hold buffers", "launch clock", "capture clock", "capture - launch")
            + tuple(f"end slack {CORNER_NAMES[corner]}" for corner in corners)]
    for (launch, mode), entry in sorted(sums.items(), key=lambda item: -item[1]["count"]):
        timed = len(entry["launch"])
        arrivals_text = ("-", "-", "-")
        if timed:
            first = sum(entry["launch"]) / timed
            last = sum(entry["capture"]) / timed
            arrivals_text = (f"{first:.1f}", f"{last:.1f}", f"{last - first:.1f}")
        slack_text = tuple(f"{median(entry['slack'][corner])} / {fixed(min(entry['slack'][corner], default=None))}"
                           for corner in corners)
        rows.append((launch, mode, number(entry["count"])) + arrivals_text + slack_text)
    note = (f"A port counts at the mean register arrival, {register_mean(arrivals):.1f} ps, from which its budgets "
            f"count with a minimum delay of 0.")
    if slice_mean is not None and any(cell_kind(master, analysis["masters"]) == "block"
                                      for master in analysis["routed"].master.values()):
        note += (f" A slice pin counts at the slice's clock pin plus the mean register arrival inside the slice, "
                 f"{slice_mean:.1f} ps.")
    note += (" The end slack is the routed hold slack at the protected pins under the constraints of all modes at "
             "once (median / least over the buffers, in ps).")
    return ["Clock arrivals behind the hold buffers, at FF in the functional mode (mean over the buffers of the "
            "mean launch and capture arrival of each, midway between early and late, in ps)", ""] \
        + table(rows, align_left=2) + ["", note]


# Worst paths of sign-off

SIGNOFF_REPORTS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))


def signoff_paths(folder, level):
    """Worst setup path at SS and worst hold path at FF over the modes of a level's sign-off timing reports."""
    found = {}
    faults = []
    for check, corner, report in SIGNOFF_REPORTS:
        worst = None
        for mode in MODES:
            path = Path(folder) / level / "timing" / mode / corner / report
            try:
                units = re.search(r"set_cmd_units -time (ns|ps)\b", (path.parent / "sta.tcl").read_text())
                if not units:
                    raise PathError(f"no time unit in {path.parent / 'sta.tcl'}")
                candidate = worst_path(path.read_text(), 1000.0 if units[1] == "ns" else 1.0)
            except (OSError, PathError) as error:
                faults.append(f"{level} {check} at {corner} in {mode}: {error}")
                continue
            candidate["mode"] = mode
            if worst is None or candidate["slack"] < worst["slack"]:
                worst = candidate
        found[check] = worst
    return found, faults


# Report

def number(value):
    return f"{value:,}"


def table(rows, align_left=1):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).ljust(width) if column < align_left else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def growth_lines(analysis):
    level = analysis["level"]
    counts = analysis["counts"]
    result = analysis["result"]
    added = result["added"]
    removed = result["removed"]
    lines = [level, "=" * len(level), ""]
    synth_note = ""
    if counts["synth_report_cells"] is not None:
        kinds = Counter(cell_kind(master, analysis["masters"]) for master in analysis["synth_masters"])
        parts = [f"{kinds[kind]} {name}" for kind, name in (("block", "slices"), ("sram", "SRAMs")) if kinds[kind]]
        synth_note = (f"synthesis reports {number(counts['synth_report_cells'])} cells, "
                      f"the {' and '.join(parts)} among them")
    routed_note = f"besides {number(counts['taps'])} taps and {number(counts['fillers'])} fillers"
    if counts["summary_cells"] is not None:
        routed_note += ", as the final stage counts"
    removed_note = ", ".join(f"{number(count)} {kind}" for kind, count in removed.most_common())
    lines += table([
        ("synthesized standard cells", number(counts["synth_cells"]), synth_note),
        ("removed by layout", f"-{number(sum(removed.values()))}", removed_note),
        ("added by layout", f"+{number(len(added))}", ""),
        ("routed standard cells", number(counts["routed_cells"]), routed_note),
    ])
    lines += ["", "Cells added by layout, by class and by the step that added them", ""]
    rows = [("class", "cells", "share")]
    by_class = Counter(group for group, _ in added.values())
    by_step = Counter(added.values())
    total = len(added) or 1
    for group, title in CLASS_TITLES:
        count = by_class.get(group, 0)
        rows.append((title, number(count), f"{100 * count / total:.1f}%"))
        for (step_group, step), step_count in sorted(by_step.items(), key=lambda item: -item[1]):
            if step_group == group and len([key for key in by_step if key[0] == group]) > 1:
                rows.append((f"  {step}", number(step_count), ""))
    rows.append(("all added cells", number(len(added)), "100.0%"))
    lines += table(rows)
    clock = [name for name, (group, _) in added.items() if group == "clock"]
    traced = sum(name in analysis["tracer"].clock_cells for name in clock)
    lines += ["", f"{'All' if traced == len(clock) else number(traced) + ' of the'} {number(len(clock))} clock tree "
                  f"cells lie between a clock port and the clock pins of registers, clock gates and macros."]
    latches = sum(step == "latches" for _, step in added.values())
    if latches:
        lines += ["", f"{number(latches)} latches were added among the scan cells."]
    else:
        lines += ["", "No latch was added, so the scan chains hold no lockup latches."]
    lines += ["", "Cells resized in place, under their synthesized name", ""]
    lines += table([(kind, number(count)) for kind, count in result["resized"].most_common()] or [("none", "")])
    return lines


def hold_lines(analysis):
    details = {name: detail for name, detail in analysis["details"].items() if "mode" in detail}
    if not details:
        return ["No hold buffers."]
    modes = [mode for mode in reversed(MODE_ORDER) if any(detail["mode"] == mode for detail in details.values())]
    modes += sorted({detail["mode"] for detail in details.values()} - set(modes))
    groups = Counter(detail["group"] for detail in details.values())
    cells = Counter((detail["group"], detail["mode"]) for detail in details.values())
    rows = [("end group",) + tuple(modes) + ("all",)]
    for group, count in groups.most_common():
        rows.append((group,) + tuple(number(cells.get((group, mode), 0)) if cells.get((group, mode)) else "."
                                     for mode in modes) + (number(count),))
    by_mode = Counter(detail["mode"] for detail in details.values())
    rows.append(("all",) + tuple(number(by_mode[mode]) for mode in modes) + (number(len(details)),))
    lines = ["Hold buffers by the end they protect (columns) and the module, macro or port of that end (rows)", ""]
    lines += table(rows)

    launches = [launch for launch in LAUNCH_ORDER if any(detail["launch"] == launch for detail in details.values())]
    launches += sorted({detail["launch"] for detail in details.values()} - set(launches))
    pairs = Counter((detail["launch"], detail["mode"]) for detail in details.values())
    rows = [("path starts at",) + tuple(modes) + ("all",)]
    for launch in launches:
        rows.append((launch,) + tuple(number(pairs.get((launch, mode), 0)) if pairs.get((launch, mode)) else "."
                                      for mode in modes)
                    + (number(sum(pairs.get((launch, mode), 0) for mode in modes)),))
    lines += ["", "The same hold buffers by where their paths start", ""] + table(rows)
    behind = Counter(detail["depth"] for detail in details.values() if detail["depth"])
    mixed = sum(detail["mixed"] for detail in details.values())
    lines += ["", f"Each hold buffer counts with the nearest timing ends behind it, through buffers and logic. "
                  f"{number(sum(behind.values()))} of them stand ahead of logic, with 1 to {max(behind, default=0)} "
                  f"gates to their ends. {number(mixed)} reach ends of several kinds at the same depth and count "
                  f"with the first of: {', '.join(MODE_ORDER)}."]
    return lines


def repair_lines(analysis):
    details = analysis["details"]
    steps = Counter()
    for name, (group, step) in analysis["result"]["added"].items():
        if group == "repair":
            steps[(step, details[name]["net"])] += 1
    if not steps:
        return ["No repeaters or repair buffers."]
    nets = [group for group, _ in Counter(net for _, net in steps.elements()).most_common()]
    names = [step for step, _ in Counter(step for step, _ in steps.elements()).most_common()]
    rows = [("step",) + tuple(nets) + ("all",)]
    for step in names:
        rows.append((step,) + tuple(number(steps[(step, net)]) if steps[(step, net)] else "." for net in nets)
                    + (number(sum(steps[(step, net)] for net in nets)),))
    rows.append(("all",) + tuple(number(sum(steps[(step, net)] for step in names)) for net in nets)
                + (number(sum(steps.values())),))
    return ["Repeaters and repair buffers by the net they serve: the synthesized net that their tree hangs from, "
            f"taken in the order of the columns, with high fanout from {HIGH_FANOUT} loads and long nets from "
            f"{LONG_NET_UM:.0f} um between driver and farthest load", ""] + table(rows)


def finding_lines(analysis, arrivals, holds, slice_mean):
    lines = hold_clock_lines(analysis, arrivals, holds, slice_mean)
    hold = holds["fast"]
    links = chain_links(analysis, arrivals, hold)
    kinds = sorted({link["kind"] for link in links}, key=lambda kind: (kind != "same leaf net", kind))
    rows = [("scan link into SI", "links", "with hold buffers", "hold buffers", "skew, buffered", "skew, others",
             "late - early, buffered", "SI slack at FF, buffered")]
    for kind in kinds:
        chosen = [link for link in links if link["kind"] == kind]
        buffered = [link for link in chosen if link["holds"] and link["skew"] is not None]
        others = [link["skew"] for link in chosen if not link["holds"] and link["skew"] is not None]
        rows.append((kind, number(len(chosen)), number(sum(bool(link["holds"]) for link in chosen)),
                     number(sum(link["holds"] for link in chosen)), spread([link["skew"] for link in buffered]),
                     spread(others), spread([link["derated"] for link in buffered]),
                     median([link["slack"] for link in chosen if link["holds"] and link["slack"] is not None])))
    lines += ["", "Scan links: the flop or port before each SI pin, whether both flops hang on the same leaf clock "
                  "net, and the clock skew across the link at FF (capture minus launch arrival midway between "
                  "early and late, and the capture's late minus the launch's early arrival, which holds the "
                  "derates before the common part of the tree is credited; in ps, mean and largest), and the "
                  "median routed hold slack at FF at the SI pins of the buffered links, under the constraints of "
                  "all modes", ""]
    lines += table(rows)

    srams = sram_clocks(analysis, arrivals, hold)
    if srams:
        rows = [("SRAM", "clock", "launching registers", "earliest", "mean", "latest", "clock - mean",
                 "input ports", "inputs", "hold buffers", "hold slack at FF")]
        for row in srams:
            rows.append((macro_label(row["sram"]), f"{row['clock']:.1f}", number(row["launchers"]),
                         fixed(row["launch_min"]),
                         fixed(row["launch_mean"]), fixed(row["launch_max"]),
                         fixed(row["clock"] - row["launch_mean"] if row["launch_mean"] is not None else None),
                         number(row["ports"]), number(row["inputs"]), number(row["holds"]),
                         fixed(row["hold_slack"])))
        lines += ["", "SRAM clock pins against the registers that launch into their inputs, at FF in the functional "
                      "mode (arrivals midway between early and late, in ps), with the input ports in their fan-in, "
                      "the hold buffers at their inputs and the least hold slack there under the constraints of "
                      "all modes", ""] + table(rows)
    return lines


def spread(values):
    if not values:
        return "-"
    return f"{sum(values) / len(values):.1f} / {max(values):.1f}"


def median(values):
    values = sorted(values)
    return f"{values[len(values) // 2]:.1f}" if values else "-"


def fixed(value):
    return "-" if value is None else f"{value:.1f}"


def path_lines(paths):
    lines = []
    for level, found in paths.items():
        for check, corner, _ in SIGNOFF_REPORTS:
            path = found.get(check)
            if path is None:
                lines.append(f"{level}, worst {check} at {corner}: not read")
                continue
            lines.append(f"{level}, worst {check} at {corner}, {path['mode']} mode:")
            lines += [f"  {line}" for line in describe(path)]
    return lines


def write_cells(analysis, path):
    """One row for every added cell."""
    routed = analysis["routed"]
    rows = ["cell\tmaster\tclass\tstep\tend_or_net\tend_group\tpath_start\tgates_to_end"]
    for name, (group, step) in sorted(analysis["result"]["added"].items()):
        detail = analysis["details"].get(name, {})
        rows.append("\t".join(str(value) for value in (
            name, routed.master[name], group, step, detail.get("mode", detail.get("net", "-")),
            detail.get("group", "-"), detail.get("launch", "-"), detail.get("depth", "-"))))
    Path(path).write_text("\n".join(rows) + "\n")


# Run

def run(build, out, kit, tool, settings, levels, signoff=None, sessions=True):
    """Cell growth of each level, its findings and the worst paths of sign-off; returns the failures."""
    build = Path(build).resolve()
    out = Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    lines = []
    paths = {}
    slice_mean = None
    for level in levels:
        try:
            masters = {}
            for lef in level_lefs(kit, build, level):
                read_lef(lef, masters)
            analysis = analyse_level(level, level_inputs(build, level), masters)
        except InputError as error:
            failures.append(f"{level}: {error}")
            continue
        failures += [f"{level}: {fault}" for fault in analysis["faults"]]
        write_cells(analysis, out / f"cells_{level}.tsv")
        lines += growth_lines(analysis) + [""] + hold_lines(analysis) + [""] + repair_lines(analysis) + [""]
        if sessions:
            started = time.monotonic()
            results = {}
            for mode, corner in SESSIONS:
                arrivals, hold, faults = run_session(level, build, out, tool, settings, mode, corner)
                failures += [f"{level}: {fault}" for fault in faults]
                results[(mode, corner)] = (arrivals, hold)
            arrivals = results[SESSIONS[0]][0]
            holds = {corner: results[(mode, corner)][1] for mode, corner in SESSIONS[1:]}
            if arrivals and level == "rtu_slice":
                slice_mean = register_mean(arrivals)
            if arrivals and all(holds.values()):
                try:
                    lines += finding_lines(analysis, arrivals, holds, slice_mean) + [""]
                except InputError as error:
                    failures.append(f"{level}: {error}")
            say(f"{level}: clock arrivals and hold slack in {time.monotonic() - started:.0f} s")
        if signoff is not None:
            paths[level], faults = signoff_paths(signoff, level)
            failures += faults
    if paths:
        lines += ["Worst paths of sign-off, over the modes", ""] + path_lines(paths) + [""]
    lines += [f"growth: FAIL {failure}" for failure in failures]
    (out / "cell_growth.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return failures


def self_test(arguments, settings):
    """Feeds the count bad inputs and expects each to be caught."""
    work = Path(arguments.out).resolve() / "self_test"
    if work.exists():
        shutil.rmtree(work)
    build = Path(arguments.build).resolve()
    level = "rtu_slice"
    passed = failed = 0

    def expect(name, failures, pattern):
        nonlocal passed, failed
        caught = [failure for failure in failures if re.search(pattern, failure)]
        if caught:
            say(f"self-test: PASS {name} is caught: {caught[0]}")
            passed += 1
        else:
            say(f"self-test: FAIL {name} is not caught ({len(failures)} other failures)")
            failed += 1

    def copy_build(case, edit=None):
        """A build of the slice that links every input but the routed netlist, which it may change."""
        folder = work / case / "build"
        (folder / level / "reports").mkdir(parents=True)
        for name in ("1_synth.v", "6_place.v", "final.def", "final.odb", "final_fast.spef", "synth_results.rpt",
                     "rtu_slice.lef"):
            (folder / level / name).symlink_to(build / level / name)
        (folder / level / "reports" / "final_summary.rpt").symlink_to(build / level / "reports" / "final_summary.rpt")
        text = (build / level / "final.v").read_text()
        (folder / level / "final.v").write_text(edit(text) if edit else text)
        return folder

    # Add a buffer under a name that no step of the flow gives
    def add_stranger(text):
        return text.replace("endmodule", " BUFx2_ASAP7_75t_R stranger_7 (.A(clk),\n    .Y(stranger_net));\nendmodule")
    folder = copy_build("stranger", add_stranger)
    failures = run(folder, work / "stranger" / "out", arguments.kit, "", settings, [level], sessions=False)
    expect("a cell of no known origin", failures, r"stranger_7 .* has no known origin")

    # Drop one hold buffer from the netlist, which the DEF still holds
    def drop_hold(text):
        found = re.search(r"\n [A-Za-z0-9_]+ hold\d+ \([^;]*\);", text)
        return text[:found.start()] + text[found.end():]
    folder = copy_build("lost_cell", drop_hold)
    failures = run(folder, work / "lost_cell" / "out", arguments.kit, "", settings, [level], sessions=False)
    expect("a routed netlist that misses a cell", failures, r"counts do not add up")

    # Run the clock session with no layout tool
    folder = copy_build("no_tool")
    failures = run(folder, work / "no_tool" / "out", arguments.kit, "", settings, [level])
    expect("a missing layout tool", failures, r"no layout tool")

    # Cut the hold report of one mode before its slack
    if arguments.signoff and (Path(arguments.signoff) / level / "timing").is_dir():
        signoff = work / "cut_report" / "signoff"
        shutil.copytree(Path(arguments.signoff) / level / "timing", signoff / level / "timing")
        report = signoff / level / "timing" / "shift" / "FF" / "hold.rpt"
        text = report.read_text()
        report.write_text(text[:text.index("slack (")])
        _, faults = signoff_paths(signoff, level)
        expect("a sign-off report cut short", faults, r"shift: path from .* no slack")
    else:
        say("self-test: FAIL a sign-off report cut short cannot be tried without --signoff")
        failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    print(f"CELL GROWTH SELF-TEST {'PASS' if failed == 0 else 'FAIL'}", flush=True)
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that layout added to each level by class and "
                                                 "step, traces the hold buffers to the ends they protect and reads "
                                                 "the worst paths of sign-off.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--build", default="build", help="build folder that holds rtu_slice/ and rtu/")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--signoff", help="folder of the sign-off command's results, whose timing reports to read")
    parser.add_argument("--layout-tool", default=os.environ.get("PNR", ""),
                        help="command of the layout tool, to which the session script is appended (default $PNR)")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "2"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vt-flavors", default=os.environ.get("VT_FLAVORS", "LVT RVT"))
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--self-test", action="store_true", help="feed bad inputs and expect each to be caught")
    arguments = parser.parse_args()

    settings = {"THREADS": str(arguments.threads), "FLOW_HOME": arguments.flow_home,
                "VT_FLAVORS": arguments.vt_flavors}
    started = time.monotonic()
    if arguments.self_test:
        return 0 if self_test(arguments, settings) else 1
    levels = [level.strip() for level in arguments.levels.split(",") if level.strip()]
    if not levels or set(levels) - set(LEVELS):
        parser.error(f"--levels takes {', '.join(LEVELS)}")
    failures = run(arguments.build, arguments.out, arguments.kit, arguments.layout_tool, settings, levels,
                   arguments.signoff)
    say(f"done in {time.monotonic() - started:.0f} s, report in {Path(arguments.out) / 'cell_growth.txt'}")
    if failures:
        print("CELL GROWTH FAIL", flush=True)
        return 1
    print("CELL GROWTH PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
