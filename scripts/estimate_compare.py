#!/usr/bin/env python3
"""Compare clock arrivals and end slacks that flow/estimate_check.tcl wrote for several wire models."""

import argparse
import statistics
import sys
from pathlib import Path


def read_arrivals(prefix):
    arrivals = {}
    for line in Path(f"{prefix}.arrivals.tsv").read_text().splitlines():
        clock, pin, slow, fast = line.split("\t")
        if clock == "clk" and "-" not in (slow, fast):
            arrivals[pin] = (float(slow), float(fast))
    if not arrivals:
        sys.exit(f"estimate compare: FAIL {prefix}.arrivals.tsv holds no clock arrival")
    return arrivals


def read_ends(prefix):
    ends = {}
    for number, line in enumerate(Path(f"{prefix}.ends.tsv").read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"estimate compare: FAIL {prefix}.ends.tsv line {number} is not pin, hold, setup, start")
        pin, hold, setup, start = fields
        if hold not in ("INF", "-INF"):
            ends[pin] = (float(hold), start)
    return ends


def start_class(start):
    if start.startswith("u_slice"):
        return "slice output"
    if "/" not in start and start != "-":
        return "port"
    return "SRAM" if "u_macro" in start else "register"


def end_class(pin):
    if pin.startswith("u_slice"):
        return "slice input"
    if "u_macro" in pin:
        return "SRAM input"
    return "shift SI" if pin.endswith("/SI") else "functional D"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="output prefix of the extracted wires")
    parser.add_argument("--margin", type=float, default=15.0, help="hold margin to count ends under, in ps")
    parser.add_argument("prefixes", nargs="+", help="output prefixes of the estimates to compare")
    arguments = parser.parse_args()

    reference = read_arrivals(arguments.reference)
    print("Register clock arrival of clk, estimate less extraction, in ps: mean, one sigma, largest")
    for prefix in arguments.prefixes:
        arrivals = read_arrivals(prefix)
        for corner, index in (("SS", 0), ("FF", 1)):
            gaps = [arrivals[pin][index] - reference[pin][index] for pin in arrivals if pin in reference]
            print(f"  {Path(prefix).name:32} {corner}  {statistics.mean(gaps):+6.1f}  "
                  f"{statistics.pstdev(gaps):5.1f}  {max(gaps):+6.1f}  ({len(gaps)} registers)")

    print(f"\nHold slack by class of path, in ps: median, least, ends under {arguments.margin:g} ps")
    tables = [(Path(prefix).name, read_ends(prefix)) for prefix in arguments.prefixes + [arguments.reference]]
    final = tables[-1][1]
    classes = {}
    for pin, (_, start) in final.items():
        classes.setdefault((start_class(start), end_class(pin)), []).append(pin)
    for (start, end), pins in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"  {start} to {end} ({len(pins)} ends)")
        for name, ends in tables:
            slacks = [ends[pin][0] for pin in pins if pin in ends]
            if slacks:
                under = sum(1 for slack in slacks if slack < arguments.margin)
                print(f"    {name:32} {statistics.median(slacks):7.1f} {min(slacks):7.1f} {under:6d}")


if __name__ == "__main__":
    main()
