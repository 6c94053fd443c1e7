#!/usr/bin/env python3
"""Design descriptions against the RTL tree"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/common/rtu_pkg.sv"


def main():
    top = json.loads((ROOT / "designs/rtu.json").read_text())
    block = json.loads((ROOT / "designs/rtu_slice.json").read_text())
    tree = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv"))
    slice_tree = [name for name in tree if name.startswith("rtl/slice/")]
    results = []

    def item(name, good, text):
        print(f"design files: {'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        results.append(good)

    # every source of the tree in the top, package first
    missing = sorted(set(tree) - set(top["files"]))
    extra = sorted(set(top["files"]) - set(tree))
    item("top_sources", not missing and not extra,
         f"{len(missing)} RTL files missing from designs/rtu.json, {len(extra)} listed but absent"
         + (f": {', '.join((missing + extra)[:3])}" if missing or extra else ""))
    for name, design in (("top", top), ("slice", block)):
        item(f"{name}_package", design["files"][:1] == [PACKAGE], f"{design['files'][0]} comes first")
        doubled = sorted({path for path in design["files"] if design["files"].count(path) > 1})
        item(f"{name}_once", not doubled, f"{len(doubled)} files listed twice" + (f": {', '.join(doubled)}" if doubled else ""))

    # the slice's own sources, and the rest of the RTL ahead of its testbench
    missing = sorted(set(slice_tree) - set(block["files"]))
    item("slice_sources", not missing, f"{len(missing)} slice files missing from designs/rtu_slice.json"
         + (f": {', '.join(missing[:3])}" if missing else ""))
    outside = [path for path in block["files"] if path not in top["files"]]
    item("slice_in_top", not outside, f"{len(outside)} slice files that the top does not list")
    bench_rtl = [path for path in block["bench"]["files"] if path.startswith("rtl/")]
    rest = sorted(set(top["files"]) - set(block["files"]))
    item("slice_bench_rtl", sorted(bench_rtl) == rest,
         f"the slice's testbench reads {len(bench_rtl)} further RTL files, the top has {len(rest)} beyond the slice's")
    tb_top = [path for path in top["bench"]["files"] if not path.startswith("rtl/")]
    tb_block = [path for path in block["bench"]["files"] if not path.startswith("rtl/")]
    item("benches", tb_top == tb_block and top["bench"]["plusargs"] == block["bench"]["plusargs"],
         "both levels run the same testbench files and runs")
    absent = [path for design in (top, block) for path in design["bench"]["files"] if not (ROOT / path).is_file()]
    item("bench_files", not absent, f"{len(absent)} testbench files absent" + (f": {', '.join(absent[:3])}" if absent else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
