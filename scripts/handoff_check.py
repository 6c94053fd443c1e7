#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import concurrent.futures
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LEVELS = ("rtu_slice", "rtu")
MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "typical", "fast")
CASES = ("func", "shift")
RAILS = ("VDD", "VSS")
STEPS = ("manifest", "gds", "abstract", "chains", "timing")
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64",
                "fakeram7_256x256", "fakeram_256x64")
SESSION_TIMEOUT_S = 1800

# Scan chains of each level, as numbered at its own ports
CHAINS = {"rtu_slice": range(0, 32), "rtu": range(128, 141)}

# Blocks that each level places, by master
MACROS = {
    "rtu_slice": {"fakeram_256x128": 2, "fakeram7_256x32": 4, "fakeregfile_64x64": 1, "fakeregfile_128x64": 2},
    "rtu": {"rtu_slice": 4, "fakeram7_256x256": 2, "fakeram_256x64": 1},
}

# The kit's Liberty warns of timing groups on output ports in every cell library, which is harmless here.
SUPPRESSED = [1212]
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.")
MESSAGE = re.compile(r"^(Warning|Error)\b|^\[(WARNING|ERROR)")


class Check:
    def __init__(self, handoff, out, kit, flavors, jobs):
        self.handoff = handoff
        self.out = out
        self.kit = kit
        self.flavors = flavors
        self.jobs = jobs
        self.faults = []
        self.read = []
        self.unread = []
        self.timing_rows = []
        self.lines = []

    def fault(self, step, message):
        self.faults.append(f"{step}: {message}")
        log(f"FAIL {step}: {message}")

    def view(self, level, name):
        return self.handoff / level / name


def log(message):
    print(f"handoff-check: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def required_views():
    """Delivered names that every hand-off must hold."""
    names = []
    for level in LEVELS:
        names += [f"{level}/{level}.gds", f"{level}/{level}.lef", f"{level}/{level}.v",
                  f"{level}/{level}_scan_chains.tsv"]
        names += [f"{level}/{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        names += [f"{level}/sdc/{mode}.sdc" for mode in MODES]
    names += [f"rtu_slice/rtu_slice_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"ir/ir_{level}_{case}_{rail}.png" for level in LEVELS for case in CASES for rail in RAILS]
    names.append("ir/ir_drop.txt")
    return names


# Manifest

def check_manifest(check):
    step = "manifest"
    path = check.handoff / "MANIFEST"
    if not path.is_file():
        check.fault(step, f"no {path}")
        return
    lines = path.read_text().splitlines()
    facts = {}
    rows = []
    header_seen = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not line:
            continue
        if fields[0] == "file" and not header_seen:
            header_seen = True
            continue
        if not header_seen and len(fields) == 2:
            facts[fields[0]] = fields[1]
        elif header_seen and len(fields) == 5:
            rows.append(fields)
        else:
            check.fault(step, f"line {number} of {path} is not understood: {line[:80]!r}")
    for key in ("run", "commit", "tree"):
        if not facts.get(key):
            check.fault(step, f"{path} names no {key}")
    log(f"manifest: run {facts.get('run', '?')}, commit {facts.get('commit', '?')[:12]} ({facts.get('tree', '?')}), "
        f"{len(rows)} files")

    listed = {}
    for name, digest, size, source, note in rows:
        listed[name] = note
        target = check.handoff / name
        if not target.is_file():
            check.fault(step, f"{name} is listed but missing")
            continue
        if str(target.stat().st_size) != size:
            check.fault(step, f"{name} holds {target.stat().st_size} bytes, the manifest says {size}")
            continue
        if sha256(target) != digest:
            check.fault(step, f"{name} does not match its sha256 in the manifest")
    for name in required_views():
        if name not in listed:
            check.fault(step, f"{name} is not in the manifest")
    for level in LEVELS:
        for corner in ("slow", "fast"):
            name = f"{level}/{level}_{corner}.lib"
            if name in listed and "estimate" not in listed[name]:
                check.fault(step, f"{name} rests on the SRAMs' typical views but is not marked as an estimate")
    present = {str(path.relative_to(check.handoff)) for path in check.handoff.rglob("*") if path.is_file()}
    for name in sorted(present - set(listed) - {"MANIFEST"}):
        check.fault(step, f"{name} is delivered but not listed")
    check.read.append(f"MANIFEST: run {facts.get('run', '?')}, commit {facts.get('commit', '?')} "
                      f"({facts.get('tree', '?')}), {len(rows)} files checked against their sha256")


# GDS

def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", path.read_text(errors="replace"), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def check_gds(check, levels):
    step = "gds"
    try:
        import klayout.db as kdb
    except ImportError as error:
        check.fault(step, f"the klayout module is missing in {sys.executable}: {error}")
        return
    slice_shapes = None
    for level in levels:
        path = check.view(level, f"{level}.gds")
        if not path.is_file():
            check.fault(step, f"no {path}")
            continue
        log(f"gds: reading {path}")
        start = time.monotonic()
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            check.fault(step, f"KLayout cannot read {path.name}: {str(error).splitlines()[0]}")
            continue
        tops = [layout.cell(index) for index in layout.each_top_cell()]
        names = [cell.name for cell in tops]
        if names != [level]:
            check.fault(step, f"{path.name} has the top cells {', '.join(names) or 'none'}, expected {level} alone")
            continue
        top = tops[0]
        box = top.dbbox()
        counts = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            counts[name] = counts.get(name, 0) + instance.cell_inst.size()
        macros = {name: count for name, count in counts.items() if name in MACROS[level]}
        cells = sum(count for name, count in counts.items() if STANDARD_CELL.search(name))
        others = sum(count for name, count in counts.items() if name not in MACROS[level]) - cells
        for name, expected in MACROS[level].items():
            if macros.get(name, 0) != expected:
                check.fault(step, f"{path.name} places {macros.get(name, 0)} {name}, expected {expected}")
        empty = sorted(name for name in macros if name in SRAM_MASTERS and
                       own_shapes(layout, layout.cell(name)) == 0 and layout.cell(name).child_cells() == 0)
        size = lef_size(check.view(level, f"{level}.lef"))
        if size and (box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or
                     box.top > size[1] + 0.001):
            check.fault(step, f"{path.name} reaches {box} past the LEF outline of {size[0]} x {size[1]} um")
        shapes = own_shapes(layout, top)
        detail = ""
        if level == "rtu_slice":
            slice_shapes = (shapes, str(box))
        elif level == "rtu" and "rtu_slice" in counts:
            inner = layout.cell("rtu_slice")
            found = (own_shapes(layout, inner), str(inner.dbbox()))
            if slice_shapes and found != slice_shapes:
                check.fault(step, f"the slice in {path.name} ({found[0]} shapes, {found[1]}) differs from "
                                  f"rtu_slice.gds ({slice_shapes[0]} shapes, {slice_shapes[1]})")
            elif slice_shapes:
                detail = ", its slice cell equal to rtu_slice.gds in shapes and extent"
        macro_text = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
        log(f"gds: {path.name}: top cell {level}, {box.width():.3f} x {box.height():.3f} um, {macro_text}, "
            f"{cells} standard cells, {others} other instances ({time.monotonic() - start:.0f} s)")
        check.read.append(f"{path.name} in KLayout: one top cell {level}, extent {box}, {macro_text}, "
                          f"{cells} standard cells with taps and fillers, {others} via and other instances, "
                          f"{shapes} shapes of its own{detail}")
        if empty:
            check.unread.append(f"{path.name}: the SRAM cells {', '.join(empty)} are empty, because the kit "
                                f"gives them no layout")


# LEF and Liberty

def netlist_ports(path, module):
    """{port bit: direction} of a module in a netlist."""
    text = path.read_text(errors="replace")
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;",
                                                match.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def abstract_script(check, level):
    tech = check.kit / "lef" / "asap7_tech_1x_201209.lef"
    lines = [
        f"read_lef {tech}",
        f"read_lef {check.view(level, f'{level}.lef')}",
        f"set master [[ord::get_db] findMaster {level}]",
        "if {$master eq \"NULL\"} { puts \"readback: no master\"; exit 1 }",
        "set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]",
        "set width [expr {[$master getWidth] / double($dbu)}]",
        "set height [expr {[$master getHeight] / double($dbu)}]",
        "puts \"readback: size $width $height\"",
        "foreach mterm [$master getMTerms] {",
        "    puts \"readback: lef [$mterm getName] [$mterm getSigType] [$mterm getIoType]\"",
        "}",
    ]
    for corner in CORNERS:
        lines += [
            f"read_liberty {check.view(level, f'{level}_{corner}.lib')}",
            f"set cell [get_lib_cells {level}_{corner}/{level}]",
            "if {[llength $cell] != 1} { puts \"readback: no cell\"; exit 1 }",
            "foreach pin [get_lib_pins -of_objects $cell] {",
            f"    puts \"readback: lib {corner} [get_name $pin] [get_property $pin direction]\"",
            "}",
        ]
    lines.append("puts \"readback: done\"")
    return "\n".join(lines) + "\n"


def check_abstract(check, levels):
    step = "abstract"
    for level in levels:
        folder = check.out / f"abstract_{level}"
        folder.mkdir(parents=True, exist_ok=True)
        script = folder / "session.tcl"
        script.write_text(abstract_script(check, level))
        log(f"abstract: reading {level}.lef and the Liberty of {level} at {', '.join(CORNERS)} in OpenROAD")
        code, text = run_tool(["openroad", "-no_splash", "-exit", str(script)], folder / "session.log")
        if code is None:
            check.fault(step, f"{level}: {text}")
            continue
        if code != 0 or "readback: done" not in text:
            last = [line for line in text.splitlines() if MESSAGE.match(line)][-1:] or text.splitlines()[-1:]
            check.fault(step, f"{level}: OpenROAD stopped with status {code} ({' '.join(last)[:160]})")
            continue
        for line in [line for line in text.splitlines() if MESSAGE.match(line)][:5]:
            check.fault(step, f"{level}: message: {line[:160]}")
        size = re.search(r"^readback: size (\S+) (\S+)", text, re.M)
        lef = {}
        supplies = []
        for name, kind, direction in re.findall(r"^readback: lef (\S+) (\S+) (\S+)", text, re.M):
            if kind in ("POWER", "GROUND"):
                supplies.append(name)
            else:
                lef[name] = direction.lower()
        liberty = {corner: {} for corner in CORNERS}
        for corner, name, direction in re.findall(r"^readback: lib (\S+) (\S+) (\S+)", text, re.M):
            liberty[corner][name] = direction
        for corner, pins in liberty.items():
            buses = {name.split("[")[0] for name in pins if "[" in name}
            liberty[corner] = {name: direction for name, direction in pins.items() if name not in buses}
        netlist = netlist_ports(check.view(level, f"{level}.v"), level) or {}
        if not netlist:
            check.fault(step, f"{level}.v holds no module {level} with ports")
        for label, pins in [("LEF", lef)] + [(f"{corner} Liberty", liberty[corner]) for corner in CORNERS]:
            missing = sorted(set(netlist) - set(pins))
            extra = sorted(set(pins) - set(netlist))
            turned = sorted(name for name in set(pins) & set(netlist) if pins[name] != netlist[name])
            differences = [f"{len(names)} {kind} (such as {' '.join(names[:3])})"
                           for kind, names in (("missing", missing), ("extra", extra),
                                               ("of another direction", turned)) if names]
            if differences:
                check.fault(step, f"{level} {label}: {len(pins)} pins against {len(netlist)} netlist ports, "
                                  f"{', '.join(differences)}")
        if sorted(supplies) != ["VDD", "VSS"]:
            check.fault(step, f"{level}.lef has the supply pins {' '.join(sorted(supplies)) or 'none'}")
        log(f"abstract: {level}: {size.group(1)} x {size.group(2)} um, {len(lef)} signal pins in the LEF, "
            f"{', '.join(str(len(liberty[corner])) for corner in CORNERS)} in the Liberty, {len(netlist)} ports")
        check.read.append(f"{level}.lef in OpenROAD: block {size.group(1)} x {size.group(2)} um, {len(lef)} signal "
                          f"pins and {' '.join(sorted(supplies))}, each matching a port of {level}.v")
        check.read.append(f"{level}_{{slow,typical,fast}}.lib in OpenROAD: cell {level} with "
                          f"{'/'.join(str(len(liberty[corner])) for corner in CORNERS)} pins, each matching a port "
                          f"of {level}.v in name and direction")


# Scan chains

def netlist_cells(path):
    """{instance: master} of every cell in a netlist, escaped names without their backslash."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def check_chains(check, levels):
    step = "chains"
    for level in levels:
        path = check.view(level, f"{level}_scan_chains.tsv")
        netlist = check.view(level, f"{level}.v")
        if not path.is_file() or not netlist.is_file():
            check.fault(step, f"no {path.name} or {netlist.name}")
            continue
        log(f"chains: tracing {path.name} in {netlist.name}")
        chains = {}
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or \
                    fields[3] not in ("same", "inverted"):
                check.fault(step, f"{path.name} line {number} is not understood: {line[:80]!r}")
                continue
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
        cells = netlist_cells(netlist)
        scan_flops = {name for name, master in cells.items() if master.startswith("SDF")}
        if set(chains) != set(CHAINS[level]):
            check.fault(step, f"{path.name} holds the chains {sorted(chains)}, expected "
                              f"{CHAINS[level].start} to {CHAINS[level].stop - 1}")
        seen = set()
        lengths = []
        for index, rows in sorted(chains.items()):
            rows.sort()
            names = [name for _, name in rows]
            if [order for order, _ in rows] != list(range(len(rows))) or len(rows) < 3 or \
                    names[0] != f"scan_in[{index}]" or names[-1] != f"scan_out[{index}]":
                check.fault(step, f"chain {index} of {path.name} does not run in order from scan_in[{index}] "
                                  f"to scan_out[{index}]")
                continue
            flops = names[1:-1]
            strangers = [name for name in flops if name not in scan_flops]
            if strangers:
                more = f", and {len(strangers) - 1} more" if len(strangers) > 1 else ""
                check.fault(step, f"chain {index} of {path.name} passes through {strangers[0]}, which is no scan "
                                  f"flop of {netlist.name}{more}")
            twice = seen.intersection(flops)
            if twice:
                check.fault(step, f"chain {index} of {path.name} repeats flops of other chains, such as "
                                  f"{sorted(twice)[0]}")
            seen.update(flops)
            lengths.append(len(flops))
        left = scan_flops - seen
        if left:
            check.fault(step, f"{len(left)} scan flops of {netlist.name} are on no chain, such as {sorted(left)[0]}")
        if lengths:
            log(f"chains: {level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                f"{len(seen)} of {len(scan_flops)} scan flops")
            check.read.append(f"{path.name}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, each "
                              f"from its scan_in to its scan_out, every one of the {len(scan_flops)} scan flops of "
                              f"{netlist.name} on exactly one")


# Timing

def timing_script(check, level, mode):
    lines = [f"suppress_msg {' '.join(str(code) for code in SUPPRESSED)}"]
    nldm = check.kit / "lib" / "NLDM"
    for flavor in check.flavors:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            matches = sorted(nldm.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not matches:
                raise FileNotFoundError(f"no {group} {flavor} SS library in {nldm}")
            lines.append(f"read_liberty {matches[0]}")
        lines.append(f"read_liberty {nldm / f'asap7sc7p5t_SEQ_{flavor}_SS_nldm_220123.lib'}")
    for master in SRAM_MASTERS:
        lines.append(f"read_liberty {nldm / f'{master}.lib'}")
    if level == "rtu":
        # The slice's view of the mode has no arc on a pin that the mode holds, which the view of all modes has
        lines.append(f"read_liberty {check.view('rtu_slice', f'rtu_slice_{mode}_slow.lib')}")
    lines += [
        f"read_verilog {check.view(level, f'{level}.v')}",
        f"link_design {level}",
        f"read_spef {check.view(level, f'{level}_slow.spef')}",
        "with_output_to_variable text { report_parasitic_annotation -report_unannotated }",
        "set unannotated 0",
        "set loaded 0",
        "foreach line [split $text \\n] {",
        "    set name [string trim $line]",
        "    if {![regexp {^\\S+/\\S+$} $name]} continue",
        "    incr unannotated",
        "    set net [get_nets -quiet -of_objects [get_pins $name]]",
        "    if {$net ne \"\" && [llength [get_pins -quiet -of_objects $net -filter \"direction == input\"]]"
        " + [llength [get_ports -quiet -of_objects $net -filter \"direction == output\"]]} { incr loaded }",
        "}",
        "puts \"readback: unannotated $unannotated $loaded\"",
        "# Place each port budget at the routed tree's mean arrival",
        "set ::clock_tree_built 1",
        f"read_sdc {check.view(level, f'sdc/{mode}.sdc')}",
        "set_propagated_clock [all_clocks]",
        "puts \"readback: cells [sta::network_leaf_instance_count] endpoints [sta::endpoint_count]\"",
        "puts \"readback: setup [sta::worst_slack_cmd max] [sta::endpoint_violation_count max]\"",
        "puts \"readback: hold [sta::worst_slack_cmd min] [sta::endpoint_violation_count min]\"",
        "check_setup -unconstrained_endpoints",
        "puts \"readback: done\"",
    ]
    return "\n".join(lines) + "\n"


def run_tool(command, log_path):
    """Run a tool with its output in a log; the exit code and the log, or None and the reason."""
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except FileNotFoundError as error:
        return None, f"cannot start {command[0]}: {error}"
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} ran past {SESSION_TIMEOUT_S} s, see {log_path}"
    return result.returncode, log_path.read_text(errors="replace")


def timing_session(check, level, mode):
    folder = check.out / f"timing_{level}_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "session.tcl"
    faults = []
    try:
        script.write_text(timing_script(check, level, mode))
    except FileNotFoundError as error:
        return level, mode, None, [str(error)]
    start = time.monotonic()
    code, text = run_tool(["sta", "-no_splash", "-exit", str(script)], folder / "session.log")
    if code is None:
        return level, mode, None, [text]
    values = {}
    for key, pattern in (("cells", r"^readback: cells (\d+) endpoints (\d+)"),
                         ("setup", r"^readback: setup (\S+) (\d+)"), ("hold", r"^readback: hold (\S+) (\d+)"),
                         ("unannotated", r"^readback: unannotated (\d+) (\d+)")):
        match = re.search(pattern, text, re.M)
        if match:
            values[key] = match.groups()
    unconstrained = [int(match.group(1)) for match in map(UNCONSTRAINED.match, text.splitlines()) if match]
    messages = [line for line in text.splitlines() if MESSAGE.match(line) and not UNCONSTRAINED.match(line)]
    if code != 0 or "readback: done" not in text:
        faults.append(f"sta stopped with status {code}" + (f" ({messages[-1][:160]})" if messages else ""))
    elif len(values) < 4:
        faults.append("sta printed no slack or annotation")
    faults += [f"message: {line[:160]}" for line in messages[:5]]
    if "unannotated" in values and int(values["unannotated"][1]):
        faults.append(f"{values['unannotated'][1]} drivers with loads have no parasitics")
    row = None
    if len(values) == 4 and not faults:
        setup_ps = float(values["setup"][0]) * 1e12
        hold_ps = float(values["hold"][0]) * 1e12
        row = {"level": level, "mode": mode, "cells": values["cells"][0], "endpoints": values["cells"][1],
               "setup": setup_ps, "setup_fails": values["setup"][1], "hold": hold_ps,
               "hold_fails": values["hold"][1], "unconstrained": unconstrained[0] if unconstrained else 0,
               "unannotated": values["unannotated"][0], "seconds": time.monotonic() - start}
        if setup_ps < 0 or hold_ps < 0:
            faults.append(f"negative slack at SS: setup {setup_ps:+.1f} ps, hold {hold_ps:+.1f} ps")
    return level, mode, row, faults


def check_timing(check, levels, modes):
    step = "timing"
    sessions = [(level, mode) for level in levels for mode in modes]
    log(f"timing: {len(sessions)} session{'s' if len(sessions) != 1 else ''} in OpenSTA at SS, "
        f"{check.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=check.jobs) as pool:
        futures = [pool.submit(timing_session, check, level, mode) for level, mode in sessions]
        for future in concurrent.futures.as_completed(futures):
            level, mode, row, faults = future.result()
            for fault in faults:
                check.fault(step, f"{level} {mode}: {fault}")
            if row:
                check.timing_rows.append(row)
                log(f"timing: {level} {mode}: setup {row['setup']:+.1f} ps, hold {row['hold']:+.1f} ps, "
                    f"{row['unconstrained']} unconstrained endpoints ({row['seconds']:.0f} s)")
    order = {(level, mode): index for index, (level, mode) in enumerate(sessions)}
    check.timing_rows.sort(key=lambda row: order[(row["level"], row["mode"])])
    for row in check.timing_rows:
        check.read.append(f"{row['level']}.v with {row['level']}_slow.spef and sdc/{row['mode']}.sdc in OpenSTA "
                          f"at SS")


# Report

def format_rows(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in rows]


def write_report(check, steps, seconds):
    lines = ["Read-back of the hand-off views", "", f"Hand-off: {check.handoff}", ""]
    if check.timing_rows:
        rows = [("level", "mode", "cells", "endpoints", "setup_ps", "setup_fails", "hold_ps", "hold_fails",
                 "unconstrained", "unannotated")]
        rows += [(row["level"], row["mode"], row["cells"], row["endpoints"], f"{row['setup']:+.1f}",
                  row["setup_fails"], f"{row['hold']:+.1f}", row["hold_fails"], row["unconstrained"],
                  row["unannotated"]) for row in check.timing_rows]
        lines += ["Timing at SS (0.63 V, 100 C) with the slow Liberty and the slow SPEF", ""]
        lines += format_rows(rows)
        lines += ["", "Unconstrained endpoints are counted by OpenSTA's check_setup and are not judged. "
                      "Unannotated drivers drive nothing.", ""]
    lines += ["Read", ""] + [f"- {item}" for item in check.read] + [""]
    unread = list(check.unread)
    if "timing" in steps:
        unread += [
            "the typical and fast SPEF and Liberty in a timing run: only SS is timed here",
            "the top's timing with its own Liberty view in place of its netlist",
        ]
    if "abstract" in steps:
        unread.append("the LEF obstructions and pin shapes beyond their names, directions and the block size")
    if "chains" in steps:
        unread.append("the scan connections of the netlists, which make scan-sim and make targets trace")
    unread.append("the IR maps and ir_drop.txt beyond their sha256")
    skipped = [step for step in STEPS if step not in steps]
    if skipped:
        unread.append(f"the steps {', '.join(skipped)}, which this run left out")
    lines += ["Not read", ""] + [f"- {item}" for item in unread] + [""]
    verdict = "PASS" if not check.faults else f"FAIL, {len(check.faults)} faults"
    lines += [f"Verdict: {verdict} ({seconds:.0f} s)"] + [f"- {fault}" for fault in check.faults]
    check.out.mkdir(parents=True, exist_ok=True)
    (check.out / "report.txt").write_text("\n".join(lines) + "\n")
    return lines


def run_check(handoff, out, kit, flavors, jobs, steps=STEPS, levels=LEVELS, modes=MODES):
    check = Check(handoff, out, kit, flavors, jobs)
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    if not handoff.is_dir():
        check.fault("input", f"no hand-off folder {handoff}")
    else:
        if "manifest" in steps:
            check_manifest(check)
        if "gds" in steps:
            check_gds(check, levels)
        if "abstract" in steps:
            check_abstract(check, levels)
        if "chains" in steps:
            check_chains(check, levels)
        if "timing" in steps:
            check_timing(check, levels, modes)
    check.lines = write_report(check, steps, time.monotonic() - started)
    return check


# Self-test

def damaged_copy(handoff, folder, damage):
    """A copy of the hand-off as links, with one file damaged in place of its link."""
    if folder.exists():
        shutil.rmtree(folder)
    for path in handoff.rglob("*"):
        if path.is_file():
            target = folder / path.relative_to(handoff)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(path.resolve())
    damage(folder)


def truncate(name, share):
    def damage(folder):
        target = folder / name
        data = target.read_bytes()
        target.unlink()
        target.write_bytes(data[:int(len(data) * share)])
    return damage


def remove(name):
    def damage(folder):
        (folder / name).unlink()
    return damage


def edit(name, old, new):
    def damage(folder):
        target = folder / name
        text = target.read_text()
        if old not in text:
            raise ValueError(f"{name} holds no {old!r} to change")
        target.unlink()
        target.write_text(text.replace(old, new, 1))
    return damage


def drop_pin(name, pin):
    def damage(folder):
        target = folder / name
        text = target.read_text()
        block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
        if not block:
            raise ValueError(f"{name} has no pin {pin}")
        target.unlink()
        target.write_text(text[:block.start()] + text[block.end():])
    return damage


SELF_TESTS = [
    ("truncated GDS", truncate("rtu_slice/rtu_slice.gds", 0.5), ("gds",), ("rtu_slice",), (),
     "gds: KLayout cannot read rtu_slice.gds"),
    ("missing SDC", remove("rtu_slice/sdc/capture.sdc"), ("manifest", "timing"), ("rtu_slice",), ("capture",),
     "timing: rtu_slice capture"),
    ("missing SDC, manifest", remove("rtu/sdc/shift.sdc"), ("manifest",), (), (),
     "manifest: rtu/sdc/shift.sdc is listed but missing"),
    ("edited budget", edit("rtu/sdc/core_ports.sdc", "-max 470", "-max 407"), ("manifest",), (), (),
     "manifest: rtu/sdc/core_ports.sdc does not match"),
    ("shortened budget", edit("rtu/sdc/core_ports.sdc", "-max 470", "-max 47"), ("manifest",), (), (),
     "manifest: rtu/sdc/core_ports.sdc holds"),
    ("cut clock period", edit("rtu_slice/sdc/func.sdc", "-period 1176", "-period 776"), ("timing",),
     ("rtu_slice",), ("func",), "timing: rtu_slice func: negative slack"),
    ("cut Liberty", truncate("rtu_slice/rtu_slice_fast.lib", 0.4), ("abstract",), ("rtu_slice",), (),
     "abstract: rtu_slice: OpenROAD stopped"),
    ("LEF without a pin", drop_pin("rtu_slice/rtu_slice.lef", "rq_pop"), ("abstract",), ("rtu_slice",), (),
     "abstract: rtu_slice LEF:"),
    ("chain through a renamed flop", edit("rtu/rtu_scan_chains.tsv", "\tg_lane\\[1\\].u_lane.bnd_ray\\[74\\]",
                                          "\tg_lane\\[1\\].u_lane.bnd_ray\\[740\\]"),
     ("chains",), ("rtu",), (), "chains: chain 128 of rtu_scan_chains.tsv passes through"),
]


def self_test(handoff, out, kit, flavors, jobs):
    """Each damaged copy must fail, and for the reason that its damage gives."""
    missed = []
    for name, damage, steps, levels, modes, expected in SELF_TESTS:
        folder = out / "self_test" / name.replace(" ", "_").replace(",", "")
        log(f"self-test: {name}")
        try:
            damaged_copy(handoff, folder / "handoff", damage)
        except (OSError, ValueError) as error:
            missed.append(f"{name}: the damaged copy could not be made ({error})")
            continue
        check = run_check(folder / "handoff", folder / "check", kit, flavors, jobs, steps,
                          levels or LEVELS, modes or MODES)
        if not any(fault.startswith(expected) for fault in check.faults):
            missed.append(f"{name}: no fault starting {expected!r} (faults: {check.faults or 'none'})")
            log(f"self-test: {name} was NOT caught")
        else:
            log(f"self-test: {name} caught")
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="the folder that make handoff wrote")
    parser.add_argument("--out", type=Path, required=True, help="folder for the sessions and the report")
    parser.add_argument("--kit", type=Path, required=True, help="the ASAP7 platform folder")
    parser.add_argument("--vt-flavors", default="LVT RVT")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="+", choices=STEPS, default=list(STEPS))
    parser.add_argument("--self-test", action="store_true", help="damaged copies of the hand-off, each must fail")
    arguments = parser.parse_args()
    flavors = arguments.vt_flavors.split()
    started = time.monotonic()

    if arguments.self_test:
        missed = self_test(arguments.handoff, arguments.out, arguments.kit, flavors, arguments.jobs)
        for miss in missed:
            print(f"handoff-check: MISSED {miss}", flush=True)
        if missed:
            print(f"HANDOFF CHECK SELF-TEST FAIL: {len(missed)} of {len(SELF_TESTS)} damaged copies passed")
            sys.exit(1)
        print(f"HANDOFF CHECK SELF-TEST PASS: all {len(SELF_TESTS)} damaged copies fail "
              f"({time.monotonic() - started:.0f} s)")
        return

    check = run_check(arguments.handoff, arguments.out, arguments.kit, flavors, arguments.jobs, arguments.only)
    print("\n".join(check.lines), flush=True)
    if check.faults:
        print(f"HANDOFF CHECK FAIL: {len(check.faults)} faults, see {arguments.out / 'report.txt'}")
        sys.exit(1)
    print(f"HANDOFF CHECK PASS: every view read back, see {arguments.out / 'report.txt'}")


if __name__ == "__main__":
    main()
