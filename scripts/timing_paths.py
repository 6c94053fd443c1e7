"""Timing paths of a full path report"""

import re

# The terms of a path must add up to its slack within this, in ps
TOLERANCE_PS = 0.5

EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)")
CHECKS = ("library setup time", "library hold time", "clock gating setup time", "clock gating hold time",
          "output external delay", "library recovery time", "library removal time")


class PathError(Exception):
    """A path report that cannot be read, which fails the reader."""


def row_of(line):
    """Delay, time and description of one row of a path, or None for a line that is no row."""
    words = line.split()
    numbers = []
    while words and re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
        numbers.append(float(words.pop(0)))
    if not numbers or not words:
        return None
    if words[0] in ("^", "v"):
        words.pop(0)
    delay = numbers[-2] if len(numbers) >= 2 else None
    return {"delay": delay, "time": numbers[-1], "text": " ".join(words)}


def read_paths(text, scale):
    """Every path of a report, its terms in ps; scale turns the report's time unit into ps."""
    paths = []
    path = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "end": None, "type": None, "launch": [], "capture": [],
                    "slack": None, "part": "launch", "start_clock": None, "end_clock": None}
            paths.append(path)
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Type:"):
            path["type"] = line.split()[2]
        clocked = re.search(r"clocked by (\S+?)\)", line)
        if clocked:
            path["end_clock" if path["end"] else "start_clock"] = clocked[1]
        row = row_of(line)
        if row is None:
            continue
        if row["text"].startswith("slack"):
            path["slack"] = row["time"] * scale
            path["part"] = "done"
        elif path["part"] == "launch":
            path["launch"].append(row)
            if row["text"] == "data arrival time":
                path["part"] = "capture"
        elif path["part"] == "capture":
            path["capture"].append(row)
            if row["text"] == "data required time":
                path["part"] = "summary"
    return [terms(path, scale) for path in paths]


def terms(path, scale):
    """Clock latencies, data path and check of one path, checked to add up to its slack."""
    name = f"path from {path['start']} to {path['end']}"
    if path["slack"] is None or path["type"] not in ("max", "min"):
        raise PathError(f"{name}: no slack or path type")
    launch = path["launch"]
    capture = path["capture"]
    if not launch or launch[-1]["text"] != "data arrival time" or not capture \
            or capture[-1]["text"] != "data required time":
        raise PathError(f"{name}: no data arrival or required time")

    # Find the launching edge, its clock latency and the start of the data path
    # A path under a delay bound that ignores clock latency has no edges, and its data path starts at its first row.
    edges = [row for row in launch if EDGE.match(row["text"])]
    bounds = [row for row in capture if row["text"] in ("max_delay", "min_delay")]
    launch_edge = edges[0]["time"] if edges else 0.0
    external = 0.0
    network = [row for row in launch if row["text"].startswith("clock network delay")]
    entry = [index for index, row in enumerate(launch) if row["text"] == "input external delay"]
    if not edges and not bounds:
        raise PathError(f"{name}: no launching clock edge and no delay bound")
    if not edges:
        data_start = launch[0]["time"]
        launch_latency = 0.0
    elif entry:
        index = entry[0]
        external = launch[index]["delay"]
        data_start = launch[index]["time"]
        launch_latency = launch[index - 1]["time"] - launch_edge
    else:
        pins = [row for row in launch if row["text"].startswith(path["start"] + "/")]
        if not pins:
            raise PathError(f"{name}: no clock pin of the startpoint")
        data_start = pins[0]["time"]
        launch_latency = network[0]["delay"] if network else data_start - launch_edge
    arrival = launch[-1]["time"]

    # Find the capturing edge or bound, its clock latency and the check
    edges = [row for row in capture if EDGE.match(row["text"])]
    stops = [index for index, row in enumerate(capture)
             if row["text"].startswith(("clock uncertainty", "clock reconvergence pessimism")) or row["text"] in CHECKS
             or row["text"] == "data required time"]
    network = [row for row in capture if row["text"].startswith("clock network delay")]
    if edges:
        capture_edge = edges[0]["time"]
        capture_latency = network[0]["delay"] if network else capture[stops[0] - 1]["time"] - capture_edge
    elif bounds:
        capture_edge = bounds[0]["time"]
        capture_latency = 0.0
    else:
        raise PathError(f"{name}: no capturing clock edge and no delay bound")
    uncertainty = sum(row["delay"] for row in capture if row["text"] == "clock uncertainty")
    pessimism = sum(row["delay"] for row in capture if row["text"] == "clock reconvergence pessimism")
    checks = [row for row in capture if row["text"] in CHECKS]
    check = checks[0]["delay"] if checks else 0.0
    required = capture[-1]["time"]

    result = {
        "type": path["type"], "start": path["start"], "end": path["end"],
        "end_pin": launch[-2]["text"].split()[0] if len(launch) > 1 else path["end"],
        "start_clock": path["start_clock"] or "-", "end_clock": path["end_clock"] or "-",
        "bound": bounds[0]["text"] if bounds and not edges else None,
        "slack": path["slack"], "launch_edge": launch_edge * scale, "launch_latency": launch_latency * scale,
        "input_delay": external * scale, "data": (arrival - data_start) * scale, "arrival": arrival * scale,
        "capture_edge": capture_edge * scale, "capture_latency": capture_latency * scale,
        "uncertainty": uncertainty * scale, "pessimism": pessimism * scale,
        "check_name": checks[0]["text"] if checks else "none", "check": check * scale, "required": required * scale,
    }
    rebuilt = result["capture_edge"] + result["capture_latency"] + result["uncertainty"] + result["pessimism"] \
        + result["check"]
    if abs(rebuilt - result["required"]) > TOLERANCE_PS:
        raise PathError(f"{name}: the capture terms give {rebuilt:.1f} ps, the report {result['required']:.1f} ps")
    margin = result["required"] - result["arrival"] if path["type"] == "max" else result["arrival"] - result["required"]
    if abs(margin - result["slack"]) > TOLERANCE_PS:
        raise PathError(f"{name}: arrival and required time give {margin:.1f} ps, the report a slack of "
                        f"{result['slack']:.1f} ps")
    return result


def worst_path(text, scale):
    paths = read_paths(text, scale)
    if not paths:
        raise PathError("no path in the report")
    return min(paths, key=lambda path: path["slack"])


def describe(path):
    """A few lines on one path, in ps."""
    check = "setup" if path["type"] == "max" else "hold"
    lines = [f"{check} slack {path['slack']:+.1f} ps",
             f"from {path['start']} ({path['start_clock']})",
             f"to {path['end_pin']} ({path['end_clock']})"]
    if path["bound"]:
        lines.append(f"{path['bound']} {path['capture_edge']:.1f}, data path {path['data']:.1f}, "
                     f"{path['check_name']} {path['check']:+.1f} (ps, clock latency ignored)")
        return lines
    launch = f"launch clock latency {path['launch_latency']:.1f}"
    if path["input_delay"]:
        launch += f", input delay {path['input_delay']:.1f}"
    lines.append(f"{launch}, data path {path['data']:.1f}, capture clock latency {path['capture_latency']:.1f}, "
                 f"uncertainty {path['uncertainty']:+.1f}, pessimism {path['pessimism']:+.1f}, "
                 f"{path['check_name']} {path['check']:+.1f} (ps)")
    return lines
