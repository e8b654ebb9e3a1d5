#!/usr/bin/env python3
"""Cell count, cell area and the outline it implies, from a synthesis cell report."""

import math
import os
import re
import sys

UTILIZATION = 0.62
ASPECT = 1.5
MARGIN_X = 20.16
MARGIN_Y = 22.68
OUTLINE_LIMIT_MM2 = 7.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48


def lef_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = float(match.group(1)) * float(match.group(2))
    return sizes


def main():
    report = sys.argv[1]
    lef = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sizes = lef_sizes(lef)

    counts = {}
    with open(report) as text:
        for line in text:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+)$", line)
            if match:
                counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))

    macros = {name: value for name, value in counts.items() if name.startswith("RM_IHPSG13")}
    cells = {name: value for name, value in counts.items() if name not in macros}
    cell_count = sum(count for count, _ in cells.values())
    cell_area = sum(area for _, area in cells.values())
    macro_area = sum(area for _, area in macros.values())
    buffers = sum(count for name, (count, _) in cells.items() if re.match(r"sg13g2_(buf|inv)_", name))
    ties = sum(count for name, (count, _) in cells.items() if re.match(r"sg13g2_tie", name))
    flops = sum(count for name, (count, _) in cells.items() if re.match(r"sg13g2_dfrbp", name))

    # scan twins are swapped in before the die is sized
    scan_extra = 0.0
    for name, (count, _) in cells.items():
        if re.match(r"sg13g2_dfrbpq?_\d+$", name):
            twin = name.replace("sg13g2_", "sg13g2_s", 1)
            scan_extra += count * (sizes[twin] - sizes[name])
    scan_area = cell_area + scan_extra

    # the layout removes synthesis's buffer trees before the die is sized
    buffer_area = sum(area for name, (_, area) in cells.items() if re.match(r"sg13g2_buf_", name))
    buffer_count = sum(count for name, (count, _) in cells.items() if re.match(r"sg13g2_buf_", name))
    placed_area = scan_area - buffer_area

    core = (placed_area + macro_area) / UTILIZATION
    b = 2 * ASPECT * MARGIN_Y + 2 * MARGIN_X
    height = (b + math.sqrt(b * b - 4 * ASPECT * (4 * MARGIN_X * MARGIN_Y - core))) / (2 * ASPECT)

    # whole rows up, whole sites across
    height = math.ceil(height / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    width = math.ceil(ASPECT * height / SITE_WIDTH - 1e-9) * SITE_WIDTH
    outline = width * height / 1e6
    start = (placed_area + macro_area) / ((width - 2 * MARGIN_X) * (height - 2 * MARGIN_Y))

    print(f"cells                {cell_count}")
    print(f"logic cells          {cell_count - buffers - ties}  (buffers and inverters {buffers}, ties {ties})")
    print(f"flip-flops           {flops}")
    print(f"macros               {sum(count for count, _ in macros.values())}")
    print(f"cell area            {cell_area:.0f} um2")
    print(f"cell area with scan  {scan_area:.0f} um2")
    print(f"buffer trees         {buffer_area:.0f} um2 ({buffer_count} buffers, removed before the die is sized)")
    print(f"sized cell area      {placed_area:.0f} um2")
    print(f"macro area           {macro_area:.0f} um2")
    print(f"outline at {100 * UTILIZATION:.0f}%       {width:.2f} x {height:.2f} um, {outline:.3f} mm2"
          f" ({'within' if outline <= OUTLINE_LIMIT_MM2 else 'over'} {OUTLINE_LIMIT_MM2} mm2), starting utilization {100 * start:.2f}%")


if __name__ == "__main__":
    main()
