#!/usr/bin/env python3
"""Hand-off views of both levels"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("rtu_slice", "rtu")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture", "mbist")
CASES = ("func", "shift")
RAILS = ("VDD", "VSS")

# Comment syntax of the formats that take a header without harm to their readers
COMMENTS = {".sdc": ("# ", ""), ".v": ("// ", ""), ".lef": ("# ", ""), ".lib": ("/* ", " */"), ".tsv": ("# ", "")}

# The SRAMs have a typical Liberty view only, which the slow and fast views take with a 10% derate.
ESTIMATE = "estimate: the SRAM arcs come from their typical-only views"


class HandoffError(Exception):
    pass


LOGGED = []


def log(message):
    LOGGED.append(message)
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state():
    """The commit of the checkout and whether its tracked files match it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the git state of {ROOT}: {error}")
    return commit, changes


def views(build, constraints):
    """(level, source, delivered name, note) of every view."""
    found = []
    for level in LEVELS:
        source = build / level
        found.append((level, source / "final.gds", f"{level}/{level}.gds", ""))
        found.append((level, source / f"{level}.lef", f"{level}/{level}.lef", ""))
        for corner in CORNERS:
            note = ESTIMATE if corner != "typical" else ""
            found.append((level, source / f"{level}_{corner}.lib", f"{level}/{level}_{corner}.lib", note))
        if level == "rtu_slice":
            for mode in MODES:
                for corner in CORNERS:
                    note = f"arcs live in {mode} mode alone" + (f"; {ESTIMATE}" if corner != "typical" else "")
                    name = f"{level}_{mode}_{corner}.lib"
                    found.append((level, source / name, f"{level}/{name}", note))
        found.append((level, source / "final.v", f"{level}/{level}.v", ""))
        found.append((level, source / "scan_chains.tsv", f"{level}/{level}_scan_chains.tsv",
                      "order and polarity of every scan chain"))
        for corner in CORNERS:
            found.append((level, source / f"final_{corner}.spef", f"{level}/{level}_{corner}.spef", ""))
        sdc_files = sorted(path for path in (constraints / level).glob("*.sdc") if path.name != "merged.sdc")
        names = {path.stem for path in sdc_files}
        missing = [mode for mode in MODES if mode not in names]
        if missing:
            raise HandoffError(f"{constraints / level} has no SDC for {', '.join(missing)}")
        for path in sdc_files:
            note = "" if path.stem in MODES else "sourced by the mode files"
            found.append((level, path, f"{level}/sdc/{path.name}", note))
    for level in LEVELS:
        for case in CASES:
            for rail in RAILS:
                name = f"ir_{level}_{case}_{rail}.png"
                found.append(("ir", build / "ir" / "maps" / name, f"ir/{name}", "1.25 times peak power"))
    found.append(("ir", build / "ir" / "ir_drop.txt", "ir/ir_drop.txt", "drops of both levels and their sums"))
    return found


def check_sources(build, found):
    """Refuse a missing view, or one older than the final stage of its level."""
    faults = [f"missing {source}" for _, source, _, _ in found if not source.is_file()]
    if faults:
        return faults
    stamps = {(level, stage): build / level / f"{stage}.stamp" for level in LEVELS for stage in ("6_place", "final")}
    for (level, stage), stamp in stamps.items():
        if not stamp.is_file():
            faults.append(f"missing {stamp}, so the age of the {level} views cannot be judged")
    if faults:
        return faults
    started = {key: stamp.stat().st_mtime for key, stamp in stamps.items()}
    if started["rtu", "final"] < started["rtu_slice", "final"]:
        faults.append("the top's final stage ran before the slice's, so the top holds an older slice")
    for level, source, _, _ in found:
        if source.suffix == ".sdc":
            continue
        age = source.stat().st_mtime
        # The placement stage writes the chains, and the tree stage reorders them by clock leaf.
        stage = "6_place" if source.name == "scan_chains.tsv" else "final"
        if level == "ir" and age < max(started["rtu_slice", "final"], started["rtu", "final"]):
            faults.append(f"{source} predates the final stage of a level, rerun make ir-drop")
        elif level != "ir" and age < started[level, stage]:
            faults.append(f"{source} predates the {stage} stage of {level}, rebuild it with make {source}")
    return faults


def deliver(source, target, header):
    """Copy a view, with a comment header where its format takes one."""
    target.parent.mkdir(parents=True, exist_ok=True)
    comment = COMMENTS.get(source.suffix)
    if not comment:
        shutil.copyfile(source, target)
        return False
    opening, closing = comment
    with open(target, "wb") as out:
        for line in header:
            out.write(f"{opening}{line}{closing}\n".encode())
        with open(source, "rb") as handle:
            shutil.copyfileobj(handle, out, 1 << 20)
    return True


def gather(build, constraints, out, run):
    if not run:
        raise HandoffError("no run name given (make handoff RUN=Rnn)")
    commit, changes = git_state()
    tree = "clean" if not changes else f"{len(changes)} tracked files changed"
    log(f"run {run}, commit {commit[:12]} ({tree})")
    if changes:
        for line in changes[:10]:
            log(f"  changed: {line.strip()}")

    found = views(build, constraints)
    faults = check_sources(build, found)
    if faults:
        for fault in faults:
            log(f"FAIL {fault}")
        raise HandoffError(f"{len(faults)} views missing or stale, nothing delivered")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for level, source, name, note in found:
        header = [f"Hand-off view of run {run}, commit {commit} ({tree})", f"from {source.resolve()}"]
        headed = deliver(source, out / name, header)
        notes = [note] if note else []
        if headed:
            notes.append("comment header added")
        rows.append([name, sha256(out / name), str((out / name).stat().st_size), str(source.resolve()),
                     "; ".join(notes)])
        log(f"{name} from {source.resolve()}")

    # Mark the parasitics that repeat the typical corner's
    for level in LEVELS:
        typical = f"{level}/{level}_typical.spef"
        digests = {row[0]: row[1] for row in rows
                   if row[0].startswith(f"{level}/{level}_") and row[0].endswith(".spef")}
        for row in rows:
            if row[0] in digests and row[0] != typical and digests[row[0]] == digests[typical]:
                row[4] = "; ".join(filter(None, [row[4], "same parasitics as typical (one RC rule set)"]))

    lines = [f"run\t{run}", f"commit\t{commit}", f"tree\t{tree}"]
    lines += [f"changed\t{line.strip()}" for line in changes]
    lines += [f"build\t{build.resolve()}", "", "file\tsha256\tbytes\tsource\tnote"]
    lines += ["\t".join(row) for row in rows]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    log(f"wrote {out / 'MANIFEST'} with {len(rows)} files")


def linked_build(build, constraints, folder):
    """Links to every view that the hand-off takes, and to each level's stage stamps, in a folder of their own."""
    if folder.exists():
        shutil.rmtree(folder)
    sources = [source for _, source, _, _ in views(build, constraints) if source.suffix != ".sdc"]
    sources += [build / level / f"{stage}.stamp" for level in LEVELS for stage in ("6_place", "final")]
    for source in sources:
        target = folder / "build" / source.relative_to(build)
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to(source.resolve())
    shutil.copytree(constraints, folder / "constraints")


def make_old(name):
    def damage(folder):
        target = folder / "build" / name
        stamp = (folder / "build" / name.split("/")[0] / "final.stamp").stat().st_mtime
        source = target.resolve()
        target.unlink()
        shutil.copyfile(source, target)
        os.utime(target, (stamp - 60, stamp - 60))
    return damage


def remove(name):
    def damage(folder):
        (folder / name).unlink()
    return damage


SELF_TESTS = [
    ("no run name", lambda folder: None, "", "no run name"),
    ("stale Liberty", make_old("rtu/rtu_fast.lib"), "SELFTEST", "rtu_fast.lib predates the final stage of rtu"),
    ("missing IR map", remove("build/ir/maps/ir_rtu_shift_VSS.png"), "SELFTEST", "ir_rtu_shift_VSS.png"),
    ("missing SDC", remove("constraints/rtu_slice/shift.sdc"), "SELFTEST", "has no SDC for shift"),
]


def self_test(build, constraints, out):
    """Each damaged build must be refused, for the reason that its damage gives, and nothing delivered."""
    missed = []
    for name, damage, run, expected in SELF_TESTS:
        folder = out / name.replace(" ", "_")
        log(f"self-test: {name}")
        linked_build(build, constraints, folder)
        damage(folder)
        try:
            gather(folder / "build", folder / "constraints", folder / "handoff", run)
            missed.append(f"{name}: delivered")
        except HandoffError as error:
            if expected not in str(error) and not any(expected in line for line in LOGGED):
                missed.append(f"{name}: refused for another reason ({error})")
        if (folder / "handoff").exists():
            missed.append(f"{name}: wrote {folder / 'handoff'}")
        log(f"self-test: {name} {'NOT caught' if missed and missed[-1].startswith(name) else 'caught'}")
        LOGGED.clear()
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder of a signed-off run")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", default="", help="name of the run, such as R12")
    parser.add_argument("--self-test", action="store_true", help="damaged copies of the build, each must be refused")
    arguments = parser.parse_args()
    if arguments.self_test:
        missed = self_test(arguments.build, arguments.constraints, arguments.out)
        for miss in missed:
            print(f"handoff: MISSED {miss}", flush=True)
        if missed:
            print(f"HANDOFF SELF-TEST FAIL: {len(missed)} of {len(SELF_TESTS)} damaged builds delivered or refused "
                  f"for another reason")
            sys.exit(1)
        print(f"HANDOFF SELF-TEST PASS: all {len(SELF_TESTS)} damaged builds refused")
        return
    try:
        gather(arguments.build, arguments.constraints, arguments.out, arguments.run)
    except HandoffError as error:
        print(f"HANDOFF FAIL: {error}", flush=True)
        sys.exit(1)
    print(f"HANDOFF PASS: run {arguments.run} in {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
