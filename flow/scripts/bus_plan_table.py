#!/usr/bin/env python3
"""Rewrite the table by strip of the bus plan document from the lines that
make bus-plan-check printed for one routed top."""

import re
import sys

ROW = re.compile(
    r"bus (\S+)\s+u_strip(\d): \d+ pins, (\S+), stations (.*?), repeaters (\d+) \((\d+) a bit\), "
    r"feedthroughs (\d+), setup (.*?), hold (.*?): (ok|FAIL)")
RULE = re.compile(r"^=+( +=+)+\s*$")
HEADER = ["bus", "strip", "layers", "stations", "repeaters", "per bit", "feedthroughs", "setup", "hold"]
WIDTHS = [11, 5, 6, 28, 9, 7, 12, 14, 14]


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, WIDTHS)).rstrip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bus_plan_table.py CHECK_OUTPUT BUS_PLAN_DOC")
    check_output, document = sys.argv[1:]

    rows = []
    for text in open(check_output):
        match = ROW.match(text.strip())
        if match:
            bus, strip, layers, stations, repeaters, per_bit, through, setup, hold, _ = match.groups()
            rows.append([bus.replace("_", " "), strip, layers, stations, repeaters, per_bit, through, setup, hold])
        elif text.startswith("bus ") and not text.startswith("bus plan"):
            sys.exit(f"unparsed line of the check: {text.strip()}")
    if len(rows) != 32:
        sys.exit(f"{len(rows)} rows in {check_output}, expected 32 (8 buses on 4 strips)")

    lines = open(document).read().split("\n")
    start = None
    for index in range(len(lines) - 1):
        if RULE.match(lines[index]) and lines[index + 1].split()[:3] == HEADER[:3]:
            start = index
            break
    if start is None:
        sys.exit(f"no table by strip in {document}")
    end = start + 3
    while end < len(lines) and not RULE.match(lines[end]):
        end += 1
    if end == len(lines):
        sys.exit(f"the table by strip in {document} has no closing rule")

    rule = "  ".join("=" * width for width in WIDTHS)
    table = [rule, line(HEADER), rule] + [line(row) for row in rows] + [rule]
    lines[start:end + 1] = table
    open(document, "w").write("\n".join(lines))
    print(f"wrote {len(rows)} rows into {document}")


if __name__ == "__main__":
    main()
