#!/usr/bin/env python3
"""Worst slack of each layout stage by mode and corner against sign-off's timing of the finished layout."""

import argparse
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
COLUMNS = ("setup", "hold", "port_setup", "port_hold")


def read_stage(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["stage", "mode", "corner", *COLUMNS]:
            sys.exit(f"error: {path} has no timing summary header")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"error: {path}:{number} is not a summary line: {line.rstrip()}")
            stage, mode, corner = fields[:3]
            values = []
            for field in fields[3:]:
                try:
                    values.append(float(field))
                except ValueError:
                    sys.exit(f"error: {path}:{number} has no slack in '{field}'")
            rows[(stage, mode, corner)] = dict(zip(COLUMNS, values))
    if not rows:
        sys.exit(f"error: {path} holds no summary lines")
    return rows


# Inputs without a budget: clocks, and the asynchronous inputs that the SDC bounds by set_max_delay
UNBUDGETED = {"clk", "lite_clk", "rst_n", "lite_rst_n", "bist_mode"}


def is_port(name):
    return "/" not in name and name not in UNBUDGETED


def read_signoff(folder, mode, corner):
    """Worst slack of sign-off's timing of one mode and corner, over all paths and over port paths."""
    path = os.path.join(folder, mode, CORNERS[corner], "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"error: no sign-off timing table at {path}")
    worst = {}
    ports = {"port_setup": None, "port_hold": None}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst["setup" if fields[1] == "max" else "hold"] = float(fields[2])
            elif fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
                slack = float(fields[4])
                endpoint, startpoint = fields[5], fields[6]
                if fields[2].startswith("output") or is_port(startpoint) or is_port(endpoint):
                    key = "port_setup" if fields[1] == "max" else "port_hold"
                    if ports[key] is None or slack < ports[key]:
                        ports[key] = slack
    if len(worst) != 2 or None in ports.values():
        sys.exit(f"error: {path} lacks a worst slack or a port path")
    return {**worst, **ports}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="timing summaries of the stages, in flow order")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the same layout")
    parser.add_argument("--routed", nargs="*", default=["detailed_route", "final"],
                        help="stages held to --limit-ps of sign-off")
    parser.add_argument("--limit-ps", type=float, default=30.0)
    parser.add_argument("--deciding-ns", type=float, default=1.0,
                        help="the limit holds where sign-off's slack is under this; above it, long paths differ "
                             "by the extractors' share of their delay")
    arguments = parser.parse_args()

    rows = {}
    for path in arguments.reports:
        rows.update(read_stage(path))
    failures = 0
    print(f"{'stage':<15} {'mode':<5} {'corner':<6} " + " ".join(f"{name:>21}" for name in COLUMNS))
    reference = {}
    for stage, mode, corner in rows:
        if (mode, corner) not in reference:
            reference[(mode, corner)] = read_signoff(arguments.signoff, mode, corner)
    for (mode, corner), figures in sorted(reference.items()):
        print(f"{'sign-off':<15} {mode:<5} {corner:<6} " + " ".join(f"{figures[name]:>21.3f}" for name in COLUMNS))
    for (stage, mode, corner), values in rows.items():
        cells = []
        for name in COLUMNS:
            difference = values[name] - reference[(mode, corner)][name]
            mark = ""
            deciding = reference[(mode, corner)][name] < arguments.deciding_ns
            if stage in arguments.routed and deciding and abs(difference) * 1000 > arguments.limit_ps:
                mark = " *"
                failures += 1
            cells.append(f"{values[name]:>8.3f} ({difference:+.3f}){mark:<2}")
        print(f"{stage:<15} {mode:<5} {corner:<6} " + " ".join(f"{cell:>21}" for cell in cells))
    for stage in arguments.routed:
        if not any(key[0] == stage for key in rows):
            print(f"error: no summary of routed stage {stage}")
            failures += 1
    if failures:
        print(f"stage-timing: FAIL, {failures} figures of routed stages under {arguments.deciding_ns:.1f} ns differ "
              f"from sign-off by over {arguments.limit_ps:.0f} ps (marked *)")
        return 1
    print(f"stage-timing: PASS, routed stages within {arguments.limit_ps:.0f} ps of sign-off on every figure "
          f"under {arguments.deciding_ns:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
