#!/usr/bin/env python3
"""Decap cells for the free sites of a routed and filled layout.

The free sites are the ones that plain fill cells hold in the DEF. Each run of them is packed with the
decap cells that give the most gate area, except where a Metal1 shape of a signal net (the router's via
landings at cell pins) lies within the clearance of the cell, because the decap cells' own Metal1 would
then break the spacing rule. The output is a Tcl list of placements for the fill stage.
"""

import argparse
import re
import sys
from collections import defaultdict

# Decap cells in sites and their gate area (um2), from the kit's cell netlist: W x L of both devices
DECAP_CELLS = {
    "sg13g2_decap_8": (7, 0.84 * 1.0 + 2.0 * 1.0),
    "sg13g2_decap_4": (4, 0.42 * 1.0 + 1.0 * 1.0),
}


def read_def(path, fill_masters):
    """Rows, fill cell spans and the Metal1 via landings of signal nets."""
    rows = {}
    spans = defaultdict(list)
    vias = []
    units = None
    section = None
    component = ""
    net_line = re.compile(r"(?:NEW|ROUTED)\s+Metal1\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(Via1_\w+)")
    metal1_other = re.compile(r"(?:NEW|ROUTED)\s+Metal1\s")
    unread = 0
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows[(int(words[3]), int(words[4]))] = (words[5], int(words[7]), int(words[11]))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                component += line
                if not line.rstrip().endswith(";"):
                    continue
                words = component.split()
                component = ""
                if len(words) > 2 and words[2] in fill_masters:
                    place = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    spans[int(words[place + 3])].append((int(words[place + 2]), words[2]))
            elif section == "nets":
                match = net_line.search(line)
                if match:
                    vias.append((int(match.group(1)), int(match.group(2)), match.group(3)))
                elif metal1_other.search(line):
                    unread += 1
    if units is None or not rows:
        sys.exit(f"decap_sites: no UNITS or ROW statements in {path}")
    if unread:
        sys.exit(f"decap_sites: {unread} Metal1 shapes of signal nets that are not Via1 landings in {path}")
    return units, rows, spans, vias


def read_lef_sizes(path, masters):
    """Width in um of each named macro of a cell LEF."""
    sizes = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif words[:1] == ["SIZE"] and current in masters:
                sizes[current] = float(words[1])
    missing = set(masters) - set(sizes)
    if missing:
        sys.exit(f"decap_sites: no SIZE for {' '.join(sorted(missing))} in {path}")
    return sizes


def read_via_metal1(path):
    """Metal1 rectangle of each Via1 definition of the technology LEF, in um."""
    shapes = {}
    current = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Via"] or words[:1] == ["VIA"]:
                current = words[1]
                layer = None
            elif words[:1] == ["LAYER"] and current:
                layer = words[1]
            elif words[:1] == ["RECT"] and current and layer == "Metal1":
                shapes[current] = tuple(float(value) for value in words[1:5])
            elif words[:1] == ["END"] and current and words[1:2] == [current]:
                current = None
    return shapes


def best_packing(length):
    """Decap cells for a run of free sites: the most gate area, then the fewest cells."""
    best = [(0.0, 0, [])]
    for sites in range(1, length + 1):
        choice = best[sites - 1]
        for master, (width, area) in DECAP_CELLS.items():
            if width <= sites:
                before = best[sites - width]
                candidate = (before[0] + area, before[1] - 1, before[2] + [master])
                if (round(candidate[0], 6), candidate[1]) > (round(choice[0], 6), choice[1]):
                    choice = candidate
        best.append(choice)
    return best[length][2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="plain fill masters")
    parser.add_argument("--clearance-um", type=float, required=True,
                        help="distance kept between a decap cell and any Metal1 shape of a signal net")
    parser.add_argument("--site-um", type=float, default=0.48)
    parser.add_argument("--row-um", type=float, default=3.78)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, rows, spans, vias = read_def(arguments.def_path, set(arguments.fill))
    widths = read_lef_sizes(arguments.cell_lef, list(arguments.fill) + list(DECAP_CELLS))
    via_metal1 = read_via_metal1(arguments.tech_lef)
    site = round(arguments.site_um * units)
    height = round(arguments.row_um * units)
    clearance = round(arguments.clearance_um * units)

    # Keep-out along each row from the via landings
    row_of_y = {y: orient for (x, y), (orient, count, step) in rows.items()}
    first_row = min(row_of_y)
    keepout = defaultdict(list)
    for x, y, name in vias:
        if name not in via_metal1:
            sys.exit(f"decap_sites: via {name} has no Metal1 shape in {arguments.tech_lef}")
        left, bottom, right, top = (round(value * units) for value in via_metal1[name])
        low = y + bottom - clearance
        high = y + top + clearance
        for index in range((low - first_row) // height, (high - 1 - first_row) // height + 1):
            base = first_row + index * height
            if base in row_of_y:
                keepout[base].append((x + left - clearance, x + right + clearance))

    # Runs of free sites
    placements = []
    free_sites = 0
    blocked_sites = 0
    for y, cells in sorted(spans.items()):
        if y not in row_of_y:
            sys.exit(f"decap_sites: fill at y {y} lies in no row")
        runs = []
        for x, master in sorted(cells):
            width = round(widths[master] * units)
            if runs and runs[-1][1] == x:
                runs[-1][1] = x + width
            else:
                runs.append([x, x + width])
        blocks = sorted(keepout.get(y, []))
        for start, end in runs:
            free_sites += (end - start) // site
            # Split the run at every site that the keep-out touches
            pieces = [[start, end]]
            for low, high in blocks:
                if high <= start or low >= end:
                    continue
                split = []
                for piece_start, piece_end in pieces:
                    cut_low = max(piece_start, start + (low - start) // site * site)
                    cut_high = min(piece_end, start + -(-(high - start) // site) * site)
                    if cut_high <= piece_start or cut_low >= piece_end:
                        split.append([piece_start, piece_end])
                        continue
                    if cut_low > piece_start:
                        split.append([piece_start, cut_low])
                    if cut_high < piece_end:
                        split.append([cut_high, piece_end])
                pieces = split
            used = sum(piece_end - piece_start for piece_start, piece_end in pieces)
            blocked_sites += (end - start - used) // site
            for piece_start, piece_end in pieces:
                x = piece_start
                for master in best_packing((piece_end - piece_start) // site):
                    placements.append((master, x, y, row_of_y[y]))
                    x += DECAP_CELLS[master][0] * site

    with open(arguments.out, "w") as handle:
        handle.write(f"# Decap placements written by scripts/decap_sites.py from {arguments.def_path}\n")
        for index, (master, x, y, orient) in enumerate(placements):
            handle.write(f"place_decap DECAP_{index} {master} {x} {y} {orient}\n")

    counts = defaultdict(int)
    for master, x, y, orient in placements:
        counts[master] += 1
    decap_sites = sum(DECAP_CELLS[master][0] * count for master, count in counts.items())
    gate = sum(DECAP_CELLS[master][1] * count for master, count in counts.items())
    print(f"decap_sites: {free_sites} free sites, {blocked_sites} within {arguments.clearance_um} um of a "
          f"signal net's Metal1, {decap_sites} in decap cells, {free_sites - decap_sites} left to plain fill")
    for master in DECAP_CELLS:
        print(f"decap_sites: {master} {counts[master]}")
    print(f"decap_sites: gate area {gate / 1e6:.4f} mm2, {len(vias)} via landings read")


if __name__ == "__main__":
    main()
