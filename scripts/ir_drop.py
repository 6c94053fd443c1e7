#!/usr/bin/env python3
"""Static IR drop of both levels"""

import argparse
import csv
import json
import math
import os
import re
import shlex
import struct
import subprocess
import sys
import time
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import cell_flavors, cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rtu_slice", "rtu")
CASES = ("func", "shift")
RAILS = ("VDD", "VSS")
SUPPLY_V = 0.7
SCALE = 1.25
SUM_LIMIT_PERCENT = 3.0
SHARE_PERCENT = {"rtu_slice": 0.5, "rtu": 2.5}
SLICE_SCOPE = "rtu_tb.dut.u_slice0"
TOP_SCOPE = "rtu_tb.dut"
SHIFT_TOGGLE = 0.5
SELF_TEST_FACTOR = 10.0
MAP_BINS = 160
MAP_ZOOM = 3
SESSION_TIMEOUT_S = 4 * 3600
SIMULATION_TIMEOUT_S = 2 * 3600
BENCH = ["tb/rtu_tb_pkg.sv", "tb/rtu_tb_l1.sv", "tb/rtu_tb_ring.sv", "tb/rtu_tb.sv"]

# Stated power of each SRAM in the functional case, in mW
SRAM_MW = {
    "fakeram_256x128": 2.0,
    "fakeram7_256x256": 3.2,
    "fakeram_256x64": 1.1,
    "fakeram7_256x32": 0.6,
    "fakeregfile_128x64": 1.0,
    "fakeregfile_64x64": 0.7,
}

# Resistance of M8 and M9 in ohms per square: the extraction rules' 8.45 and 8.89 ohms per um at the
# minimum width of 0.04 um
UPPER_LAYER_OHMS = {"M8": 0.3379, "M9": 0.3558}


VOLTAGES = {}


class CheckError(Exception):
    pass


def log(message):
    print(f"ir: {message}", flush=True)


def run(command, log_path, cwd, timeout, env=None):
    """Run a command with its output in a log, and return its exit code."""
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except FileNotFoundError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    return result.returncode


def need(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path


# Simulation of the workload

def design_files():
    design = json.loads((ROOT / "designs/rtu.json").read_text())
    return [ROOT / name for name in design["files"]]


def write_file_list(path, sources, netlists, kit, work):
    """A file list of sources and netlists, the macro models, the kit's cells as libraries and the bench."""
    models = sorted((ROOT / "models").glob("*.sv"))
    cells = cell_models(kit, cell_flavors(netlists) | {"R"}, work)
    lines = [str(need(file)) for file in sources] + [str(file) for file in models]
    lines += [str(need(file)) for file in netlists]
    lines += [f"-v {cell}" for cell in cells]
    lines += [str(need(ROOT / file)) for file in BENCH]
    path.write_text("\n".join(lines) + "\n")


def simulate(command, work, log_name):
    """Run the workload bench in work, which links the test inputs, and return its output."""
    (work / "tests").unlink(missing_ok=True)
    (work / "tests").symlink_to(ROOT / "tests")
    log_path = work / log_name
    started = time.time()
    code = run(shlex.split(command) + ["+test=workload"], log_path, work, SIMULATION_TIMEOUT_S)
    log(f"  {log_name} took {time.time() - started:.0f} s, exit {code}")
    return code, log_path.read_text(errors="replace")


def window(arguments, out):
    """Full-bins window of the workload, in ns, from a run of the RTL."""
    work = out / "window"
    work.mkdir(parents=True, exist_ok=True)
    write_file_list(work / "files.f", design_files(), [], arguments.kit, work)
    log("running the workload on the RTL for its full-bins window")
    code, text = simulate(arguments.simulate.format(files="files.f"), work, "sim.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    opened = re.search(r"^full-bins window opens at cycle (\d+)", text, re.M)
    if code != 0 or "BENCH PASS" not in text or not opened:
        raise CheckError(f"the workload run did not pass, see {work / 'sim.log'}")
    if "full_bins_start_ns" not in figures or "full_bins_end_ns" not in figures:
        raise CheckError(f"the workload run gave no full-bins window, see {work / 'sim.log'}")
    begin, end = float(figures["full_bins_start_ns"]), float(figures["full_bins_end_ns"])
    log(f"  window {begin} to {end} ns from cycle {opened.group(1)}, {figures.get('tests_per_cycle')} tests a cycle")
    return begin, end, opened.group(1)


def activity(arguments, out, level, begin, end, opened_cycle):
    """SAIF of the routed netlist of a level over the window."""
    work = out / "activity" / level
    work.mkdir(parents=True, exist_ok=True)
    slice_netlist = need(arguments.build / "rtu_slice/final.v")
    if level == "rtu_slice":
        sources = [file for file in design_files() if file.name != "rtu_slice.sv"]
        netlists = [slice_netlist]
        scope = SLICE_SCOPE
    else:
        sources = [ROOT / "rtl/common/rtu_pkg.sv"]
        netlists = [need(arguments.build / "rtu/final.v"), slice_netlist]
        scope = TOP_SCOPE
    write_file_list(work / "files.f", sources, netlists, arguments.kit, work)
    saif = work / "activity.saif"
    saif.unlink(missing_ok=True)
    command = arguments.simulate.format(files="files.f") + " " + arguments.activity.format(
        saif=saif.name, scope=scope, begin_ps=round(begin * 1000), end_ps=round(end * 1000))
    log(f"running the workload on the routed {level} for its activity over the window")
    code, text = simulate(command, work, "sim.log")

    # The run stops at the window's end, so the bench never gets to its verdict
    opened = re.search(r"^full-bins window opens at cycle (\d+)", text, re.M)
    if "BENCH FAIL" in text or not opened:
        raise CheckError(f"the gate-level workload run failed, see {work / 'sim.log'}")
    if opened.group(1) != opened_cycle:
        raise CheckError(f"the gate-level window opens at cycle {opened.group(1)}, the RTL's at {opened_cycle}")
    if not saif.is_file():
        raise CheckError(f"the gate-level run wrote no activity (exit {code}), see {work / 'sim.log'}")
    head = saif.read_text(errors="replace")[:2000]
    duration = re.search(r"\(DURATION\s+([0-9.]+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", head)
    if not duration or not timescale:
        raise CheckError(f"{saif} has no duration or time scale")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]
    covered = float(duration.group(1)) * unit_ns
    if abs(covered - (end - begin)) > 1.2:
        raise CheckError(f"{saif} covers {covered:.1f} ns, the window {end - begin:.1f} ns")
    log(f"  {saif} covers {covered:.1f} ns")
    return saif, scope


# Analysis sessions

def analyze(arguments, out, level, case, given_mw, idle, saif=None, scope="", scale=SCALE):
    """One analysis session of a level and case, and its figures."""
    work = out / f"{level}_{case}"
    work.mkdir(parents=True, exist_ok=True)
    for stale in work.glob("*"):
        stale.unlink()
    need(arguments.build / level / "final.odb")
    need(arguments.build / level / "final_typical.spef")
    sources = ""
    if level == "rtu":
        sources = str(need(arguments.build / "rtu/power_sources.toml").resolve())
    env = dict(os.environ)
    for name in ("FLOW_HOME", "VT_FLAVORS", "THREADS"):
        if not env.get(name):
            raise CheckError(f"the layout session needs {name} in the environment")
    env.update({
        "LEVEL": level,
        "BUILD_DIR": str(arguments.build / level),
        "IR_CASE": case,
        "IR_OUT": str(work.resolve()),
        "IR_SCALE": repr(scale),
        "IR_SUPPLY": repr(SUPPLY_V),
        "IR_LAYER_OHMS": " ".join(f"{layer} {ohms}" for layer, ohms in UPPER_LAYER_OHMS.items()),
        "IR_GIVEN_W": " ".join(f"{master} {mw / 1000:.9g}" for master, mw in given_mw.items()),
        "IR_IDLE": " ".join(idle),
        "IR_SAIF": str(saif.resolve()) if saif else "",
        "IR_SAIF_SCOPE": scope.replace(".", "/"),
        "IR_SOURCES": sources,
        "IR_SHIFT_TOGGLE": repr(SHIFT_TOGGLE),
    })
    log(f"analyzing {level} in {case} at {scale} times its power")
    started = time.time()
    code = run(shlex.split(arguments.pnr) + [str(ROOT / "flow/ir_drop.tcl")], work / "session.log", ROOT,
               SESSION_TIMEOUT_S, env)
    text = (work / "session.log").read_text(errors="replace")
    if code != 0 or not re.search(r"^ir: done$", text, re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"the {level} {case} session failed (exit {code}), see {work / 'session.log'}:\n{tail}")
    for line in re.findall(r"^ir: .*$", text, re.M):
        print(f"    {line}", flush=True)
    return read_session(work, text, level, case, time.time() - started)


def read_session(work, text, level, case, seconds):
    power = re.search(r"^ir: power ([0-9.]+) mW in cells and ([0-9.]+) mW given", text, re.M)
    die = re.search(r"^ir: die ([0-9.]+) ([0-9.]+) um$", text, re.M)
    if not power or not die:
        raise CheckError(f"no power or die line in {work / 'session.log'}")
    result = {
        "level": level, "case": case, "seconds": round(seconds),
        "cells_mw": float(power.group(1)), "given_mw": float(power.group(2)),
        "die_um": [float(die.group(1)), float(die.group(2))], "rails": {},
    }
    result["power_mw"] = result["cells_mw"] + result["given_mw"]
    reports = re.findall(r"^Net\s*:\s*(\w+)\s*$.*?^Total power\s*:\s*(\S+) W\s*$.*?"
                         r"^Worstcase IR drop\s*:\s*(\S+) V\s*$", text, re.M | re.S)
    reported = {net: (float(watts), float(volts)) for net, watts, volts in reports}
    for rail in RAILS:
        if rail not in reported:
            raise CheckError(f"no drop report of {rail} in {work / 'session.log'}")
        watts, volts = reported[rail]
        if abs(watts * 1000 - result["power_mw"]) > 0.02 * result["power_mw"] + 0.01:
            raise CheckError(f"{rail} was solved at {watts * 1000:.3f} mW, not the {result['power_mw']:.3f} mW set")
        # Take the larger of the report, which gives three digits, and the worst pin, which gives six
        # A node of the grid may drop more than every pin, but no pin more than the worst node.
        points, _ = read_voltages(work / f"{rail}.voltage.csv", rail)
        worst = int(np.argmax(points[:, 2]))
        pin_worst_mv = float(points[worst, 2]) * 1000
        if pin_worst_mv > volts * 1000 * 1.01 + 0.005:
            raise CheckError(f"{rail}: a pin drops {pin_worst_mv:.3f} mV, more than the {volts * 1000:.3f} mV reported")
        drop_mv = max(pin_worst_mv, volts * 1000)
        result["rails"][rail] = {
            "drop_mv": drop_mv,
            "percent": drop_mv / (SUPPLY_V * 1000) * 100,
            "worst_at_um": [float(points[worst, 0]), float(points[worst, 1])],
            "pins": int(len(points)),
        }
    return result


def read_voltages(path, rail):
    """x, y and drop in V of every instance pin of a voltage file, and the largest drop of each instance."""
    key = (str(path), rail)
    if key in VOLTAGES:
        return VOLTAGES[key]
    if not path.is_file():
        raise CheckError(f"missing voltage file {path}")
    rows = []
    instances = {}
    with open(path) as file:
        reader = csv.DictReader(file)
        for row in reader:
            try:
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if rail == "VDD" else volts
                rows.append((float(row["X location"]), float(row["Y location"]), drop))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: line {reader.line_num} is not understood")
            instances[row["Instance"]] = max(drop, instances.get(row["Instance"], 0.0))
    if not rows:
        raise CheckError(f"{path} holds no pins")
    VOLTAGES[key] = (np.array(rows), instances)
    return VOLTAGES[key]


# IR maps

# 5 x 7 glyphs, rows from the top, '#' lit
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|#####",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
}

# Color scale anchors from no drop to the largest, blue to red
COLORS = np.array([[48, 18, 59], [40, 120, 240], [30, 200, 190], [120, 240, 80], [240, 200, 40],
                   [240, 100, 20], [150, 10, 5]], dtype=float)


def colorize(values):
    """RGB of values between 0 and 1."""
    position = np.clip(values, 0, 1) * (len(COLORS) - 1)
    low = np.floor(position).astype(int).clip(0, len(COLORS) - 2)
    fraction = (position - low)[..., None]
    return (COLORS[low] * (1 - fraction) + COLORS[low + 1] * fraction).astype(np.uint8)


def draw_text(image, text, x, y, color=(0, 0, 0), size=2):
    for index, char in enumerate(text):
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph.split("|")):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top = y + row * size
                    left = x + (index * 6 + column) * size
                    image[top:top + size, left:left + size] = color


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def ir_map(result, rail, work, path):
    """Picture of the drop over the die: the largest drop in each bin, with blocks painted whole."""
    width_um, height_um = result["die_um"]
    bins_per_um = MAP_BINS / max(width_um, height_um)
    columns, rows = int(math.ceil(width_um * bins_per_um)), int(math.ceil(height_um * bins_per_um))
    drop = np.full((rows, columns), np.nan)
    points, instances = read_voltages(work / f"{rail}.voltage.csv", rail)
    column_of = np.clip((points[:, 0] * bins_per_um).astype(int), 0, columns - 1)
    row_of = np.clip(((height_um - points[:, 1]) * bins_per_um).astype(int), 0, rows - 1)
    order = np.argsort(points[:, 2])
    drop[row_of[order], column_of[order]] = points[order, 2]

    # Paint each block's outline with the drop at its pins
    blocks = {}
    with open(work / "blocks.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            blocks[row["instance"]] = [float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")]
    pins = {name: instances[name] for name in blocks if name in instances}
    painted = np.zeros((rows, columns), dtype=bool)
    for name, value in pins.items():
        x0, y0, x1, y1 = blocks[name]
        top, bottom = int(round((height_um - y1) * bins_per_um)), int(round((height_um - y0) * bins_per_um))
        left, right = int(round(x0 * bins_per_um)), int(round(x1 * bins_per_um))
        drop[top:bottom, left:right] = value
        painted[top:bottom, left:right] = True

    # Fill the bins without a pin from their neighbours
    for _ in range(64):
        empty = np.isnan(drop)
        if not empty.any():
            break
        padded = np.pad(drop, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            filled = np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0)
        filled[np.isinf(filled)] = np.nan
        drop = np.where(empty, filled, drop)
    worst_mv = result["rails"][rail]["drop_mv"]
    picture = colorize(np.nan_to_num(drop, nan=0.0) * 1000 / worst_mv)
    picture = picture.repeat(MAP_ZOOM, axis=0).repeat(MAP_ZOOM, axis=1)
    painted = painted.repeat(MAP_ZOOM, axis=0).repeat(MAP_ZOOM, axis=1)
    rows, columns = painted.shape
    outline = np.zeros_like(painted)
    outline[1:, :] |= painted[1:, :] != painted[:-1, :]
    outline[:, 1:] |= painted[:, 1:] != painted[:, :-1]
    picture[outline] = (255, 255, 255)

    # Mark the worst spot
    wx, wy = result["rails"][rail]["worst_at_um"]
    cx, cy = int(wx * bins_per_um * MAP_ZOOM), int((height_um - wy) * bins_per_um * MAP_ZOOM)
    for offset in range(-9, 10):
        for thickness in (-1, 0, 1):
            for x, y in ((cx + offset, cy + thickness), (cx + thickness, cy + offset)):
                if 0 <= x < columns and 0 <= y < rows:
                    picture[y, x] = (255, 255, 255) if abs(offset) > 3 else (0, 0, 0)

    # Frame with title, scale and worst value
    margin, bar, header = 12, 18, 56
    canvas = np.full((rows + header + margin, columns + 3 * margin + bar + 72, 3), 255, dtype=np.uint8)
    canvas[header:header + rows, margin:margin + columns] = picture
    scale = colorize(np.linspace(1, 0, rows))[:, None, :]
    left = 2 * margin + columns
    canvas[header:header + rows, left:left + bar] = np.repeat(scale, bar, axis=1)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = header + int((1 - fraction) * (rows - 1))
        canvas[y, left + bar:left + bar + 4] = (0, 0, 0)
        draw_text(canvas, f"{fraction * worst_mv:.2f}", left + bar + 6, max(header, min(y - 7, header + rows - 14)))
    figures = result["rails"][rail]
    draw_text(canvas, f"{result['level'].upper()} {result['case'].upper()} {rail}, {result['power_mw']:.1f} mW",
              margin, 6)
    draw_text(canvas, f"WORST {figures['drop_mv']:.2f} mV ({figures['percent']:.3f}%) AT {wx:.1f}, {wy:.1f} um",
              margin, 28)
    draw_text(canvas, "mV", left + bar + 6, header - 20)
    write_png(path, canvas)


# Verdict

def level_failures(result):
    """Rails of one level's result that exceed the level's share."""
    failures = []
    for rail in RAILS:
        figures = result["rails"][rail]
        if figures["percent"] > SHARE_PERCENT[result["level"]]:
            failures.append(f"{result['level']} {result['case']} {rail} drops {figures['percent']:.3f}% "
                            f"against its share of {SHARE_PERCENT[result['level']]}%")
    return failures


def judge(results):
    """Rows of the table and the failures."""
    rows = []
    failures = []
    for case in CASES:
        for rail in RAILS:
            total = 0.0
            for level in LEVELS:
                result = results.get((level, case))
                if result is None:
                    raise CheckError(f"no result of {level} in {case}")
                figures = result["rails"][rail]
                total += figures["percent"]
                verdict = "ok" if figures["percent"] <= SHARE_PERCENT[level] else "FAIL"
                rows.append((level, case, rail, f"{result['power_mw']:.2f}", f"{figures['drop_mv']:.3f}",
                             f"{figures['percent']:.3f}", f"{SHARE_PERCENT[level]:.1f}", verdict))
            verdict = "ok" if total <= SUM_LIMIT_PERCENT else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{case} {rail}: slice and top drop {total:.3f}% together against "
                                f"{SUM_LIMIT_PERCENT}%")
            rows.append(("sum", case, rail, "", f"{total / 100 * SUPPLY_V * 1000:.3f}", f"{total:.3f}",
                         f"{SUM_LIMIT_PERCENT:.1f}", verdict))
    for result in results.values():
        failures += level_failures(result)
    return rows, failures


def table(rows):
    header = ("level", "case", "rail", "power mW", "drop mV", "drop %", "limit %", "verdict")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return "\n".join(lines)


# Runs

def level_powers(case, level, slice_result):
    """Power given per master for a level and case in mW, and the masters that only leak."""
    if case == "func":
        given = dict(SRAM_MW)
        idle = []
    else:
        given = {}
        idle = list(SRAM_MW)
    if level == "rtu":
        given["rtu_slice"] = slice_result["power_mw"] / SCALE
    return given, idle


def run_all(arguments, out):
    for level in LEVELS:
        for name in ("final.v", "final.odb", "final_typical.spef"):
            need(arguments.build / level / name)
    need(arguments.build / "rtu/power_sources.toml")
    need(arguments.build / "rtu_slice/rtu_slice_typical.lib")
    results = {}
    begin, end, opened = window(arguments, out)
    for level in LEVELS:
        saif, scope = activity(arguments, out, level, begin, end, opened)
        for case in CASES:
            given, idle = level_powers(case, level, results.get(("rtu_slice", case)))
            if case == "func":
                result = analyze(arguments, out, level, case, given, idle, saif, scope)
            else:
                result = analyze(arguments, out, level, case, given, idle)
            results[(level, case)] = result
            for rail in RAILS:
                figures = result["rails"][rail]
                log(f"  {level} {case} {rail}: {result['power_mw']:.2f} mW, {figures['drop_mv']:.3f} mV, "
                    f"{figures['percent']:.3f}% ({result['seconds']} s)")
    return results


def write_maps(results, out):
    maps = out / "maps"
    maps.mkdir(exist_ok=True)
    for (level, case), result in results.items():
        for rail in RAILS:
            path = maps / f"ir_{level}_{case}_{rail}.png"
            ir_map(result, rail, out / f"{level}_{case}", path)
            log(f"  map {path}")


def self_test(arguments, out):
    """The slice's functional case at ten times its power, which the check must fail."""
    log(f"self-test: the slice's func case at {SELF_TEST_FACTOR:g} times its power")
    begin, end, opened = window(arguments, out)
    saif, scope = activity(arguments, out, "rtu_slice", begin, end, opened)
    given, idle = level_powers("func", "rtu_slice", None)
    result = analyze(arguments, out, "rtu_slice", "func", given, idle, saif, scope, SCALE * SELF_TEST_FACTOR)
    failures = level_failures(result)
    for failure in failures:
        log(f"  {failure}")
    log(f"  verdict on the bad input: {'FAIL' if failures else 'PASS'}")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder of the results and maps")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder of the built levels")
    parser.add_argument("--pnr", required=True, help="layout tool command, to which the script appends its Tcl")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} for the file list")
    parser.add_argument("--activity", required=True,
                        help="simulator options that record activity: {saif}, {scope}, {begin_ps}, {end_ps}")
    parser.add_argument("--kit", required=True, help="platform folder of the kit, which holds verilog/stdcell")
    parser.add_argument("--self-test", action="store_true", help="run the slice at ten times its power, which must fail")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    if arguments.self_test:
        try:
            caught = self_test(arguments, out / "self_test")
        except CheckError as error:
            print(f"ir: {error}")
            print("IR DROP SELF-TEST FAIL: the bad input could not be analyzed")
            return 1
        if not caught:
            print("IR DROP SELF-TEST FAIL: the slice at ten times its power was not caught")
            return 1
        print(f"IR DROP SELF-TEST PASS: the slice at ten times its power fails its share ({time.time() - started:.0f} s)")
        return 0

    try:
        results = run_all(arguments, out)
        rows, failures = judge(results)
        write_maps(results, out)
    except CheckError as error:
        print(f"ir: {error}")
        print("IR DROP FAIL: the analysis did not complete")
        return 1
    text = table(rows) + (f"\nLimits at {SCALE} times peak power: slice {SHARE_PERCENT['rtu_slice']}%, "
                          f"top {SHARE_PERCENT['rtu']}%, sum {SUM_LIMIT_PERCENT}% per rail and case.")
    print(text)
    (out / "ir_drop.txt").write_text(text + "\n")
    (out / "ir_drop.json").write_text(json.dumps(
        {f"{level} {case}": result for (level, case), result in results.items()}, indent=1) + "\n")
    minutes = (time.time() - started) / 60
    if failures:
        for failure in failures:
            print(f"ir: {failure}")
        print(f"IR DROP FAIL: {len(failures)} of {len(rows)} limits exceeded ({minutes:.1f} min)")
        return 1
    print(f"IR DROP PASS: every level and sum within its limit at {SCALE} times peak power ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
