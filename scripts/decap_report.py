#!/usr/bin/env python3
"""Decap cells of a filled layout by region: count, area and capacitance between the rails."""

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_regions import REGIONS, RegionError, read_components, regions  # noqa: E402

DECAPS = ("sg13g2_decap_8", "sg13g2_decap_4")
CORNERS = ("typical", "fast", "slow")


def read_sizes(path, masters):
    """Area in um2 of each named macro of a cell LEF."""
    sizes = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif words[:1] == ["SIZE"] and current in masters:
                sizes[current] = float(words[1]) * float(words[3])
    missing = set(masters) - set(sizes)
    if missing:
        sys.exit(f"decap_report: no SIZE for {' '.join(sorted(missing))} in {path}")
    return sizes


def read_capacitance(path):
    """Mean capacitance in fF of each decap cell at each corner."""
    found = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["cell"] in DECAPS and row["state"] == "mean":
                found[(row["cell"], row["corner"])] = float(row["capacitance_ff"])
    missing = [f"{cell} {corner}" for cell in DECAPS for corner in CORNERS if (cell, corner) not in found]
    if missing:
        sys.exit(f"decap_report: no mean capacitance for {', '.join(missing)} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--capacitance", required=True, help="CSV of make cell-capacitance")
    parser.add_argument("--out", required=True, help="CSV by region")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.cell_lef, DECAPS)
    capacitance = read_capacitance(arguments.capacitance)
    try:
        components, units = read_components(arguments.def_path)
        region_of = regions(arguments.def_path, components)
    except (OSError, RegionError) as error:
        sys.exit(f"decap_report: {error}")

    counts = defaultdict(int)
    for name, cell, x, y, orientation in components:
        if cell in DECAPS:
            counts[(region_of[name], cell)] += 1
    if not counts:
        sys.exit(f"decap_report: no decap cell in {arguments.def_path}")

    rows = []
    for region in list(REGIONS) + ["block"]:
        members = list(REGIONS) if region == "block" else [region]
        number = {cell: sum(counts[(member, cell)] for member in members) for cell in DECAPS}
        area = sum(number[cell] * sizes[cell] for cell in DECAPS) / 1e6
        farads = {corner: sum(number[cell] * capacitance[(cell, corner)] for cell in DECAPS) / 1e6
                  for corner in CORNERS}
        rows.append([region, number[DECAPS[0]], number[DECAPS[1]], f"{area:.4f}"]
                    + [f"{farads[corner]:.3f}" for corner in CORNERS])

    header = ["region", DECAPS[0], DECAPS[1], "area_mm2"] + [f"{corner}_nf" for corner in CORNERS]
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"{'Region':<20} {'decap_8':>8} {'decap_4':>8} {'mm2':>7} {'nF typ':>7} {'nF fast':>7} {'nF slow':>7}")
    for row in rows:
        print(f"{row[0]:<20} {row[1]:>8} {row[2]:>8} {row[3]:>7} {row[4]:>7} {row[5]:>7} {row[6]:>7}")


if __name__ == "__main__":
    main()
