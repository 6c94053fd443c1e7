#!/usr/bin/env python3
"""Flat timing of the unit with the routed slices in place"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from timing_paths import PathError, describe, worst_path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = "flow/flat_timing.tcl"
CONSTRAINT_SCRIPT = "flow/flat_constraints.tcl"
MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("slow", "typical", "fast")
SESSION_TIMEOUT_S = 1800

# Limits of the specification, in ps
SETUP_CORNERS = ("slow",)
HOLD_CORNERS = ("slow", "fast")
SLACK_LIMIT_PS = 0.0
SKEW_LIMIT_PS = 100.0

# Partitions whose scan flops each shift phase clocks
PHASES = {
    "scan_clk0": {"top", "u_slice0"},
    "scan_clk1": {"u_slice1"},
    "scan_clk2": {"u_slice2"},
    "scan_clk3": {"u_slice3"},
}

# Two ways of finding the worst slack must agree within this, in ps
AGREEMENT_PS = 0.01

# Corner of the worst path that the report gives for each check
PATH_CORNERS = {"setup": "slow", "hold": "fast"}
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

SESSION_KEYS = ("cells", "unbound_cells", "unannotated_loaded", "references", "endpoints", "complete")
CHECK_KEYS = ("worst", "tns", "violations", "boundary", "ends_worst")

# Groups of inputs whose worst paths the session reports
INPUT_GROUPS = ("res", "nf_rdata", "nf_control", "ray", "ret_ready", "ring_in", "scan_in")
WARNING = re.compile(r"^\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error")

# Messages on the slice's timing view while the top alone reads the constraints, which are notes and no fault
# The case analysis ties the view's shift clock pins, which the view's arcs do not model.
VIEW_NOTES = ("STA-3793",)


class Session:
    def __init__(self, mode, corner, sdc, folder, top_references=True, inside=""):
        self.mode = mode
        self.corner = corner
        self.sdc = sdc
        self.folder = folder
        self.top_references = top_references
        self.inside = inside
        self.values = {}
        self.faults = []
        self.sdc_messages = []
        self.other_messages = {}
        self.paths = {}
        self.seconds = 0.0

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def number(self, key):
        return float(self.values[key])


def input_files(build, constraints, modes, corners):
    files = [build / "rtu" / "final.v", build / "rtu_slice" / "final.v"]
    for corner in corners:
        files += [build / "rtu" / f"final_{corner}.spef", build / "rtu_slice" / f"final_{corner}.spef",
                  build / "rtu_slice" / f"rtu_slice_{corner}.lib"]
    files += [constraints / f"{mode}.sdc" for mode in modes]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_tool(session, tool, settings, inputs, script, sdc, log):
    """One script of a session in the layout tool; false after a fault."""
    environment = dict(os.environ, LEVEL="flat", BUILD_DIR=str(session.folder), INPUT_BUILD=str(inputs),
                       MODE=session.mode, CORNER=session.corner, SDC_FILE=str(sdc), **settings)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(tool) + [script], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
        if result.returncode:
            session.faults.append(f"the layout tool ended with status {result.returncode} in {script}")
            return False
    except subprocess.TimeoutExpired:
        session.faults.append(f"no result from {script} within {SESSION_TIMEOUT_S} s")
        return False
    except OSError as error:
        session.faults.append(f"the layout tool did not start: {error}")
        return False
    return True


def run_session(session, tool, settings, inputs):
    """One mode at one corner in the layout tool; the faults say why a session could not be judged."""
    if session.folder.exists():
        shutil.rmtree(session.folder)
    session.folder.mkdir(parents=True)
    start = time.monotonic()

    # Resolve the port budgets on the top alone first, as the top's sign-off reads them
    # Read straight into the flat unit, the constraints would count them from the mean over every register of
    # the unit, nine in ten of them in the slices.
    logs = []
    sdc = session.sdc
    if session.top_references:
        logs.append(session.folder / "constraints.log")
        sdc = session.folder / "constraints.sdc"
        if not run_tool(session, tool, settings, inputs, CONSTRAINT_SCRIPT, session.sdc, logs[-1]):
            session.seconds = time.monotonic() - start
            read_session(session, logs)
            return session

    # Add the constraints on cells inside the slices, which the top alone cannot see
    if session.inside:
        with open(sdc, "a") as handle:
            handle.write(session.inside)

    logs.append(session.folder / "session.log")
    run_tool(session, tool, settings, inputs, SESSION_SCRIPT, sdc, logs[-1])
    session.seconds = time.monotonic() - start
    read_session(session, logs)
    return session


def read_session(session, logs):
    """Values of the session's summary and the messages of its logs."""
    for log in logs:
        if not log.exists():
            continue
        inside = False
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("flat: reading "):
                inside = True
            elif line.startswith("flat: constraints read"):
                inside = False
            elif WARNING.match(line):
                code = line.split("]")[0].lstrip("[")
                if inside and code.split()[-1] not in VIEW_NOTES:
                    session.sdc_messages.append(line)
                else:
                    session.other_messages.setdefault(code, line)
    summary = session.folder / "summary.tsv"
    if not summary.exists():
        session.faults.append("no summary written")
        return
    for line in summary.read_text().splitlines():
        key, separator, value = line.partition("\t")
        if not separator:
            session.faults.append(f"unreadable summary line {line!r}")
            continue
        session.values[key] = value
    missing = [key for key in SESSION_KEYS if key not in session.values]
    missing += [f"{check}.{key}" for check in ("setup", "hold") for key in CHECK_KEYS
                if f"{check}.{key}" not in session.values]
    missing += [f"{check}.from.{group}" for check in ("setup", "hold") for group in INPUT_GROUPS
                if f"{check}.from.{group}" not in session.values]
    if missing:
        session.faults.append(f"summary lacks {', '.join(missing)}")
        return
    try:
        judge_session(session)
    except ValueError as error:
        session.faults.append(f"unreadable summary value: {error}")


def judge_session(session):
    """Faults that keep a session's slacks from being trusted."""
    if int(session.values["unbound_cells"]):
        session.faults.append(f"{session.values['unbound_cells']} cells have no library cell")
    if int(session.values["unannotated_loaded"]):
        session.faults.append(f"{session.values['unannotated_loaded']} loaded nets have no parasitics")
    for message in session.sdc_messages:
        session.faults.append(f"constraint message: {message}")
    for key, value in session.values.items():
        if not key.startswith("reference."):
            continue
        for pin in value.split():
            part = re.match(r"(u_slice\d+)/", pin)
            if part:
                session.faults.append(f"port budgets on {key.split('.', 1)[1]} count from {pin}, a register of "
                                      f"{part[1]}, where the top's sign-off counts from the top's own registers")
    for check in ("setup", "hold"):
        worst = session.number(f"{check}.worst")
        found = session.values[f"{check}.ends_worst"]
        if found == "none" or abs(float(found) - worst) > AGREEMENT_PS:
            session.faults.append(f"{check}: the worst end found ({found}) is not the timer's worst ({worst})")


def read_paths(session):
    """Worst setup path at the slow corner and worst hold path at the fast corner, against the summary's slack."""
    for check, corner in PATH_CORNERS.items():
        if session.corner != corner or f"{check}.worst" not in session.values:
            continue
        try:
            path = worst_path((session.folder / f"{check}.rpt").read_text(), 1.0)
        except (OSError, PathError) as error:
            session.faults.append(f"worst {check} path unreadable: {error}")
            continue
        worst = session.number(f"{check}.worst")
        if abs(path["slack"] - worst) > 10 * AGREEMENT_PS:
            session.faults.append(f"worst {check} path has a slack of {path['slack']:.2f} ps, the summary {worst:.2f}")
            continue
        session.paths[check] = path


def judge_slack(session):
    failures = []
    for check, corners in (("setup", SETUP_CORNERS), ("hold", HOLD_CORNERS)):
        if session.corner not in corners or f"{check}.worst" not in session.values:
            continue
        worst = session.number(f"{check}.worst")
        violations = int(session.values[f"{check}.violations"])
        if worst < SLACK_LIMIT_PS or violations:
            failures.append(f"{session.name}: {check} worst {worst:.1f} ps, {violations} failing ends")
    return failures


def judge_skew(session):
    """Spread of each phase against the limit, and every scan flop on the phase of its partition."""
    failures = []
    values = session.values
    if "scan_flops" not in values:
        return [f"{session.name}: no skew measured"]
    total = 0
    for clock, partitions in PHASES.items():
        if f"skew.{clock}.spread" not in values:
            failures.append(f"{session.name}: {clock} reaches no scan flop")
            continue
        found = {key.rsplit(".", 1)[1] for key in values if key.startswith(f"skew.{clock}.flops.")}
        if found != partitions:
            failures.append(f"{session.name}: {clock} clocks scan flops of {', '.join(sorted(found))}, "
                            f"expected {', '.join(sorted(partitions))}")
        total += int(values[f"skew.{clock}.flops"])
        spread = float(values[f"skew.{clock}.spread"])
        if spread > SKEW_LIMIT_PS:
            failures.append(f"{session.name}: {clock} skew {spread:.1f} ps over {SKEW_LIMIT_PS:.0f} ps "
                            f"({values[f'skew.{clock}.earliest_pin']} to {values[f'skew.{clock}.latest_pin']})")
    stray = int(values.get("skew.nominal.stray_flops", -1))
    if stray:
        failures.append(f"{session.name}: {stray} scan flops are clocked by no shift clock or by several")
    if total != int(values["scan_flops"]):
        failures.append(f"{session.name}: the phases hold {total} of {values['scan_flops']} scan flops")
    return failures


def cell(values, key, digits=1):
    value = values.get(key)
    if value is None:
        return "-"
    try:
        return f"{float(value):.{digits}f}"
    except ValueError:
        return value


def write_tables(sessions, out):
    """Slack and skew tables, printed and written as TSV."""
    slack_rows = [("mode", "corner", "setup_ps", "setup_fails", "setup_tns_ps", "hold_ps", "hold_fails",
                   "hold_tns_ps", "boundary_setup_ps", "boundary_hold_ps", "endpoints", "seconds")]
    for session in sessions:
        values = session.values
        slack_rows.append((session.mode, session.corner, cell(values, "setup.worst", 2),
                           values.get("setup.violations", "-"), cell(values, "setup.tns", 2),
                           cell(values, "hold.worst", 2), values.get("hold.violations", "-"),
                           cell(values, "hold.tns", 2), cell(values, "setup.boundary", 2),
                           cell(values, "hold.boundary", 2), values.get("endpoints", "-"), f"{session.seconds:.0f}"))
    skew_rows = [("corner", "clock", "scan_flops", "earliest_ps", "latest_ps", "spread_ps", "derated_spread_ps")]
    for session in sessions:
        if session.mode != "shift":
            continue
        for clock in PHASES:
            values = session.values
            skew_rows.append((session.corner, clock, values.get(f"skew.{clock}.flops", "-"),
                              cell(values, f"skew.{clock}.earliest"), cell(values, f"skew.{clock}.latest"),
                              cell(values, f"skew.{clock}.spread"), cell(values, f"skew.{clock}.derated_spread")))

    partitions = ["top"] + sorted(set().union(*PHASES.values()) - {"top"})
    partition_rows = [("mode", "corner") + tuple(f"{check}_{part}_ps" for check in ("setup", "hold")
                                                  for part in partitions)]
    for session in sessions:
        partition_rows.append((session.mode, session.corner) + tuple(
            cell(session.values, f"{check}.worst.{part}", 2) for check in ("setup", "hold") for part in partitions))

    input_rows = [("mode", "corner") + tuple(f"{check}_{group}_ps" for check in ("setup", "hold")
                                              for group in INPUT_GROUPS)]
    for session in sessions:
        input_rows.append((session.mode, session.corner) + tuple(
            cell(session.values, f"{check}.from.{group}", 1) for check in ("setup", "hold") for group in INPUT_GROUPS))

    path_keys = ("slack", "launch_latency", "input_delay", "data", "capture_latency", "uncertainty", "pessimism",
                 "check")
    path_rows = [("mode", "check", "corner", "startpoint", "endpoint") + tuple(f"{key}_ps" for key in path_keys)
                 + ("check_term",)]
    path_lines = []
    for session in sessions:
        for check, path in session.paths.items():
            path_rows.append((session.mode, check, session.corner, path["start"], path["end_pin"])
                             + tuple(f"{path[key]:.1f}" for key in path_keys) + (path["check_name"],))
            path_lines += [f"{session.mode}, worst {check} at {CORNER_NAMES[session.corner]}:"]
            path_lines += [f"  {line}" for line in describe(path)]

    for name, rows in (("flat_slack.tsv", slack_rows), ("flat_skew.tsv", skew_rows),
                       ("flat_partitions.tsv", partition_rows), ("flat_inputs.tsv", input_rows),
                       ("flat_paths.tsv", path_rows)):
        (out / name).write_text("".join("\t".join(map(str, row)) + "\n" for row in rows))

    lines = ["", "Slack in ps (setup judged at slow, hold at slow and fast)", ""]
    lines += format_rows([row[:10] for row in slack_rows])
    lines += ["", f"Shift clock skew in ps, midway arrival without derates (limit {SKEW_LIMIT_PS:.0f} ps)", ""]
    lines += format_rows(skew_rows)
    lines += ["", "Worst slack in ps at the ends of each partition", ""]
    lines += format_rows(partition_rows)
    lines += ["", "Worst slack in ps of the paths from each group of inputs", ""]
    lines += format_rows(input_rows)
    reference_rows = [("mode", "corner", "clock", "reference")]
    for session in sessions:
        for key, value in sorted(session.values.items()):
            if key.startswith("reference."):
                reference_rows += [(session.mode, session.corner, key.split(".", 1)[1], pin) for pin in value.split()]
    lines += ["", "Registers that the port budgets count from (a clock not listed counts from its edge)", ""]
    lines += format_rows(reference_rows)
    if path_lines:
        lines += ["", "Worst setup path at SS and worst hold path at FF of each mode", ""]
        lines += path_lines
    return lines


def format_rows(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).rjust(width) for value, width in zip(row, widths)) for row in rows]


def check(build, constraints, out, tool, settings, modes, corners, jobs, top_references=True, inside=None):
    """Runs the sessions and judges them; returns the failures, empty when the check passes."""
    build = build.resolve()
    constraints = constraints.resolve()
    out.mkdir(parents=True, exist_ok=True)
    refused = []
    if not tool or not shlex.split(tool):
        refused.append("no layout tool command given (--layout-tool or PNR)")
    refused += [f"missing input {path}" for path in input_files(build, constraints, modes, corners)
                if not path.is_file()]
    refused += [f"missing session script {script}" for script in (CONSTRAINT_SCRIPT, SESSION_SCRIPT)
                if not (ROOT / script).is_file()]
    if refused:
        print("".join(f"flat: FAIL {failure}\n" for failure in refused), end="", flush=True)
        return refused

    print(f"flat: hashing the inputs into {out / 'inputs.tsv'}", flush=True)
    (out / "inputs.tsv").write_text("".join(f"{sha256(path)}\t{path}\n"
                                            for path in input_files(build, constraints, modes, corners)))

    inside = inside or {}
    sessions = [Session(mode, corner, constraints / f"{mode}.sdc", out / f"{mode}_{corner}", top_references,
                        inside.get(mode, "")) for mode in modes for corner in corners]
    print(f"flat: {len(sessions)} sessions, {jobs} at a time", flush=True)
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, session, tool, settings, build) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            session = future.result()
            state = "could not be judged" if session.faults else "done"
            print(f"flat: {session.name} {state} in {session.seconds:.0f} s", flush=True)
    elapsed = time.monotonic() - start

    for session in sessions:
        read_paths(session)

    failures = []
    for session in sessions:
        failures += [f"{session.name}: {fault}" for fault in session.faults]
        try:
            failures += judge_slack(session)
            if session.mode == "shift":
                failures += judge_skew(session)
        except (KeyError, ValueError) as error:
            failures.append(f"{session.name}: summary value {error} is missing or unreadable")

    lines = write_tables(sessions, out)
    notes = {}
    for session in sessions:
        for code, line in session.other_messages.items():
            notes.setdefault(code, (line, []))[1].append(session.name)
    if notes:
        lines += ["", "Messages outside the constraints", ""]
        lines += [f"{line} ({', '.join(names)})" for line, names in notes.values()]
    lines += ["", f"{len(sessions)} sessions in {elapsed:.0f} s"]
    lines += [f"flat: FAIL {failure}" for failure in failures]
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="", flush=True)
    return failures


def self_test(arguments, tool, settings):
    """Feeds the check inputs that must fail in six ways and expects each to be caught."""
    work = Path(arguments.out).resolve() / "self_test"
    if work.exists():
        shutil.rmtree(work)
    build = Path(arguments.build).resolve()
    constraints = Path(arguments.constraints).resolve()
    passed = failed = 0

    def expect(name, failures, pattern):
        nonlocal passed, failed
        caught = [failure for failure in failures if re.search(pattern, failure)]
        if caught:
            print(f"self-test: PASS {name} is caught: {caught[0]}", flush=True)
            passed += 1
        else:
            print(f"self-test: FAIL {name} is not caught ({len(failures)} other failures)", flush=True)
            failed += 1

    # Cut the core clock's period to 600 ps, where setup must fail
    short = work / "short_period" / "constraints"
    shutil.copytree(constraints, short)
    text, count = re.subn(r"(create_clock -name clk -period )1176\b", r"\g<1>600", (short / "func.sdc").read_text())
    if count != 1:
        print("self-test: FAIL the core clock's period is not found in func.sdc", flush=True)
        failed += 1
    else:
        (short / "func.sdc").write_text(text)
        failures = check(build, short, work / "short_period", tool, settings, ["func"], ["slow"], arguments.jobs)
        expect("a 600 ps core clock", failures, r"^func slow: setup worst -")

        # Cut the worst setup path of that session before its slack, which leaves it unreadable
        session = Session("func", "slow", short / "func.sdc", work / "short_period" / "func_slow")
        report = session.folder / "setup.rpt"
        if report.exists():
            text = report.read_text()
            report.write_text(text[:text.find("slack (")])
        read_session(session, [session.folder / "constraints.log", session.folder / "session.log"])
        read_paths(session)
        expect("a worst path report cut short", [f"{session.name}: {fault}" for fault in session.faults],
               r"^func slow: worst setup path unreadable")

    # Delay one leaf buffer of slice 1's tree by 300 ps, which spreads phase 1 past its limit
    leaf = ("\n# slow leaf buffer in slice 1\n"
            "set leaf [get_full_name [lindex [get_cells u_slice1/clkbuf_leaf_*] 0]]\n"
            "set_assigned_delay -cell -from [get_pins $leaf/A] -to [get_pins $leaf/Y] 300\n")
    failures = check(build, constraints, work / "late_leaf", tool, settings, ["shift"], ["slow"], arguments.jobs,
                     inside={"shift": leaf})
    expect("a late leaf in phase 1", failures, r"^shift slow: scan_clk1 skew")

    # Name a port that the unit does not have
    unknown = work / "unknown_port" / "constraints"
    shutil.copytree(constraints, unknown)
    with open(unknown / "func.sdc", "a") as handle:
        handle.write("\n# port that does not exist\nset_false_path -from [get_ports no_such_port]\n")
    failures = check(build, unknown, work / "unknown_port", tool, settings, ["func"], ["slow"], arguments.jobs)
    expect("a constraint that matches nothing", failures, r"^func slow: constraint message: .*no_such_port")

    # Read the constraints straight into the flat unit, which counts the port budgets from a slice register
    failures = check(build, constraints, work / "slice_reference", tool, settings, ["capture"], ["slow"],
                     arguments.jobs, top_references=False)
    expect("port budgets counted from a slice register", failures,
           r"^capture slow: port budgets on clk count from u_slice\d/")

    # Leave out the slice's parasitics
    partial = work / "no_slice_parasitics" / "build"
    for level in ("rtu", "rtu_slice"):
        (partial / level).mkdir(parents=True)
        for source in (build / level).glob("final*"):
            if not (level == "rtu_slice" and source.name == "final_slow.spef"):
                (partial / level / source.name).symlink_to(source)
    failures = check(partial, constraints, work / "no_slice_parasitics", tool, settings, ["func"], ["slow"],
                     arguments.jobs)
    expect("missing slice parasitics", failures, r"missing input .*rtu_slice/final_slow\.spef")

    print(f"{passed} passed, {failed} failed")
    print(f"FLAT TIMING SELF-TEST {'PASS' if failed == 0 else 'FAIL'}")
    return failed == 0


def names(text, allowed):
    chosen = [name.strip() for name in text.split(",") if name.strip()]
    wrong = [name for name in chosen if name not in allowed]
    if wrong or not chosen:
        raise argparse.ArgumentTypeError(f"choose from {', '.join(allowed)}")
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Times the top with the four routed slices in place, "
                                                 "in every mode and corner, measures the shift skew and gives the "
                                                 "worst paths.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--build", default="build", help="build folder that holds rtu/ and rtu_slice/")
    parser.add_argument("--constraints", default="constraints/rtu", help="folder of the top's mode constraints")
    parser.add_argument("--layout-tool", default=os.environ.get("PNR", ""),
                        help="command of the layout tool, to which the session script is appended (default $PNR)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "2"), help="threads of each session")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--vt-flavors", default=os.environ.get("VT_FLAVORS", "LVT RVT"))
    parser.add_argument("--modes", type=lambda text: names(text, MODES), default=list(MODES))
    parser.add_argument("--corners", type=lambda text: names(text, CORNERS), default=list(CORNERS))
    parser.add_argument("--self-test", action="store_true", help="feed bad inputs and expect the check to fail")
    arguments = parser.parse_args()

    settings = {"THREADS": str(arguments.threads), "FLOW_HOME": arguments.flow_home,
                "VT_FLAVORS": arguments.vt_flavors}
    try:
        if arguments.self_test:
            return 0 if self_test(arguments, arguments.layout_tool, settings) else 1
        out = Path(arguments.out).resolve()
        failures = check(Path(arguments.build), Path(arguments.constraints), out, arguments.layout_tool, settings,
                         arguments.modes, arguments.corners, arguments.jobs)
    except (OSError, ValueError, KeyError) as error:
        print(f"flat: FAIL {error}")
        print("FLAT TIMING FAIL")
        return 1
    if failures:
        print("FLAT TIMING FAIL")
        return 1
    if set(arguments.modes) != set(MODES) or set(arguments.corners) != set(CORNERS):
        print(f"flat: only {', '.join(arguments.modes)} at {', '.join(arguments.corners)}")
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
