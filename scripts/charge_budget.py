#!/usr/bin/env python3
"""Charge budget by region: the charge drawn above each cycle's mean current against the capacitance between
the rails, for the chip's own decap and package."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_regions import REGIONS, RegionError, regions  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--results", required=True, help="folder of the solves and the events")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="CSV of the budget")
    arguments = parser.parse_args()

    try:
        region_of = regions(arguments.def_path)
    except (OSError, RegionError) as error:
        sys.exit(f"charge_budget: {error}")

    rows = []
    for case in arguments.cases:
        events_path = Path(arguments.results) / case / "events.npz"
        result_path = Path(arguments.results) / f"{case}_with_decap.json"
        for path in (events_path, result_path):
            if not path.is_file():
                sys.exit(f"charge_budget: no {path}")
        events = np.load(events_path, allow_pickle=False)
        with open(result_path) as handle:
            result = json.load(handle)
        scale = float(result["scale"])
        supply = float(events["supply_v"])
        bin_s = float(events["bin_ps"]) * 1e-12
        names = events["instance"]
        missing = [name for name in names if name not in region_of]
        if missing:
            sys.exit(f"charge_budget: {len(missing)} instances of {events_path} have no region, such as {missing[0]}")
        index = {region: number for number, region in enumerate(REGIONS)}
        region_index = np.array([index[region_of[name]] for name in names])
        counts = np.diff(events["row_ptr"])
        owner = np.repeat(region_index, counts)
        total_bins = int(events["segment_bins"].sum())
        current = np.zeros((len(REGIONS), total_bins))
        np.add.at(current, (owner, events["bin"]), events["charge_c"] * scale / bin_s)

        # The reported part of each segment is one cycle.
        first = 0
        excess = np.zeros(len(REGIONS))
        drawn = np.zeros(len(REGIONS))
        for bins, report in zip(events["segment_bins"], events["segment_report_from_bin"]):
            cycle = current[:, first + report:first + bins]
            mean = cycle.mean(axis=1, keepdims=True)
            excess = np.maximum(excess, np.clip(cycle - mean, 0, None).sum(axis=1) * bin_s)
            drawn = np.maximum(drawn, cycle.sum(axis=1) * bin_s)
            first += bins
        for region in REGIONS:
            number = index[region]
            farads = result["capacitance_nf"][region]
            decap_nf, logic_nf = farads["decap"], farads["logic"]
            held = (decap_nf + logic_nf) * 1e-9 * 0.1 * supply
            rows.append([case, region, f"{1e12 * drawn[number]:.1f}", f"{1e12 * excess[number]:.1f}",
                         f"{decap_nf:.3f}", f"{logic_nf:.3f}", f"{1e12 * held:.1f}",
                         f"{100 * held / excess[number]:.1f}" if excess[number] > 0 else "-"])

    header = ["case", "region", "cycle_pc", "above_mean_pc", "decap_nf", "logic_nf", "held_at_10pct_pc", "share_pct"]
    with open(arguments.out, "w") as handle:
        handle.write(",".join(header) + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    print("Charge of the heaviest kept cycle by region, at the case's scale, against the charge that the block's "
          "capacitance gives up within 10% of the supply")
    print(f"{'case':<18} {'region':<20} {'cycle pC':>9} {'above mean pC':>14} {'decap nF':>9} {'logic nF':>9} "
          f"{'held pC':>8} {'share %':>8}")
    for row in rows:
        print(f"{row[0]:<18} {row[1]:<20} {row[2]:>9} {row[3]:>14} {row[4]:>9} {row[5]:>9} {row[6]:>8} {row[7]:>8}")


if __name__ == "__main__":
    main()
