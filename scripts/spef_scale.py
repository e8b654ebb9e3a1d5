#!/usr/bin/env python3
"""Bring the layout tool's extracted capacitance to sign-off's extractor, net by net, and write one SPEF a corner.

The layout tool's extractor gives small nets more capacitance than sign-off's extractor does, and large nets
about the same (table from scripts/extractor_ratio.py). Each net's ground and coupling capacitances, and its
total, are divided by the ratio read from the table at the net's total capacitance (linear in the logarithm of
the capacitance between the table's points, held at its ends). Each corner's file then gets sign-off's
capacitance scale for that corner in its *C_UNIT line.
"""

import argparse
import bisect
import math
import sys


def ratio_at(points, femto):
    sizes = [math.log(size) for size, _ in points]
    if femto <= points[0][0]:
        return points[0][1]
    if femto >= points[-1][0]:
        return points[-1][1]
    where = math.log(femto)
    index = bisect.bisect_right(sizes, where)
    low, high = points[index - 1], points[index]
    share = (where - sizes[index - 1]) / (sizes[index] - sizes[index - 1])
    return low[1] + share * (high[1] - low[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="the layout tool's SPEF, capacitance in 1 PF units")
    parser.add_argument("--table", required=True, help="fF ratio pairs, as one string")
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "SCALE", "PATH"), required=True)
    arguments = parser.parse_args()

    numbers = [float(word) for word in arguments.table.replace("{", " ").replace("}", " ").split()]
    if len(numbers) < 4 or len(numbers) % 2:
        sys.exit("error: the table needs pairs of capacitance and ratio")
    points = list(zip(numbers[0::2], numbers[1::2]))
    if any(b[0] <= a[0] for a, b in zip(points, points[1:])):
        sys.exit("error: the table's capacitances must rise")

    lines = []
    unit_lines = 0
    section = None
    scale = 1.0
    nets = 0
    with open(arguments.spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                if line.split()[1:3] != ["1", "PF"]:
                    sys.exit(f"error: {arguments.spef}: expected '*C_UNIT 1 PF', read {line.strip()}")
                unit_lines += 1
                lines.append(None)
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"error: unparsed line: {line.strip()}")
                total = float(words[2])
                scale = 1.0 / ratio_at(points, total * 1000)
                line = f"*D_NET {words[1]} {total * scale:.6g}\n"
                section = None
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit(f"error: unparsed capacitance line: {line.strip()}")
                words[-1] = f"{float(words[-1]) * scale:.6g}"
                line = " ".join(words) + "\n"
            lines.append(line)
    if unit_lines != 1 or nets == 0:
        sys.exit(f"error: {arguments.spef}: {unit_lines} *C_UNIT lines and {nets} nets")
    for name, corner_scale, path in arguments.corner:
        with open(path, "w") as output:
            for line in lines:
                output.write(f"*C_UNIT {float(corner_scale):.6g} PF\n" if line is None else line)
    print(f"spef_scale: {nets} nets scaled by the extractor table, {len(arguments.corner)} corners written")


if __name__ == "__main__":
    main()
