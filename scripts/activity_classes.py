#!/usr/bin/env python3
"""Register switching by class in the testbench's activity windows: the power virus against other inputs."""

import argparse
import re
import sys
from collections import defaultdict

LANE = "g_group[*].u_lane_group.g_lane[*].u_lane."
CORRECTION = "u_correction."
TRACKER = "u_fringe_tracker."

# Register classes of the data path
# Every pattern names flip-flops where they are declared, so that no bit is counted twice through a port.
CLASSES = [
    ("ring read words", ["u_ring_buffer.g_macro[*].u_sram.a_dout", "u_ring_buffer.g_macro[*].u_sram.b_dout"]),
    ("crossbar", ["u_crossbar.pick_i", "u_crossbar.pick_j", "u_crossbar.pick_prefetch",
                  "u_crossbar.group_i", "u_crossbar.group_j", "u_crossbar.group_prefetch",
                  "g_group[*].u_lane_group.local_i", "g_group[*].u_lane_group.local_j",
                  "g_group[*].u_lane_group.local_prefetch_j"]),
    ("delay lines", ["g_group[*].u_lane_group.delay", "g_group[*].u_lane_group.shadow"]),
    ("lane products", [LANE + "product_re", LANE + "product_im"]),
    ("lane accumulators", [LANE + "acc_re", LANE + "acc_im"]),
    ("lane outputs", [LANE + "sum_re", LANE + "sum_im"]),
    ("collector", ["u_sum_collector.sum_re", "u_sum_collector.sum_im"]),
    ("store read-modify-write", ["u_vis_store.rmw_re", "u_vis_store.rmw_im", "u_vis_store.macro_din"]),
    ("store read and drain", ["u_vis_store.g_macro[*].u_sram.dout", "u_vis_store.buffer"]),
    ("correction", [CORRECTION + name for name in (
        "s0_data", "s1_data", "pa_re", "pa_im", "pb_re", "pb_im", "w_re", "w_im",
        "re_low", "re_high", "im_low", "im_high", "re_out", "im_out", "slice_data", "skid_data")]),
    ("tracker", [TRACKER + name for name in (
        "x_re", "x_im", "x_high_re", "x_high_im", "y_re", "y_im", "digit_re", "digit_im",
        "product_re", "product_im", "acc_re", "acc_im", "sum_pair_re", "sum_pair_im",
        "cordic_x", "cordic_y", "cordic_z", "error_sum", "site_phase", "site_phasor", "beacon_copy")]),
]

# Each window must hold a whole drain of a calibration integration and the tracker update after it.
DRAIN_START = "u_correction.drain_start"
TRACKER_BUSY = "u_fringe_tracker.busy"

TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(re.escape("[*]"), r"\[\d+\]") + r"$")


class VcdError(Exception):
    pass


def read_header(handle, scope_prefix):
    """Variables under scope_prefix: code -> (width, [names]), the time unit in ps and the number of
    header lines."""
    variables = {}
    scope = []
    header = ""
    lines = 0
    for line in handle:
        header += line
        lines += 1
        if "$enddefinitions" in line:
            break
    else:
        raise VcdError("no $enddefinitions")

    timescale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not timescale or timescale.group(2) not in TIME_UNITS:
        raise VcdError("no readable $timescale")
    unit_ps = int(timescale.group(1)) * TIME_UNITS[timescale.group(2)]

    for words in (line.split() for line in header.splitlines()):
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope + [words[4]])
            if not name.startswith(scope_prefix):
                continue
            width = int(words[2])
            entry = variables.setdefault(words[3], (width, []))
            entry[1].append(name[len(scope_prefix):])
    return variables, unit_ps, lines


def assign_classes(variables):
    """Code of every register in each class. A code claimed by two classes is an error."""
    members = {}
    owner = {}
    for name, patterns in CLASSES:
        codes = set()
        for pattern in patterns:
            regex = pattern_regex(pattern)
            found = [code for code, (_, names) in variables.items() if any(regex.match(n) for n in names)]
            if not found:
                raise VcdError(f"class '{name}': no register matches {pattern}")
            codes.update(found)
        for code in codes:
            if code in owner and owner[code] != name:
                raise VcdError(f"register {variables[code][1][0]} is in both '{owner[code]}' and '{name}'")
            owner[code] = name
        members[name] = codes
    return members


def find_signal(variables, name):
    for code, (_, names) in variables.items():
        if name in names:
            return code
    raise VcdError(f"signal {name} is not in the VCD")


def parse_value(text, width):
    """Value and mask of its known bits. Bits of x or z are unknown."""
    if "x" not in text and "z" not in text and "X" not in text and "Z" not in text:
        return int(text, 2), (1 << width) - 1
    text = text.lower()
    if text[0] in "xz":
        text = text.rjust(width, text[0])
    known = int("".join("1" if c in "01" else "0" for c in text), 2)
    value = int("".join("1" if c == "1" else "0" for c in text), 2)
    return value, known


def read_window(path, scope_prefix):
    """Toggles of every class in the window between $dumpon and $dumpoff, the window length in ps and the
    number of drain starts and tracker updates that it holds."""
    with open(path) as handle:
        variables, unit_ps, header_lines = read_header(handle, scope_prefix)
        members = assign_classes(variables)
        class_of = {code: name for name, codes in members.items() for code in codes}
        width_of = {code: variables[code][0] for code in class_of}
        drain_code = find_signal(variables, DRAIN_START)
        busy_code = find_signal(variables, TRACKER_BUSY)

        # A change from or to an unknown bit is not a toggle. $dumpon restarts the count, $dumpoff ends it.
        toggles = defaultdict(int)
        previous = {}
        events = {"drain starts": 0, "tracker updates": 0}
        event_value = {}
        time = 0
        start = None
        end = None
        number = 0
        for number, line in enumerate(handle, start=header_lines + 1):
            first = line[:1]
            if first == "#":
                time = int(line[1:])
                continue
            if first == "$":
                keyword = line.split()[0]
                if keyword == "$dumpon":
                    start = time
                    toggles.clear()
                    previous.clear()
                    event_value.clear()
                    for key in events:
                        events[key] = 0
                elif keyword == "$dumpoff" and start is not None:
                    end = time
                    break
                continue
            if first in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise VcdError(f"line {number} is not a vector change: {line.strip()}")
                text, code = parts
            elif first in "01xzXZ":
                text, code = first, line[1:].strip()
            elif first in "rR":
                code = line.split()[-1]
                if code in class_of:
                    raise VcdError(f"line {number}: class register {variables[code][1][0]} changes as a real")
                continue
            elif not line.strip():
                continue
            else:
                raise VcdError(f"line {number} cannot be read: {line.strip()}")

            if code in class_of:
                value, known = parse_value(text, width_of[code])
                old = previous.get(code)
                if old is not None and start is not None:
                    toggles[code] += ((value ^ old[0]) & known & old[1]).bit_count()
                previous[code] = (value, known)
            if start is not None and code in (drain_code, busy_code):
                old = event_value.get(code)
                if code == drain_code and old == "0" and text == "1":
                    events["drain starts"] += 1
                if code == busy_code and old == "1" and text == "0":
                    events["tracker updates"] += 1
                event_value[code] = text

    if start is None:
        raise VcdError("no $dumpon")
    if end is None:
        raise VcdError(f"the window is not closed by $dumpoff: the run ended at {time * unit_ps / 1000:.0f} ns")
    per_class = {name: sum(toggles[code] for code in codes) for name, codes in members.items()}
    bits = {name: sum(width_of[code] for code in codes) for name, codes in members.items()}
    return per_class, bits, (end - start) * unit_ps, events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("virus", help="VCD window of the power-virus run")
    parser.add_argument("--against", action="append", default=[], metavar="NAME=VCD", required=True,
                        help="VCD window of another input, which the virus must match or exceed in every class")
    parser.add_argument("--period-ps", type=float, default=6667.0)
    parser.add_argument("--scope", default="xcorr_tb.dut.")
    arguments = parser.parse_args()

    runs = [("virus", arguments.virus)]
    for item in arguments.against:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            parser.error(f"--against takes NAME=VCD, not {item}")
        runs.append((name, path))

    rates = {}
    bits = None
    failed = False
    for name, path in runs:
        try:
            toggles, widths, window_ps, events = read_window(path, arguments.scope)
        except (OSError, VcdError) as error:
            print(f"error: {name}: {path}: {error}")
            return 1
        cycles = window_ps / arguments.period_ps
        print(f"{name}: {path}, {cycles:.0f} cycles, {events['drain starts']} drain start(s), "
              f"{events['tracker updates']} tracker update(s)")
        if events["drain starts"] < 1 or events["tracker updates"] < 1:
            print(f"error: the {name} window lacks a drain or a tracker update")
            failed = True
        silent = [label for label, count in toggles.items() if count == 0]
        if silent:
            print(f"error: no register of {', '.join(silent)} toggles in the {name} window")
            failed = True
        rates[name] = {label: count / cycles for label, count in toggles.items()}
        bits = widths

    # Table, in bits toggled per clock cycle
    names = [name for name, _ in runs]
    widths = [max(9, len(name)) for name in names]
    label_width = max(len(label) for label, _ in CLASSES)
    print()
    print(f"{'class':<{label_width}} {'bits':>6} " + " ".join(f"{name:>{width}}" for name, width in zip(names, widths))
          + "  result")
    for label, _ in CLASSES:
        virus = rates["virus"][label]
        below = [name for name in names[1:] if virus < rates[name][label]]
        result = "FAIL below " + ", ".join(below) if below else "pass"
        failed |= bool(below)
        print(f"{label:<{label_width}} {bits[label]:>6} "
              + " ".join(f"{rates[name][label]:{width}.2f}" for name, width in zip(names, widths)) + f"  {result}")
    print()
    print("ACTIVITY CLASSES FAIL" if failed else "ACTIVITY CLASSES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
