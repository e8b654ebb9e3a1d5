#!/usr/bin/env python3
"""Floorplan region of every instance of a placed DEF, as the dynamic supply drop reports it."""

import argparse
import re
import sys

import numpy as np

REGIONS = ("ring column", "lane group 0", "lane group 1", "lane group 2", "lane group 3", "store banks",
           "east logic", "tracker and control")

# Units by instance name, first match wins
# The store's macro wrappers (macros, DOUT and BIST registers) stand in the two store blocks, but its
# read-modify-write, drain and buffer registers sit between the blocks at mid-height, so they count as east
# logic. The sum collector counts there too: its registers lie at mid-height from the lane array's east side
# into the east logic, and none of them in the store corners.
UNITS = [
    (r"g_group\[(\d)\]\.", None),
    (r"u_ring_buffer\.", "ring column"),
    (r"u_ingress\.", "ring column"),
    (r"u_crossbar\.", "ring column"),
    (r"u_vis_store\.g_macro\[\d+\]\.", "store banks"),
    (r"u_vis_store\.", "east logic"),
    (r"u_sum_collector\.", "east logic"),
    (r"u_correction\.", "east logic"),
    (r"u_fringe_tracker\.", "tracker and control"),
    (r"u_batch_sequencer\.", "tracker and control"),
    (r"u_csr\.", "tracker and control"),
    (r"u_mbist\.", "tracker and control"),
    (r"u_\w+\.", "tracker and control"),
]
PATTERNS = [(re.compile(pattern), region) for pattern, region in UNITS]

# Cells without a unit name take the most common region of this many nearest named cells, so that one stray
# register does not claim the logic around it.
NEIGHBOURS = 7
BIN_UM = 25.0

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class RegionError(Exception):
    pass


def plain(name):
    """Instance name as the timer and the network's comments print it, without DEF escapes."""
    return name.replace("\\", "")


def read_components(def_path):
    """(name, cell, x, y, orientation) of every placed instance, in DEF units, and the DEF's units per um."""
    components = []
    units = None
    expected = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        pending = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if match is None:
                raise RegionError(f"{def_path}: unplaced or unreadable component '{' '.join(pending.split())}'")
            name, cell, x, y, orientation = match.groups()
            components.append((plain(name), cell, int(x), int(y), orientation))
            pending = ""
    if units is None or expected is None:
        raise RegionError(f"{def_path} has no UNITS or COMPONENTS section")
    if len(components) != expected:
        raise RegionError(f"{def_path} declares {expected} components and lists {len(components)}")
    return components, units


def unit_region(name):
    for pattern, region in PATTERNS:
        match = pattern.match(name)
        if match:
            return region or f"lane group {match.group(1)}"
    return None


def nearest_regions(named_xy, named_region, other_xy, size):
    """Most common region among the nearest named cells of each other cell, searched bin by bin."""
    def bins(xy):
        return np.floor(xy / size).astype(np.int64)

    named_bins = bins(named_xy)
    other_bins = bins(other_xy)
    width = int(max(named_bins[:, 0].max(), other_bins[:, 0].max())) + 2
    named_key = named_bins[:, 1] * width + named_bins[:, 0]
    order = np.argsort(named_key, kind="stable")
    sorted_key = named_key[order]
    other_key = other_bins[:, 1] * width + other_bins[:, 0]
    result = np.empty(len(other_xy), dtype=np.int64)
    for key in np.unique(other_key):
        members = np.flatnonzero(other_key == key)
        column, row = key % width, key // width
        reach = 2
        while True:
            keys = [(row + dy) * width + column + dx for dy in range(-reach, reach + 1)
                    for dx in range(-reach, reach + 1) if column + dx >= 0 and row + dy >= 0]
            keys = np.array(keys)
            lows = np.searchsorted(sorted_key, keys, side="left")
            highs = np.searchsorted(sorted_key, keys, side="right")
            candidates = order[np.concatenate([np.arange(low, high) for low, high in zip(lows, highs)])]
            # A neighbour found beyond the searched square's inner radius may not be among the nearest.
            if len(candidates) >= NEIGHBOURS:
                distance = np.hypot(other_xy[members, None, 0] - named_xy[None, candidates, 0],
                                    other_xy[members, None, 1] - named_xy[None, candidates, 1])
                nearest = np.argsort(distance, axis=1)[:, :NEIGHBOURS]
                if np.take_along_axis(distance, nearest, axis=1).max() <= (reach - 0.5) * size \
                        or len(candidates) == len(named_xy):
                    break
            reach *= 2
        votes = np.zeros((len(members), len(REGIONS)))
        for rank in range(NEIGHBOURS):
            # Ties go to the nearer cell.
            votes[np.arange(len(members)), named_region[candidates[nearest[:, rank]]]] += 1 + 1e-3 * (NEIGHBOURS - rank)
        result[members] = votes.argmax(axis=1)
    return result


def regions(def_path, components=None):
    """Instance name (without DEF escapes) to region, for every component of the DEF."""
    if components is None:
        components, units = read_components(def_path)
    else:
        units = 1
    names = [component[0] for component in components]
    xy = np.array([(component[2], component[3]) for component in components], dtype=float)
    found = [unit_region(name) for name in names]
    index = {region: number for number, region in enumerate(REGIONS)}

    # Macros are named but too large to stand for the cells around them.
    macro = np.array([component[1].startswith("RM_IHPSG13_") for component in components])
    named = np.array([region is not None for region in found]) & ~macro
    other = np.array([region is None for region in found])
    if not named.any():
        raise RegionError(f"{def_path} has no instance with a unit name")
    result = {name: region for name, region in zip(names, found) if region is not None}
    if other.any():
        named_region = np.array([index[region] for region, keep in zip(found, named) if keep])
        size = BIN_UM * (1000 if units == 1 else units)
        chosen = nearest_regions(xy[named], named_region, xy[other], size)
        for number, region in zip(np.flatnonzero(other), chosen):
            result[names[number]] = REGIONS[region]
    if len(result) != len(components):
        raise RegionError(f"{def_path} repeats an instance name")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="TSV of instance, cell, x and y in um, region")
    arguments = parser.parse_args()
    try:
        components, units = read_components(arguments.def_file)
        region_of = regions(arguments.def_file, components)
    except (OSError, RegionError) as error:
        print(f"error: {error}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("instance\tcell\tx_um\ty_um\tregion\n")
        for name, cell, x, y, orientation in components:
            handle.write(f"{name}\t{cell}\t{x / units:.3f}\t{y / units:.3f}\t{region_of[name]}\n")

    # Summary by region
    print(f"{'region':<20} {'cells':>7} {'named':>6} {'fill':>7} {'x 10-90% um':>14} {'y 10-90% um':>14}")
    for region in REGIONS:
        members = [(x / units, y / units, cell, unit_region(name) is not None)
                   for name, cell, x, y, orientation in components if region_of[name] == region]
        if not members:
            print(f"{region:<20} {0:>7}")
            continue
        xs = np.array([member[0] for member in members])
        ys = np.array([member[1] for member in members])
        fill = sum(member[2].startswith(("sg13g2_fill", "sg13g2_decap")) for member in members)
        print(f"{region:<20} {len(members):>7} {sum(member[3] for member in members):>6} {fill:>7} "
              f"{np.percentile(xs, 10):>6.0f} {np.percentile(xs, 90):>6.0f} "
              f"{np.percentile(ys, 10):>6.0f} {np.percentile(ys, 90):>6.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
