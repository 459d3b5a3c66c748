#!/usr/bin/env python3
"""Latency table of the integration notes from flat timing's clock arrivals.

Each register's arrival is taken midway between its early and late arrival, less the edge of
its clock, and the table gives per clock and mode the register count and, at each corner, the
mean, the least and greatest arrival and their spread, in ps. The shift and capture modes give
one row when their arrivals agree. Any unreadable line or missing file ends the script with an
error.
"""
import argparse
import csv
import statistics
import sys

FIELDS = ["mode", "corner", "clock", "edge_ns", "group", "early_ns", "late_ns", "pin"]
MODE_NAMES = {"func": "functional", "shift": "shift", "capture": "capture"}

parser = argparse.ArgumentParser()
parser.add_argument("arrivals", nargs="+")
args = parser.parse_args()

# (clock, mode) -> corner -> list of arrivals in ps
table = {}
for path in args.arrivals:
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != FIELDS:
                sys.exit(f"clock-latency: FAIL, {path} has no arrivals header")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(FIELDS):
                    sys.exit(f"clock-latency: FAIL, {path} line {number} has {len(row)} fields")
                mode, corner, clock, edge, _, early, late, _ = row
                try:
                    value = ((float(early) + float(late)) / 2 - float(edge)) * 1000.0
                except ValueError:
                    sys.exit(f"clock-latency: FAIL, {path} line {number} is not numeric")
                table.setdefault((clock, mode), {}).setdefault(corner, []).append(value)
    except OSError as error:
        sys.exit(f"clock-latency: FAIL, {error}")

if not table:
    sys.exit("clock-latency: FAIL, no arrivals")


def summary(values):
    return statistics.mean(values), min(values), max(values)


rows = []
for (clock, mode), corners in sorted(table.items()):
    if mode == "capture" and (clock, "shift") in table:
        shift = table[(clock, "shift")]
        if all(summary(shift[c]) == summary(corners[c]) for c in corners if c in shift):
            continue
    counts = {len(values) for values in corners.values()}
    if len(counts) != 1:
        sys.exit(f"clock-latency: FAIL, {clock} in {mode} has different register counts by corner")
    name = MODE_NAMES.get(mode, mode)
    if mode == "shift" and (clock, "capture") in table:
        name = "shift, capture"
    cells = [clock, name, f"{counts.pop():,}"]
    for corner in ("slow", "fast"):
        if corner not in corners:
            sys.exit(f"clock-latency: FAIL, {clock} in {mode} has no {corner} arrivals")
        mean, low, high = summary(corners[corner])
        cells += [f"{mean:,.1f}", f"{low:,.1f}, {high:,.1f}", f"{high - low:,.1f}"]
    rows.append(cells)

print("clock\tmode\tregisters\tSS mean\tSS min, max\tSS spread\tFF mean\tFF min, max\tFF spread")
for cells in rows:
    print("\t".join(cells))
