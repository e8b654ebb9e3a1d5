#!/usr/bin/env python3
"""Pace of the east stream in testbench activity windows: every frame that a window holds whole must offer
its first visibility within a few cycles of the header and then a word in every cycle while
m_axis_tready is high."""

import argparse
import sys

SIGNALS = ("clk", "m_axis_tvalid", "m_axis_tready", "m_axis_tlast")
FRAME_WORDS = 1937


def clock_samples(path):
    """Values of tvalid, tready and tlast at each rising clk edge, from the first definition of each name."""
    codes = {}
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$var"):
                words = line.split()
                if len(words) >= 5 and words[4] in SIGNALS and words[4] not in codes:
                    codes[words[4]] = words[3]
            if line.startswith("$enddefinitions"):
                break
        missing = [name for name in SIGNALS if name not in codes]
        if missing:
            raise ValueError(f"{path}: no {', '.join(missing)} in the header")
        names = {code: name for name, code in codes.items()}
        state = {name: "x" for name in SIGNALS}
        samples = []
        for line in vcd:
            if not line or line[0] not in "01xz" or line[1:].strip() not in names:
                continue
            name = names[line[1:].strip()]
            before = state[name]
            state[name] = line[0]
            if name == "clk" and before == "0" and line[0] == "1":
                samples.append((state["m_axis_tvalid"], state["m_axis_tready"], state["m_axis_tlast"]))
    return samples


def frames(samples):
    """Each whole frame as (words, idle cycles after word 1, idle cycles after later words)."""
    found = []
    in_frame = False
    seen_start = False
    words = 0
    first_gap = 0
    later_gaps = 0
    for valid, ready, last in samples:
        if valid not in "01" or ready not in "01":
            in_frame = False
            seen_start = False
            continue
        if in_frame and ready == "1" and valid == "0":
            if words == 1:
                first_gap += 1
            else:
                later_gaps += 1
        if valid == "1" and ready == "1":
            if not in_frame:
                in_frame = True
                words = 0
                first_gap = 0
                later_gaps = 0
            words += 1
            if last == "1":
                # a frame already running when the window opened is not whole
                if seen_start:
                    found.append((words, first_gap, later_gaps))
                in_frame = False
                seen_start = True
        elif not in_frame:
            seen_start = True
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", nargs="+")
    parser.add_argument("--first-gap", type=int, default=3, help="most idle cycles after the header")
    args = parser.parse_args()

    failures = 0
    checked = 0
    for path in args.vcd:
        try:
            found = frames(clock_samples(path))
        except (OSError, ValueError) as error:
            print(f"frame-pacing: {error}")
            failures += 1
            continue
        if not found:
            print(f"{path}: no whole frame in the window")
            failures += 1
        for words, first_gap, later_gaps in found:
            checked += 1
            ok = words == FRAME_WORDS and first_gap <= args.first_gap and later_gaps == 0
            failures += not ok
            print(f"{path}: frame of {words} words, {first_gap} idle cycles after the header "
                  f"(at most {args.first_gap}), {later_gaps} after later words (none allowed): "
                  f"{'pass' if ok else 'FAIL'}")
    if failures or not checked:
        print(f"FRAME PACING FAIL: {failures} of {checked} frames or windows")
        sys.exit(1)
    print(f"FRAME PACING PASS: {checked} frames")


if __name__ == "__main__":
    main()
