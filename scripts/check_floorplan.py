#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import glob
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

# Targets of the specification and the plan, by level
TARGETS = {
    "rtu_slice": {
        "utilization": 54.0,
        "utilization_growth": 12.0,
        "frozen_outline_um": (149.04, 129.6),
        "halo_um": 2.0,
        "south_band_um": 15.0,
        "port_edge_um": 20.0,
        "port_edge": "east",
        "south_ports": ["bnd_*", "res_*"],
        "west_ports": [],
        "top_signal_layer": 6,
        "supply_layers": None,
        "unpaired_macros": 1,
        "chains": 32,
    },
    "rtu": {
        "aspect": (1.2, 1.4),
        "halo_um": 2.0,
        "slice_channel_um": 12.0,
        "south_ports": ["bnd_*", "res_*", "nf_*", "ray_*", "ret_*"],
        "west_ports": ["clk", "ring_clk", "scan_clk*", "rst_n", "ring_rst_n", "ring_in_*", "ring_out_*",
                       "ring_node_id", "scan_en", "test_mode", "scan_in*", "scan_out*"],
        "top_signal_layer": 7,
        "supply_layers": (8, 9),
        "unpaired_macros": 1,
        "chains": 13,
    },
}
CHAIN_LIMIT = 500
CHAIN_PLANNED = 450


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found[1]) if found else None


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = 0.0
        self.pins = {}
        self.pin_x = []

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return "SPACER" in self.kind or re.match(r"(FILLER|DECAP)", self.name) is not None

    @property
    def is_tap(self):
        return "WELLTAP" in self.kind or "ENDCAP" in self.kind or self.name.startswith("TAPCELL")

    def pin_side(self):
        """The edge that holds the signal pins in the unrotated view."""
        if not self.pin_x:
            return None
        middle = sum(self.pin_x) / len(self.pin_x)
        return "west" if middle < self.width / 2 else "east"


class Technology:
    def __init__(self):
        self.directions = {}
        self.vias = {}


def read_technology(paths):
    """Routing directions of the metal layers, and the layers of each fixed via."""
    technology = Technology()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if direction := re.search(r"DIRECTION\s+(\w+)", body):
                technology.directions[name] = direction[1]
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            technology.vias[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return technology


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            master = Master(name)
            if kind := re.search(r"^\s*CLASS\s+([^;]+);", body, re.M):
                master.kind = " ".join(kind[1].split())
            if size := re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body):
                master.width, master.height = float(size[1]), float(size[2])
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                master.pins[pin] = direction[1] if direction else "INPUT"
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    master.pin_x.append((float(rect[0]) + float(rect[2])) / 2)
            masters[name] = master
    return masters


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.supply_layers = set()
        self.blockages = []
        self.sections = set()
        self.vias = {}
        self.wire_layers = {}


def statements(tokens, start, end_word):
    """The statements of a section, each as a list of tokens, from the index after its header."""
    found, current = [], []
    at = start
    while at < len(tokens):
        token = tokens[at]
        if token == "END" and at + 1 < len(tokens) and tokens[at + 1] == end_word:
            return found, at + 2
        if token == ";":
            if current:
                found.append(current)
            current = []
        else:
            current.append(token)
        at += 1
    raise ValueError(f"the DEF has no END {end_word}")


def point(words, at):
    """The point ( x y ) that starts at words[at]."""
    return float(words[at + 1]), float(words[at + 2])


def read_def(path, vias=None):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    tokens = re.sub(r";", " ; ", text).split()
    design = Design()
    design.vias = dict(vias or {})
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "UNITS":
            design.units = float(tokens[at + 3])
            at += 4
        elif token == "DIEAREA":
            numbers = []
            at += 1
            while tokens[at] != ";":
                if re.fullmatch(r"-?\d+", tokens[at]):
                    numbers.append(float(tokens[at]))
                at += 1
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW":
            end = tokens.index(";", at)
            words = tokens[at:end]
            x, y = float(words[3]), float(words[4])
            count_x = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
            step_x = float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
            design.rows.append((x, y, x + count_x * step_x))
            at = end + 1
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS") and tokens[at + 2] == ";":
            body, at = statements(tokens, at + 3, token)
            getattr(sys.modules[__name__], f"_read_{token.lower()}")(design, body)
            design.sections.add(token)
        else:
            at += 1
    if design.die is None:
        raise ValueError("the DEF has no DIEAREA")
    return design


def _read_components(design, body):
    for words in body:
        name, master = unescape(words[1]), words[2]
        place = orient = None
        halo = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = point(words, index + 1)
                orient = words[index + 5]
            elif word == "HALO":
                numbers = [float(value) for value in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", value)]
                halo = min(numbers[:4]) if numbers else None
        design.components[name] = {"master": master, "place": place, "orient": orient, "halo": halo}


def _read_pins(design, body):
    for words in body:
        name = unescape(words[1])
        pin = {"layers": [], "place": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["place"] = point(words, index + 1)
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design.pins[name] = pin


def routing_layers(design, words):
    """Layers of the wires and vias of one net's routing."""
    layers = set()
    routing = False
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else None
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and following:
            routing = True
            layers.add(following)
        elif word == "+" and following not in ("ROUTED", "FIXED", "COVER", "SHAPE", "STYLE", "MASK"):
            routing = False
        elif routing and word in design.vias:
            layers |= design.vias[word]
    return layers


def _read_vias(design, body):
    for words in body:
        layers = {words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON") and index + 1 < len(words)}
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers |= {words[at + 1], words[at + 3]}
        design.vias[words[1]] = layers


def _read_nets(design, body):
    for words in body:
        name = unescape(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design.nets[name] = members
        layers = routing_layers(design, words[index:])
        if layers:
            design.wire_layers[name] = layers


def _read_specialnets(design, body):
    for words in body:
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    design.supply_layers.add(words[index + 1])
        elif layers := routing_layers(design, words):
            design.wire_layers.setdefault(unescape(words[1]), set()).update(layers)


def _read_blockages(design, body):
    for words in body:
        if "PLACEMENT" in words:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) >= 4:
                design.blockages.append(tuple(numbers[:4]))


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []

    def item(self, name, good, text):
        print(f"floorplan: {'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        (self.passed if good else self.failed).append(name)

    def note(self, text):
        print(f"floorplan: note {text}", flush=True)


def matches(patterns, name):
    base = name.split("[")[0]
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), base) for pattern in patterns)


def box_of(design, masters, name):
    """The component's box in microns, and its master."""
    component = design.components[name]
    master = masters[component["master"]]
    x, y = (value / design.units for value in component["place"])
    width, height = master.width, master.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height), master


def pin_edge_of(design, masters, name):
    """The edge of the placed macro that holds its pins: west, east, or None for a turned one."""
    component = design.components[name]
    side = masters[component["master"]].pin_side()
    orient = component["orient"]
    if side is None or orient in ("W", "E", "FW", "FE"):
        return None
    flipped = orient in ("FN", "S")
    return {"west": "east", "east": "west"}[side] if flipped else side


def edge_of(design, point_um):
    x0, y0, x1, y1 = (value / design.units for value in design.die)
    x, y = point_um
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_outline(report, level, design, masters, targets):
    x0, y0, x1, y1 = (value / design.units for value in design.die)
    width, height = x1 - x0, y1 - y0
    report.note(f"die {width:.2f} x {height:.2f} um")
    if "aspect" in targets:
        low, high = targets["aspect"]
        aspect = width / height
        report.item("aspect", low <= aspect <= high, f"{aspect:.2f}:1 (planned 1.3:1, {low} to {high} allowed)")
    if "utilization" in targets:
        if design.rows:
            core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
                    max(row[2] for row in design.rows), max(row[1] for row in design.rows))
            row_height = masters_row_height(design, masters)
            core_area = (core[2] - core[0]) / design.units * ((core[3] - core[1]) / design.units + row_height)
        else:
            core_area = width * height
        area = 0.0
        for name, component in design.components.items():
            master = masters.get(component["master"])
            if master is None or master.is_filler:
                continue
            area += master.width * master.height
        utilization = 100 * area / core_area
        planned, growth = targets["utilization"], targets["utilization_growth"]
        report.item("utilization", planned - 1 <= utilization <= planned + growth,
                    f"{utilization:.1f}% of {core_area:.0f} um2 (outline from {planned:g}%, placement may add up to {growth:g} points)")


def masters_row_height(design, masters):
    heights = [master.height for master in masters.values() if master.kind == "CORE" and master.height > 0]
    return min(heights) if heights else 0.27


def check_macros(report, level, design, masters, targets):
    macros = [name for name, component in design.components.items()
              if component["master"] in masters and masters[component["master"]].is_block and component["place"]]
    report.note(f"{len(macros)} macros placed")
    if not macros:
        report.item("macros", False, "the layout holds no placed macro")
        return
    x0, y0, x1, y1 = (value / design.units for value in design.die)
    boxes = {name: box_of(design, masters, name)[0] for name in macros}

    # keep-outs along the edges
    if "south_band_um" in targets:
        low = [name for name in macros if boxes[name][1] - y0 < targets["south_band_um"] - 1e-6]
        report.item("south_band", not low, f"{len(low)} macros within {targets['south_band_um']:g} um of the south edge"
                    + (f": {', '.join(low[:3])}" if low else ""))
    if "port_edge_um" in targets:
        near = [name for name in macros if x1 - boxes[name][2] < targets["port_edge_um"] - 1e-6]
        report.item("port_edge", not near, f"{len(near)} macros within {targets['port_edge_um']:g} um of the port edge"
                    + (f": {', '.join(near[:3])}" if near else ""))

    # halos: no standard cell but taps and end caps next to a macro
    halo = targets["halo_um"]
    memories = [name for name in macros if not masters[design.components[name]["master"]].name.startswith("rtu_")]
    grown = {name: (boxes[name][0] - halo + 1e-3, boxes[name][1] - halo + 1e-3, boxes[name][2] + halo - 1e-3, boxes[name][3] + halo - 1e-3)
             for name in memories}
    intruders = []
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or master.is_block or master.is_tap or master.is_filler or not component["place"]:
            continue
        box, _ = box_of(design, masters, name)
        for macro, around in grown.items():
            if overlaps(box, around):
                intruders.append(f"{name} at {macro}")
                break
    report.item("halo", not intruders, f"{len(intruders)} cells within {halo:g} um of a memory"
                + (f": {', '.join(intruders[:3])}" if intruders else ""))

    # facing pairs of memories
    edges = {name: pin_edge_of(design, masters, name) for name in memories}
    turned = [name for name in memories if edges[name] is None]
    report.item("orientation", not turned, f"{len(turned)} memories turned so that their pins leave the west and east edges"
                + (f": {', '.join(turned)}" if turned else ""))
    paired = set()
    for name in memories:
        if edges[name] is None:
            continue
        box = boxes[name]
        for other in memories:
            if other == name or edges[other] is None or edges[other] == edges[name]:
                continue
            facing = box[0] >= boxes[other][2] if edges[name] == "west" else box[2] <= boxes[other][0]
            rises = min(box[3], boxes[other][3]) - max(box[1], boxes[other][1])
            if facing and rises > 0 and edges[other] == ("east" if edges[name] == "west" else "west"):
                paired.add(name)
    alone = sorted(set(memories) - paired - set(turned))
    allowed = targets["unpaired_macros"]
    report.item("facing_pairs", len(alone) <= allowed,
                f"{len(paired)} memories face a partner across a pin channel, {len(alone)} stand alone (at most {allowed})"
                + (f": {', '.join(alone)}" if alone else ""))
    blocked = []
    for name in alone:
        box = boxes[name]
        gap = box[0] - x0 if edges[name] == "west" else x1 - box[2]
        if gap < 4.0:
            blocked.append(name)
    report.item("pin_access", not blocked, f"{len(blocked)} memories face the die edge"
                + (f": {', '.join(blocked)}" if blocked else ""))

    # channels between the slices of the top
    if "slice_channel_um" in targets:
        slices = sorted((name for name in macros if design.components[name]["master"] == "rtu_slice"), key=lambda name: boxes[name][:2])
        if len(slices) != 4:
            report.item("slices", False, f"{len(slices)} slices placed, 4 expected")
            return
        widest = 0.0
        for name in slices:
            for other in slices:
                box, above = boxes[name], boxes[other]
                if other != name and above[1] >= box[3] and min(box[2], above[2]) - max(box[0], above[0]) > 0:
                    widest = max(widest, above[1] - box[3])
        report.item("slice_channels", widest <= targets["slice_channel_um"] + 1e-6,
                    f"widest channel between stacked slices {widest:.2f} um (at most {targets['slice_channel_um']:g})")


def read_order(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.extend(line.split())
    return names


def is_signal(pin):
    return pin["use"] not in ("POWER", "GROUND")


def check_pins(report, level, design, technology, targets, order):
    unplaced = [name for name, pin in design.pins.items() if pin["place"] is None]
    report.item("pins_placed", not unplaced, f"{len(unplaced)} of {len(design.pins)} pins without a place"
                + (f": {', '.join(unplaced[:3])}" if unplaced else ""))
    sides = {name: edge_of(design, (pin["place"][0] / design.units, pin["place"][1] / design.units))
             for name, pin in design.pins.items() if pin["place"] is not None and is_signal(pin)}
    wrong = []
    for name, side in sides.items():
        if matches(targets["south_ports"], name):
            wanted = "south"
        elif matches(targets["west_ports"], name):
            wanted = "west"
        else:
            wanted = targets.get("port_edge")
        if wanted is None:
            wrong.append(f"{name} on {side}, on no planned edge")
        elif side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
    report.item("pin_sides", not wrong, f"{len(wrong)} pins on the wrong edge" + (f": {'; '.join(wrong[:3])}" if wrong else ""))

    # layers of the pins: none above the level's top signal layer, and each on a layer that runs across its edge
    top = targets["top_signal_layer"]
    high = [name for name, pin in design.pins.items() if is_signal(pin) and any((layer_number(layer) or 0) > top for layer in pin["layers"])]
    report.item("pin_layers", not high, f"{len(high)} signal pins above M{top}" + (f": {', '.join(high[:3])}" if high else ""))
    across = {"south": "VERTICAL", "north": "VERTICAL", "west": "HORIZONTAL", "east": "HORIZONTAL"}
    along = [f"{name} on {layer} at the {sides[name]} edge" for name, pin in design.pins.items() if name in sides
             for layer in pin["layers"] if technology.directions.get(layer) != across[sides[name]]]
    report.item("pin_directions", not along, f"{len(along)} pin shapes on a layer that does not run across their edge"
                + (f": {'; '.join(along[:3])}" if along else ""))

    # order along the south edge
    if order is None:
        return
    names = read_order(order)
    rank = {}
    for index, entry in enumerate(names):
        rank.setdefault(entry, index)
    south = [name for name, side in sides.items() if side == "south"]
    ranked = {}
    for name in south:
        if name in rank:
            ranked[name] = rank[name]
        elif name.split("[")[0] in rank:
            ranked[name] = rank[name.split("[")[0]]
    missing = sorted(set(south) - ranked.keys())
    report.item("order_complete", not missing, f"{len(missing)} south pins missing from the order file"
                + (f": {', '.join(missing[:3])}" if missing else ""))
    listed = {entry for entry in names if entry not in sides or sides[entry] != "south"}
    listed -= {name.split("[")[0] for name in south}
    report.item("order_placed", not listed, f"{len(listed)} entries of the order file that are no pin on the south edge"
                + (f": {', '.join(sorted(listed)[:3])}" if listed else ""))

    def bit(name):
        found = re.search(r"\[(\d+)\]$", name)
        return int(found[1]) if found else 0

    placed = sorted(ranked, key=lambda name: (design.pins[name]["place"][0], ranked[name], bit(name)))
    backward = [f"{one} before {other}" for one, other in zip(placed, placed[1:])
                if (ranked[one], bit(one)) > (ranked[other], bit(other))]
    report.item("south_order", not backward, f"{len(backward)} south pins out of the order file's order, west to east"
                + (f": {'; '.join(backward[:3])}" if backward else ""))


def check_layers(report, level, design, targets, routed):
    numbers = {layer_number(name) for name in design.supply_layers} - {None}
    if not numbers:
        report.item("supply_layers", False, "the DEF holds no supply wires")
    else:
        supply = targets["supply_layers"]
        if supply is None:
            high = sorted(number for number in numbers if number > targets["top_signal_layer"])
            report.item("supply_layers", not high, f"supply wires on M{min(numbers)} to M{max(numbers)}, at most M{targets['top_signal_layer']}")
        else:
            missing = [number for number in supply if number not in numbers]
            report.item("supply_layers", not missing, f"supply wires on M{min(numbers)} to M{max(numbers)}, M{supply[0]} and M{supply[1]} needed")

    # signal wires and their vias
    top = targets["top_signal_layer"]
    if not design.wire_layers:
        if routed:
            report.item("signal_layers", False, "the routed DEF holds no signal wires")
        else:
            report.note("no signal wires yet, so their layers are not judged")
        return
    high = sorted(name for name, layers in design.wire_layers.items() if any((layer_number(layer) or 0) > top for layer in layers))
    used = {layer_number(layer) for layers in design.wire_layers.values() for layer in layers} - {None}
    report.item("signal_layers", not high, f"{len(design.wire_layers)} routed signal nets on M{min(used)} to M{max(used)}, "
                f"{len(high)} above M{top}" + (f": {', '.join(high[:3])}" if high else ""))


def check_settings(report, level, targets, flow):
    """The flow's own settings for the level: outline, halo, layers."""
    texts = {path: path.read_text(errors="replace") for path in sorted(Path(flow).rglob("*.tcl")) + sorted(Path(flow).rglob("*.mk"))}
    if not texts:
        report.item("settings", False, f"no flow scripts under {flow}")
        return
    own = {path: text for path, text in texts.items() if path.parent.name == level}
    if "frozen_outline_um" in targets:
        widths = [float(value) for text in own.values() for value in re.findall(r"set\s+width\s+([\d.]+)\s*$", text, re.M)]
        heights = [float(value) for text in own.values() for value in re.findall(r"set\s+height\s+([\d.]+)\s*$", text, re.M)]
        frozen = targets["frozen_outline_um"]
        report.item("setting_outline", widths == [frozen[0]] and heights == [frozen[1]],
                    f"outline set to {', '.join(f'{value:g}' for value in widths) or 'no width'} x "
                    f"{', '.join(f'{value:g}' for value in heights) or 'no height'} um "
                    f"({frozen[0]:g} x {frozen[1]:g} um fixed at RTL freeze by {targets['utilization']:g}% utilization)")
    halos = [float(value) for text in own.values() for value in re.findall(r"set\s+halo\s+([\d.]+)", text)]
    report.item("setting_halo", bool(halos) and min(halos) >= targets["halo_um"],
                f"halo {', '.join(f'{value:g} um' for value in halos) or 'not set'} (at least {targets['halo_um']:g})")
    layers = [int(value) for text in texts.values() for value in re.findall(r"-signal\s+M\d+-M(\d+)", text)]
    wanted = targets["top_signal_layer"]
    report.item("setting_layers", wanted in layers and max(layers) <= 7,
                f"signal layers up to {', '.join(f'M{value}' for value in sorted(set(layers))) or 'unset'} (M{wanted} for this level, M7 at most)")


def check_chains(report, level, design, masters, targets):
    """Trace each chain from its scan_in port through scan inputs, buffers and lockup latches."""
    connected = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            connected[instance, pin] = net
    loads = {}
    for net, members in design.nets.items():
        loads[net] = members

    def master_of(instance):
        component = design.components.get(instance)
        return masters.get(component["master"]) if component else None

    def is_scan_flop(master):
        return master is not None and "SI" in master.pins and "SE" in master.pins

    def source_of(net):
        """The instance that drives a net, looked for behind buffers and inverters."""
        for _ in range(64):
            driver = next(((instance, pin) for instance, pin in loads.get(net, [])
                           if master_of(instance) and master_of(instance).pins.get(pin) == "OUTPUT"), None)
            if driver is None:
                return None
            master = master_of(driver[0])
            if not master.name.startswith(("BUF", "INV", "HB")):
                return driver[0]
            net = next((connected[driver[0], pin] for pin, way in master.pins.items()
                        if way == "INPUT" and (driver[0], pin) in connected), None)
        return None

    # A flop whose scan input hangs on its own output still waits for its chain.
    scan_flops = [name for name in design.components if is_scan_flop(master_of(name))]
    stitched = [name for name in scan_flops if (name, "SI") in connected and source_of(connected[name, "SI"]) != name]
    report.note(f"{len(scan_flops)} scan flops, {len(stitched)} stitched into a chain")
    if not stitched:
        report.note("chains are not stitched yet, so their lengths are not judged")
        return

    def onward(net, seen):
        """The next scan flop or scan_out port reached from a net through buffers, inverters and latches."""
        waiting = [net]
        while waiting:
            current = waiting.pop(0)
            if current in seen:
                continue
            seen.add(current)
            members = loads.get(current, [])
            for instance, pin in members:
                if instance == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if pin == "SI" and is_scan_flop(master_of(instance)):
                    return ("flop", instance)
                if pin.startswith("scan_in") and master_of(instance) is not None and master_of(instance).is_block:
                    return ("block", instance)
            for instance, pin in members:
                master = master_of(instance)
                if master is None or master.pins.get(pin) != "INPUT":
                    continue
                if master.name.startswith(("BUF", "INV", "HB", "DLL", "DHL")):
                    for output, direction in master.pins.items():
                        if direction == "OUTPUT" and (instance, output) in connected:
                            waiting.append(connected[instance, output])
        return None

    lengths, broken = {}, []
    for port in sorted((name for name in design.pins if name.startswith("scan_in")), key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        net = connected.get(("PIN", port))
        if net is None:
            broken.append(f"{port} unconnected")
            continue
        seen, count = set(), 0
        step = onward(net, seen)
        if step and step[0] == "block":
            continue
        while step and step[0] == "flop":
            count += 1
            flop = step[1]
            output = next((connected[flop, pin] for pin in ("QN", "Q") if (flop, pin) in connected), None)
            step = onward(output, seen) if output else None
        if step is None:
            broken.append(f"{port} after {count} flops")
        else:
            lengths[port] = count
            wanted = port.replace("scan_in", "scan_out")
            if step[1] != wanted:
                broken.append(f"{port} ends at {step[1]}")
    report.item("chains_whole", not broken, f"{len(broken)} chains that do not reach their scan_out port"
                + (f": {'; '.join(broken[:3])}" if broken else ""))
    report.item("chain_count", len(lengths) == targets["chains"], f"{len(lengths)} chains ({targets['chains']} planned)")
    if lengths:
        longest = max(lengths.values())
        report.item("chain_length", longest <= CHAIN_LIMIT, f"longest chain {longest} flops (at most {CHAIN_LIMIT})")
        over = [port for port, count in lengths.items() if count > CHAIN_PLANNED]
        if over:
            report.note(f"{len(over)} chains above the planned {CHAIN_PLANNED} flops, such as {over[0]}")
        on_chains = sum(lengths.values())
        if on_chains < len(scan_flops):
            report.note(f"{len(scan_flops) - on_chains} scan flops are on no chain that starts at a port")


def check_sources(report, sources, config):
    """The bump points of the sign-off configuration are those that the flow's power grid was built for."""
    import tomllib
    built = tomllib.loads(Path(sources).read_text()).get("power", {}).get("sources", {})
    stated = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    if not built or not stated:
        report.item("sources", False, f"no feed points in {Path(sources).name if not built else Path(config).name}")
        return
    for net in sorted(set(built) | set(stated)):
        apart = {tuple(point) for point in built.get(net, [])} ^ {tuple(point) for point in stated.get(net, [])}
        report.item(f"sources_{net}", not apart, f"{len(apart)} feed points of {net} differ between {Path(config).name} and the grid"
                    + (f", such as {sorted(apart)[0]}" if apart else ""))


def load_views(lefs):
    kit = sorted(glob.glob(str(KIT_LEF / "*.lef")))
    technology = [path for path in kit if "tech" in Path(path).name]
    masters = read_lefs(technology + [path for path in kit if path not in technology] + list(lefs))
    return masters, read_technology(technology)


def run(level, def_path, views, order=None, flow=None, sources=None, routed=False, config=None, design=None):
    print(f"floorplan: checking {level} in {def_path}", flush=True)
    targets = TARGETS[level]
    masters, technology = views
    design = design or read_def(def_path, technology.vias)
    report = Report()
    missing = sorted({"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - design.sections)
    report.item("sections", not missing, f"{len(missing)} sections missing from the DEF" + (f": {', '.join(missing)}" if missing else ""))
    unknown = sorted({component["master"] for component in design.components.values()} - masters.keys())
    report.item("views", not unknown, f"{len(unknown)} masters without a LEF view" + (f": {', '.join(unknown[:3])}" if unknown else ""))
    if unknown or missing:
        return report
    check_outline(report, level, design, masters, targets)
    check_macros(report, level, design, masters, targets)
    check_pins(report, level, design, technology, targets, order)
    check_layers(report, level, design, targets, routed)
    if flow:
        check_settings(report, level, targets, flow)
    if sources:
        check_sources(report, sources, config or ROOT / "signoff" / f"{level}.toml")
    check_chains(report, level, design, masters, targets)
    return report


# Faults for the self-test, each made in a copy of a DEF or of the feed points

def statement_span(text, section, name):
    """Where the statement of one object of a DEF section begins and ends."""
    header = re.search(rf"^\s*{section}\s+\d+\s*;", text, re.M)
    if header is None:
        raise ValueError(f"the DEF has no {section} section")
    end = text.index(f"END {section}", header.end())
    for found in re.compile(r"-\s+(\S+)[^;]*;").finditer(text, header.end(), end):
        if unescape(found[1]) == name:
            return found.start(), found.end()
    raise ValueError(f"no {name} in the {section} section")


def edit_statement(text, section, name, change):
    """The DEF text with the statement of one object of a section changed."""
    start, end = statement_span(text, section, name)
    changed = change(text[start:end])
    if changed == text[start:end]:
        raise ValueError(f"the fault left {name} in {section} as it was")
    return text[:start] + changed + text[end:]


def move_pin(text, name, point, orient=None):
    def change(statement):
        found = re.search(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)", statement)
        return statement[:found.start()] + f"{found[1]} ( {point[0]} {point[1]} ) {orient or found[2]}" + statement[found.end():]
    return edit_statement(text, "PINS", name, change)


def fault_swapped_south_pins(text, design, context):
    """Two neighbouring south pins of different order entries trade places."""
    if context["order"] is None:
        return None
    rank = {entry: index for index, entry in reversed(list(enumerate(read_order(context["order"]))))}
    south = sorted((name for name in design.pins if name in rank and design.pins[name]["place"]
                    and edge_of(design, tuple(value / design.units for value in design.pins[name]["place"])) == "south"),
                   key=lambda name: design.pins[name]["place"][0])
    pairs = list(zip(south, south[1:]))
    pairs = pairs[len(pairs) // 2:] + pairs[:len(pairs) // 2]
    one, other = next(((one, other) for one, other in pairs if rank[one] != rank[other]), (None, None))
    if one is None:
        raise ValueError("no two south pins of different order entries")
    first, second = design.pins[one]["place"], design.pins[other]["place"]
    text = move_pin(text, one, (int(second[0]), int(second[1])))
    return move_pin(text, other, (int(first[0]), int(first[1]))), f"{one} and {other} swapped"


def fault_side_pin_north(text, design, context):
    """A pin of the west edge, or of the slice's port edge, moved to the north edge."""
    targets = TARGETS[context["level"]]
    side = [name for name in sorted(design.pins) if design.pins[name]["place"] and is_signal(design.pins[name])
            and (matches(targets["west_ports"], name) or not matches(targets["south_ports"], name) and targets.get("port_edge"))]
    if not side:
        raise ValueError("no pin on the west or port edge")
    name = side[0]
    x0, y0, x1, y1 = design.die
    return move_pin(text, name, (int((x0 + x1) / 2), int(y1)), "S"), f"{name} moved to the north edge"


def fault_signal_wire_high(text, design, context):
    """A signal net with a wire one layer above the level's top signal layer."""
    layer = f"M{TARGETS[context['level']]['top_signal_layer'] + 1}"
    name = next(name for name, members in design.nets.items() if len(members) > 1)
    x0, y0, x1, y1 = design.die
    wire = f"{layer} ( {int(x0 + 1000)} {int(y0 + 1000)} ) ( {int(x0 + 3000)} * )"

    def change(statement):
        return statement[:-1] + (f" NEW {wire} ;" if re.search(r"\+\s*ROUTED\b", statement) else f" + ROUTED {wire} ;")
    return edit_statement(text, "NETS", name, change), f"{name} with a wire on {layer}"


def fault_pin_layer_high(text, design, context):
    """A pin moved two layers above the level's top signal layer."""
    layer = f"M{TARGETS[context['level']]['top_signal_layer'] + 2}"
    name = next(name for name in sorted(design.pins) if design.pins[name]["layers"] and is_signal(design.pins[name]))
    return edit_statement(text, "PINS", name, lambda statement: re.sub(r"LAYER\s+\S+", f"LAYER {layer}", statement, count=1)), \
        f"{name} on {layer}"


def fault_memory_turned(text, design, context):
    """A memory turned a quarter, so that its pins face north or south."""
    masters = context["masters"]
    name = next(name for name, component in sorted(design.components.items())
                if masters[component["master"]].is_block and not component["master"].startswith("rtu_"))

    def change(statement):
        found = re.search(r"(PLACED|FIXED|FIRM)(\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)", statement)
        return statement[:found.start(3)] + "E" + statement[found.end(3):]
    return edit_statement(text, "COMPONENTS", name, change), f"{name} turned to E"


def fault_chain_cut(text, design, context):
    """The scan input of one stitched flop taken off the net from the flop before it."""
    masters = context["masters"]

    def is_scan_flop(instance):
        component = design.components.get(instance)
        return component is not None and {"SI", "SE"} <= masters[component["master"]].pins.keys()

    for net, members in sorted(design.nets.items()):
        if not any(pin in ("Q", "QN") and is_scan_flop(instance) for instance, pin in members):
            continue
        for instance, pin in members:
            if pin == "SI" and is_scan_flop(instance):
                def change(statement):
                    return re.sub(r"\(\s*(\S+)\s+SI\s*\)", lambda found: "" if unescape(found[1]) == instance else found[0], statement)
                return edit_statement(text, "NETS", net, change), f"SI of {instance} taken off {net}"
    raise ValueError("no stitched scan flop")


def fault_nets_dropped(text, design, context):
    """The NETS section left out."""
    start = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    end = text.index("END NETS", start.end()) + len("END NETS")
    return text[:start.start()] + text[end:], "the NETS section left out"


FAULTS = [
    ("swapped south pins", fault_swapped_south_pins, "south_order"),
    ("side pin moved north", fault_side_pin_north, "pin_sides"),
    ("signal wire above the top layer", fault_signal_wire_high, "signal_layers"),
    ("pin above the top layer", fault_pin_layer_high, "pin_layers"),
    ("memory turned", fault_memory_turned, "orientation"),
    ("chain cut", fault_chain_cut, "chains_whole"),
    ("nets left out", fault_nets_dropped, "sections"),
]


def write_sources(path, points):
    lines = ["[power]"]
    for net, entries in points.items():
        listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in entries)
        lines.append(f"sources.{net} = [{listed}]")
    Path(path).write_text("\n".join(lines) + "\n")
    return Path(path)


def moved_sources(sources, folder):
    """A copy of the feed points with the first VDD point moved 1 um north."""
    import tomllib
    points = tomllib.loads(Path(sources).read_text())["power"]["sources"]
    points["VDD"][0][2] = round(points["VDD"][0][2] + 1.0, 3)
    return write_sources(Path(folder) / "moved_sources.toml", points)


def widened_flow(flow, level, folder):
    """A copy of the flow scripts in which the level's outline is set 0.432 um wider."""
    import shutil
    copy = Path(folder) / "flow"
    shutil.copytree(flow, copy)
    for path in (copy / level).glob("*.tcl"):
        text = path.read_text()
        widened = re.sub(r"^(set\s+width\s+)([\d.]+)\s*$", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.432:g}",
                         text, flags=re.M)
        path.write_text(widened)
    return copy


def self_test(level, def_path, lefs, order=None, flow=None, sources=None, routed=False, config=None):
    """The clean input must pass, and each copy with one fault must fail on that fault."""
    import tempfile
    views = load_views(lefs)
    passed = failed = 0
    design = read_def(def_path, views[1].vias)
    clean = run(level, def_path, views, order, flow, sources, routed, config, design)
    if clean.failed:
        print(f"self-test: FAIL the clean {Path(def_path).name} fails {', '.join(clean.failed)}", flush=True)
        failed += 1
    else:
        print(f"self-test: PASS the clean {Path(def_path).name} passes", flush=True)
        passed += 1
    text = Path(def_path).read_text(errors="replace")
    context = {"level": level, "order": order, "masters": views[0]}
    with tempfile.TemporaryDirectory(prefix="floorplan_") as folder:
        faults = [(name, fault, item) for name, fault, item in FAULTS]
        for name, fault, item in faults:
            try:
                made = fault(text, design, context)
            except (ValueError, StopIteration) as error:
                print(f"self-test: FAIL {name} could not be made: {error or 'no object fits'}", flush=True)
                failed += 1
                continue
            if made is None:
                print(f"self-test: note {name} needs the pin order file", flush=True)
                continue
            faulty, what = made
            path = Path(folder) / f"{name.replace(' ', '_')}.def"
            path.write_text(faulty)
            report = run(level, path, views, order, flow, sources, routed, config)
            good = item in report.failed
            print(f"self-test: {'PASS' if good else 'FAIL'} {name} ({what}) {'fails' if good else 'passes'} {item}", flush=True)
            passed, failed = passed + good, failed + (not good)
        if flow and "frozen_outline_um" in TARGETS.get(level, {}):
            report = run(level, def_path, views, order, widened_flow(flow, level, folder), sources, routed, config, design)
            good = "setting_outline" in report.failed
            print(f"self-test: {'PASS' if good else 'FAIL'} outline setting widened {'fails' if good else 'passes'} setting_outline", flush=True)
            passed, failed = passed + good, failed + (not good)
        if sources:
            report = run(level, def_path, views, order, flow, moved_sources(sources, folder), routed, config, design)
            good = "sources_VDD" in report.failed
            print(f"self-test: {'PASS' if good else 'FAIL'} feed point moved {'fails' if good else 'passes'} sources_VDD", flush=True)
            passed, failed = passed + good, failed + (not good)
    return passed, failed


def case_self_test():
    """The stored cases: the good one passes, the bad one fails on each of its faults, and copies of the good one
    fail on one fault each."""
    import tempfile
    cases = ROOT / "tests/cases/floorplan"
    lefs = [cases / "case_logic.lef"]
    views = load_views(lefs)
    passed = failed = 0
    bad = run("rtu_slice", cases / "slice_bad.def", views)
    expected = {"port_edge", "halo", "facing_pairs", "pin_sides", "pin_layers", "supply_layers", "chain_length"}
    missed = sorted(expected - set(bad.failed))
    if missed:
        print(f"self-test: FAIL the bad case passed {', '.join(missed)}", flush=True)
        failed += 1
    else:
        print(f"self-test: PASS the bad case fails {', '.join(sorted(expected))}", flush=True)
        passed += 1

    # Give the good case an order file of its own south pins and the top's feed points as its grid's
    good = read_def(cases / "slice_good.def", views[1].vias)
    with tempfile.TemporaryDirectory(prefix="floorplan_") as folder:
        order = Path(folder) / "order.txt"
        south = sorted((name for name, pin in good.pins.items()
                        if edge_of(good, tuple(value / good.units for value in pin["place"])) == "south"),
                       key=lambda name: good.pins[name]["place"][0])
        order.write_text("\n".join(south) + "\n")
        config = ROOT / "signoff" / "rtu.toml"
        import tomllib
        points = tomllib.loads(config.read_text())["power"]["sources"]
        sources = write_sources(Path(folder) / "sources.toml", points)
        more_passed, more_failed = self_test("rtu_slice", cases / "slice_good.def", lefs, order, None, sources, False, config)
    return passed + more_passed, failed + more_failed


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to the floorplan and scan targets.")
    parser.add_argument("level", nargs="?", choices=sorted(TARGETS))
    parser.add_argument("def_file", nargs="?", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block or other macro")
    parser.add_argument("--order", help="pin order file of the south edge")
    parser.add_argument("--flow", help="folder of the flow's scripts, whose settings are checked too")
    parser.add_argument("--sources", help="feed points that the flow's power grid was built for, as TOML")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, so it must hold signal wires")
    parser.add_argument("--self-test", action="store_true",
                        help="with a level and DEF, fail copies of them with one fault each; alone, do so on the cases in tests/cases/floorplan")
    arguments = parser.parse_args()
    if arguments.self_test and not arguments.level:
        passed, failed = case_self_test()
        print(f"{passed} passed, {failed} failed")
        return 1 if failed or not passed else 0
    if not arguments.level or not arguments.def_file:
        parser.error("give a level and a DEF, or --self-test")
    for path in [arguments.def_file, *arguments.lef, *filter(None, [arguments.order, arguments.flow, arguments.sources])]:
        if not Path(path).exists():
            print(f"floorplan: FAIL input: {path} does not exist")
            print("0 passed, 1 failed")
            return 1
    inputs = (arguments.order, arguments.flow, arguments.sources, arguments.routed)
    try:
        if arguments.self_test:
            passed, failed = self_test(arguments.level, arguments.def_file, arguments.lef, *inputs)
            print(f"{passed} passed, {failed} failed")
            return 1 if failed or not passed else 0
        report = run(arguments.level, arguments.def_file, load_views(arguments.lef), *inputs)
    except (ValueError, KeyError, IndexError, OSError) as error:
        print(f"floorplan: FAIL input: {type(error).__name__} {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{len(report.passed)} passed, {len(report.failed)} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
