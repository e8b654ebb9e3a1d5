#!/usr/bin/env python3
"""Capacitance of the layout tool's extractor against sign-off's, by the size of the net.

Reads two SPEFs of one routed layout: the one that sign-off's extractor wrote (typical corner, capacitance as
extracted) and the one that the layout tool's extract_parasitics wrote. For each net found in both, the ratio
of the layout tool's total capacitance to sign-off's is binned by the layout tool's total (the figure that the
flow has), in bins of a factor of two from 0.5 fF, and the median of each bin is printed as a Tcl list {fF ratio ...} at the bin's geometric
middle, which the flow's extraction reads (layout_capacitance_ratio in flow/extract.tcl).
"""

import argparse
import math
import statistics
import sys


def read_spef(path):
    """Total capacitance of each net in pF (C_UNIT applied), by net name."""
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if scale is None:
                    sys.exit(f"error: {path}: unknown capacitance unit in {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                totals[names.get(key, key)] = float(total)
            elif in_map and line.startswith("*"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
    if unit is None or not totals:
        sys.exit(f"error: {path}: no *C_UNIT line or no nets")
    return {name: value * unit for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's SPEF (typical corner)")
    parser.add_argument("layout", help="the layout tool's SPEF of the same layout, unscaled")
    parser.add_argument("--lowest-ff", type=float, default=0.5)
    parser.add_argument("--bins", type=int, default=10)
    parser.add_argument("--least-nets", type=int, default=200, help="a bin with fewer nets joins the one below")
    arguments = parser.parse_args()

    signoff = read_spef(arguments.signoff)
    layout = read_spef(arguments.layout)
    common = [name for name in signoff if name in layout and signoff[name] > 0 and layout[name] > 0]
    if len(common) < 0.9 * len(signoff):
        sys.exit(f"error: only {len(common)} of {len(signoff)} sign-off nets are in the layout tool's SPEF")
    bins = [[] for _ in range(arguments.bins)]
    for name in common:
        femto = layout[name] * 1000
        index = 0 if femto < arguments.lowest_ff else int(math.log2(femto / arguments.lowest_ff)) + 1
        bins[min(index, arguments.bins - 1)].append((femto, layout[name] / signoff[name]))
    merged = []
    for entries in bins:
        if merged and len(merged[-1]) < arguments.least_nets:
            merged[-1].extend(entries)
        elif entries:
            merged.append(list(entries))
    if merged and len(merged[-1]) < arguments.least_nets and len(merged) > 1:
        merged[-2].extend(merged.pop())
    table = []
    print(f"# nets in both: {len(common)}")
    print(f"# {'fF':>8} {'nets':>7} {'median':>7} {'p10':>7} {'p90':>7}")
    for entries in merged:
        sizes = sorted(size for size, _ in entries)
        ratios = sorted(ratio for _, ratio in entries)
        middle = math.sqrt(sizes[0] * sizes[-1]) if sizes[0] > 0 else statistics.median(sizes)
        table.append((middle, statistics.median(ratios)))
        print(f"# {middle:8.2f} {len(entries):7d} {table[-1][1]:7.4f} {ratios[len(ratios) // 10]:7.4f} "
              f"{ratios[9 * len(ratios) // 10]:7.4f}")
    print("{" + " ".join(f"{size:.3g} {ratio:.4f}" for size, ratio in table) + "}")


if __name__ == "__main__":
    main()
