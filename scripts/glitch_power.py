#!/usr/bin/env python3
"""Glitch power of the routed netlist: timed against zero-delay simulation of the same windows, with IR drop."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import ir_simulated
import ir_sustained
import pin_activity

SUPPLY_V = 1.2
GROUPS = ir_simulated.POWER_GROUPS
RUNS = (("virus", "virus"), ("sustained", "workload"))
KINDS = ("timed", "zero")
PARTS = ("first", "second")
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl|slgcp)")
MACRO_OUTPUTS = re.compile(r"[AB]_DOUT\[")

# Units
# Registers and macros by name as in ir_simulated.classify, with each lane group apart.
UNITS = [(f"lane group {group}", rf"g_group\[{group}\]\.") for group in range(4)] + [
    ("crossbar", r"u_crossbar\."),
    ("ring buffer", r"u_ring_buffer\."),
    ("sum collector", r"u_sum_collector\."),
    ("visibility store", r"u_vis_store\."),
    ("correction", r"u_correction\."),
    ("tracker", r"u_fringe_tracker\."),
    ("the rest", r""),
]
UNIT_ORDER = [unit for unit, _ in UNITS[:-1]] + ["clock network", "the rest"]


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def share(glitch, timed):
    return 100 * glitch / timed if timed else float("nan")


def read_checks(path):
    """Rows of a timing-check report as dictionaries, by its header."""
    with open(need(path)) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    wanted = {"t", "instance", "cell", "check", "t_ref", "t_event", "limit"}
    with open(path) as handle:
        header = set(handle.readline().rstrip("\n").split("\t"))
    if not wanted <= header:
        fail(f"{path} lacks the columns {', '.join(sorted(wanted - header))}")
    return rows


def macro_limits(sdf):
    """Largest setup and hold limit in ps of each macro type, from the SDF's timing checks."""
    limits = defaultdict(float)
    cell = None
    number = re.compile(r"\(\s*(-?[\d.]+)(?::(-?[\d.]+))?(?::(-?[\d.]+))?\s*\)\s*\)\s*$")
    with open(need(sdf)) as handle:
        for line in handle:
            if "CELLTYPE" in line:
                cell = line.split('"')[1]
            elif cell and cell.startswith("RM_IHPSG13_") and line.lstrip().startswith(("(SETUP", "(HOLD")):
                found = number.search(line)
                if not found:
                    fail(f"{sdf}: cannot read the limit of {line.strip()}")
                values = [float(value) for value in found.groups() if value is not None]
                kind = "$setup" if line.lstrip().startswith("(SETUP") else "$hold"
                limits[(cell, kind)] = max(limits[(cell, kind)], 1000 * values[len(values) // 2])
    if not limits:
        fail(f"{sdf} holds no setup or hold limit of a macro")
    return limits


def run_sessions(sessions, arguments):
    """Timer sessions, at most arguments.sessions at a time."""
    here = os.path.dirname(os.path.abspath(__file__))
    waiting = list(sessions)
    running = []
    failed = False
    while waiting or running:
        while waiting and len(running) < arguments.sessions:
            out, grid = waiting.pop(0)
            environment = dict(os.environ, GLITCH_DEF=arguments.def_file, GLITCH_SPEF=arguments.spef,
                               GLITCH_SDC=arguments.sdc, GLITCH_ACTIVITY=os.path.join(out, "activity.tcl"),
                               GLITCH_OUT=out, GLITCH_GRID="1" if grid else "0")
            log = open(os.path.join(out, "power.log"), "w")
            command = arguments.openroad + [os.path.join(here, "glitch_power.tcl")]
            running.append((out, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                       env=environment)))
        time.sleep(2)
        for entry in list(running):
            out, log, process = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            with open(log.name) as handle:
                text = handle.read()
            problems = re.findall(r"^\[(?:WARNING|ERROR) (?:STA|PSM|ORD)-\d+\].*$|^Error:.*$", text, re.M)
            if process.returncode != 0 or problems:
                print(f"error: the power session in {out} ended with {process.returncode}, see {log.name}")
                for line in problems[:5]:
                    print(f"  {line}")
                failed = True
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the routed netlist that was simulated")
    parser.add_argument("--spef", required=True, help="typical parasitics of the routed layout")
    parser.add_argument("--sdc", default="constraints/xcorr_func.sdc")
    parser.add_argument("--sdf", required=True, help="the SDF of the timed runs, for the macros' own limits")
    parser.add_argument("--runs", required=True,
                        help="folder of the simulations: RUN_KIND_PART.saif and RUN_timed_second.tchk")
    parser.add_argument("--scope", required=True, help="the netlist's instance in the testbench, as in the SAIF")
    parser.add_argument("--cycles", type=int, required=True,
                        help="length of the reported window and of the next, which shows settling")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--start-ps", action="append", default=[], metavar="RUN=PS",
                        help="start of each run's window, for its timing checks")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same layout")
    parser.add_argument("--tolerance-points", type=float, default=1.0,
                        help="largest change of a unit's glitch share between the two windows, in %% points")
    parser.add_argument("--alike-pct", type=float, default=10.0,
                        help="largest difference of a unit's zero-delay power between windows that do the same work")
    parser.add_argument("--other-work-pct", type=float, default=10.0,
                        help="largest share of the glitch power in units that work in one window only")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=1.25, help="the specification's factor on the virus power")
    parser.add_argument("--min-share", type=float, default=0.95, help="pins whose power must use simulated activity")
    parser.add_argument("--max-unknown", type=float, default=0.05)
    parser.add_argument("--openroad", default="openroad -threads 2 -no_init -exit")
    parser.add_argument("--sessions", type=int, default=4)
    parser.add_argument("--power-after-failure", action="store_true",
                        help="go on to the power, IR and EM of the windows after a failed function or timing check; "
                             "the run still fails, and the figures stand beside that failure")
    parser.add_argument("--reuse-sessions", action="store_true",
                        help="keep the timer's reports of an earlier run on the same windows")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.openroad = arguments.openroad.split()
    starts = dict(item.split("=") for item in arguments.start_ps)
    failed = []

    box, taps = ir_sustained.die_and_taps(need(arguments.def_file))
    if len([tap for tap in taps if tap[0] == "VDD"]) != 5 or len([tap for tap in taps if tap[0] == "VSS"]) != 5:
        fail(f"{arguments.def_file} has {len(taps)} TopMetal2 supply taps, not five a rail")
    instances, ports, aliases = pin_activity.read_netlist(need(arguments.netlist))
    if not instances:
        fail(f"{arguments.netlist} holds no instance")
    limits = macro_limits(arguments.sdf)
    window_ps = arguments.cycles * arguments.period_ps

    # Activity of every window
    windows = [(run, kind, part) for run, _ in RUNS for kind in KINDS for part in PARTS]
    windows += [(run, "random", "first") for run, _ in RUNS]
    file_of = dict(RUNS)
    nets = {}
    coverage = {}
    sessions = []
    for run, kind, part in windows:
        name = f"{run}_{kind}_{part}"
        saif = need(os.path.join(arguments.runs, f"{file_of[run]}_{kind}_{part}.saif"))
        found, duration = pin_activity.read_saif(saif, arguments.scope)
        if not found:
            fail(f"{saif} holds no net under {arguments.scope}")
        # The SAIF's duration ends at the last event before the window's end, which can fall up to a clock period
        # earlier, so the rates are taken over the window itself.
        if not window_ps - arguments.period_ps < duration <= window_ps + 1.0:
            fail(f"{saif} covers {duration:.0f} ps, not the window's {window_ps:.0f} ps")
        nets[name] = found
        lines, annotated, partly_unknown, total = pin_activity.activity_lines(
            found, window_ps, instances, ports, aliases, max_unknown=arguments.max_unknown)
        unknown = sum(1 for _, _, unknown_ps in found.values() if unknown_ps)
        coverage[name] = (annotated, total, unknown, partly_unknown)
        out = os.path.join(arguments.out, name)
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "activity.tcl"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sessions.append((out, kind == "timed" and part == "first"))
        if annotated < arguments.min_share * total:
            failed.append(f"{name}: simulated activity on {100 * annotated / total:.2f}% of the pins")

    # Function of the timed runs
    # Every register and clock gate output must toggle exactly as often as without delays, and no net may stay
    # unknown for longer than one clock period more.
    print("function of the timed runs against zero delay")
    print(f"{'window':<18} {'outputs':>8} {'differ':>7} {'macro out':>9} {'differ':>7} {'unknown nets':>12} "
          f"{'longer':>7} {'most ps':>8}")
    net_of = {}
    sequential_nets, macro_nets = set(), set()
    for name, cell, pins in instances:
        for pin, net in pins.items():
            net_of[f"{name}/{pin}"] = net
            if SEQUENTIAL.match(cell) and pin in ("Q", "GCLK"):
                sequential_nets.add(net)
            elif cell.startswith(ir_simulated.MACROS) and MACRO_OUTPUTS.match(pin):
                macro_nets.add(net)

    def lookup(table, net):
        return table.get(net) or table.get(aliases.get(net, ""))

    for run, part in ((run, part) for run, _ in RUNS for part in PARTS):
        timed, zero = nets[f"{run}_timed_{part}"], nets[f"{run}_zero_{part}"]
        run = f"{run} {part}"
        rows = []
        for group in (sequential_nets, macro_nets):
            missing = [net for net in group if lookup(timed, net) is None or lookup(zero, net) is None]
            if missing:
                fail(f"{len(missing)} register or macro outputs are missing from the {run} SAIFs, such as {missing[0]}")
            differ = [net for net in group if lookup(timed, net)[0] != lookup(zero, net)[0]]
            rows.append((len(group), differ))
        excess = {net: values[2] - zero.get(net, (0, 0, 0))[2] for net, values in timed.items()}
        longer = {net: value for net, value in excess.items() if value > arguments.period_ps}
        unknown = sum(1 for values in timed.values() if values[2])
        print(f"{run:<18} {rows[0][0]:>8} {len(rows[0][1]):>7} {rows[1][0]:>9} {len(rows[1][1]):>7} {unknown:>12} "
              f"{len(longer):>7} {max(excess.values(), default=0):>8.0f}")
        for label, (count, differ) in zip(("register output", "macro output"), rows):
            for net in sorted(differ)[:5]:
                print(f"  {label} {net}: {lookup(timed, net)[0]} toggles timed, {lookup(zero, net)[0]} without delays")
            if differ:
                failed.append(f"{run}: {len(differ)} {label}s toggle otherwise than without delays")
        if longer:
            failed.append(f"{run}: {len(longer)} nets stay unknown over a clock period longer than without delays")

    # Timing checks in the windows
    # The notifiers rest, so a violation does not change the run. A register's violation means the layout misses
    # its own timing, and fails. The macro models carry placeholder limits of 1 ns, because the SDF's checks of
    # the macros name a condition on both events, so each macro violation is held to the SDF's own limit.
    print()
    print("timing checks inside the two windows")
    print(f"{'run':<10} {'check':<8} {'cell':<34} {'count':>6} {'least margin ps':>15} {'limit ps':>9}")
    for run, file_run in RUNS:
        if file_run not in starts:
            fail(f"no window start for the {file_run} run (--start-ps)")
        start = float(starts[file_run])
        rows = [row for row in read_checks(os.path.join(arguments.runs, f"{file_run}_timed_second.tchk"))
                if float(row["t"]) >= start]
        summary = defaultdict(list)
        for row in rows:
            margin = float(row["t_event"]) - float(row["t_ref"])
            if row["check"] == "$setup":
                margin = -margin
            summary[(row["check"], row["cell"])].append(margin)
        if not summary:
            print(f"{run:<10} none")
        for (check, cell), margins in sorted(summary.items()):
            limit = limits.get((cell, check))
            print(f"{run:<10} {check:<8} {cell:<34} {len(margins):>6} {min(margins):>15.0f} "
                  f"{limit if limit is not None else float('nan'):>9.0f}")
            if limit is None or min(margins) < limit:
                failed.append(f"{run}: {len(margins)} {check} violations at {cell}")

    # A timed run that is wrong, or a layout that misses its timing, leaves no power figure worth reading,
    # unless GLITCH_FLAGS asks for the figures beside the failure to trace it.
    if failed:
        for line in failed:
            print(f"fail: {line}")
        if not arguments.power_after_failure:
            print("glitch-power: FAIL")
            return 1
        print("the figures below come from windows that failed the checks above (--power-after-failure)")
        print()

    # Power
    if arguments.reuse_sessions:
        sessions = [(out, grid) for out, grid in sessions
                    if not all(os.path.isfile(os.path.join(out, name)) for name in
                               ["power.rpt", "instances.rpt", "pins.tsv"] + (["VDD.csv", "VSS.csv"] if grid else []))]
    run_sessions(sessions, arguments)
    results = {}
    for run, kind, part in windows:
        name = f"{run}_{kind}_{part}"
        out = os.path.join(arguments.out, name)
        results[name] = {
            "groups": ir_simulated.read_power(need(os.path.join(out, "power.rpt"))),
            "instances": ir_simulated.read_instance_power(need(os.path.join(out, "instances.rpt"))),
            "pins": ir_simulated.read_pins(need(os.path.join(out, "pins.tsv"))),
        }

    directions = {pin: values[3] for pin, values in results["virus_timed_first"]["pins"].items()}
    unit_of, _ = ir_simulated.classify(instances, directions, UNITS)

    # The timer's own rate on every pin against its net's simulated rate
    print()
    print("pins whose power uses the simulated toggle rate")
    print(f"{'window':<24} {'pins':>7} {'simulated':>9} {'share':>7} {'unknown nets':>12}")
    window_s = window_ps * 1e-12
    timer_share = {}
    for run, kind, part in windows:
        name = f"{run}_{kind}_{part}"
        matched = 0
        pins = results[name]["pins"]
        for pin, (density, _, _, _) in pins.items():
            found = lookup(nets[name], net_of.get(pin, ""))
            if found and found[2] <= arguments.max_unknown * window_ps:
                expected = found[0] / window_s
                matched += abs(density - expected) <= 1e-3 * max(expected, 1.0)
        timer_share[name] = 100 * matched / max(len(pins), 1)
        print(f"{name:<24} {len(pins):>7} {matched:>9} {timer_share[name]:>6.2f}% "
              f"{coverage[name][2]:>12}")
        if matched < arguments.min_share * len(pins):
            failed.append(f"{name}: the timer used the simulated rate on {100 * matched / len(pins):.2f}% of the pins")

    # Settling
    # The sustained workload drains its integration and updates the tracker once, in the first window, so the two
    # windows of a run need not do the same work. A unit whose zero-delay power differs by more than
    # arguments.alike_pct between them is listed, and such units must hold little of the glitch power. Every other
    # unit must show the same share of glitch power in both windows.
    halves = {}
    for (run, kind, part) in windows:
        if kind == "random":
            continue
        for instance, unit in unit_of.items():
            unit = "the rest" if unit == "other" else unit
            row = halves.setdefault((run, kind, unit), [0.0, 0.0])
            row[PARTS.index(part)] += results[f"{run}_{kind}_{part}"]["instances"].get(instance, 0.0)
    print()
    print(f"settling: glitch share of each unit's power in the reported window and the next (limit "
          f"{arguments.tolerance_points:g} points apart)")
    print(f"{'run':<10} {'unit':<18} {'timed 1':>8} {'zero 1':>8} {'share 1 %':>9} {'timed 2':>8} {'zero 2':>8} "
          f"{'share 2 %':>9} {'apart':>6}")
    for run, _ in RUNS:
        other_work = 0.0
        total_glitch = 0.0
        for unit in UNIT_ORDER:
            timed, zero = halves[(run, "timed", unit)], halves[(run, "zero", unit)]
            shares = [share(timed[index] - zero[index], timed[index]) for index in (0, 1)]
            total_glitch += timed[0] - zero[0]
            alike = 200 * abs(zero[0] - zero[1]) / max(zero[0] + zero[1], 1e-9) <= arguments.alike_pct
            apart = abs(shares[0] - shares[1])
            if not alike:
                verdict = "  other work"
                other_work += timed[0] - zero[0]
            elif apart <= arguments.tolerance_points:
                verdict = ""
            else:
                verdict = "  over"
                failed.append(f"{run}, {unit}: the glitch share moves {apart:.2f} points between the windows")
            print(f"{run:<10} {unit:<18} {timed[0]:>8.2f} {zero[0]:>8.2f} {shares[0]:>9.2f} {timed[1]:>8.2f} "
                  f"{zero[1]:>8.2f} {shares[1]:>9.2f} {apart:>6.2f}{verdict}")
        print(f"{run:<10} units with other work in the two windows: {share(other_work, total_glitch):.1f}% of the "
              f"glitch power, limit {arguments.other_work_pct:g}%")
        if not share(other_work, total_glitch) <= arguments.other_work_pct:
            failed.append(f"{run}: units that work in one window only carry {share(other_work, total_glitch):.1f}% "
                          f"of the glitch power")
    print()
    print("by group (mW), for information")
    print(f"{'run':<10} {'group':<14} {'timed 1':>8} {'zero 1':>8} {'share 1 %':>9} {'timed 2':>8} {'zero 2':>8} "
          f"{'share 2 %':>9}")
    for run, _ in RUNS:
        power = {(kind, part): results[f"{run}_{kind}_{part}"]["groups"] for kind in KINDS for part in PARTS}
        for group in GROUPS + ("Total",):
            shares = [share(power[("timed", part)][group] - power[("zero", part)][group], power[("timed", part)][group])
                      for part in PARTS]
            print(f"{run:<10} {group:<14} {power[('timed', 'first')][group]:>8.2f} {power[('zero', 'first')][group]:>8.2f} "
                  f"{shares[0]:>9.2f} {power[('timed', 'second')][group]:>8.2f} {power[('zero', 'second')][group]:>8.2f} "
                  f"{shares[1]:>9.2f}")

    # Power by group
    signoff = {}
    if arguments.signoff_report:
        figures = json.load(open(need(arguments.signoff_report)))["figures"]
        signoff = {"Sequential": figures["sequential_power_mw"], "Combinational": figures["combinational_power_mw"],
                   "Clock": figures["clock_power_mw"], "Macro": figures["macro_power_mw"], "Total": figures["power_mw"]}
    for run, _ in RUNS:
        timed = results[f"{run}_timed_first"]["groups"]
        zero = results[f"{run}_zero_first"]["groups"]
        print()
        print(f"{run}: power by group at the typical corner (mW), {arguments.cycles}-cycle window")
        print(f"{'group':<14} {'timed':>8} {'zero':>8} {'glitch':>8} {'share %':>8}"
              + (f" {'sign-off':>9}" if run == "virus" and signoff else ""))
        for group in GROUPS + ("Total",):
            glitch = timed[group] - zero[group]
            print(f"{group:<14} {timed[group]:>8.2f} {zero[group]:>8.2f} {glitch:>8.2f} {share(glitch, timed[group]):>8.2f}"
                  + (f" {signoff[group]:>9.2f}" if run == "virus" and signoff else ""))

    # Power by unit
    for run, _ in RUNS:
        timed = results[f"{run}_timed_first"]["instances"]
        zero = results[f"{run}_zero_first"]["instances"]
        rows = defaultdict(lambda: [0, 0.0, 0.0])
        for instance, unit in unit_of.items():
            unit = "the rest" if unit == "other" else unit
            rows[unit][0] += 1
            rows[unit][1] += timed.get(instance, 0.0)
            rows[unit][2] += zero.get(instance, 0.0)
        total_glitch = sum(row[1] - row[2] for row in rows.values())
        print()
        print(f"{run}: power by unit (mW), where the glitch power lies")
        print(f"{'unit':<18} {'cells':>7} {'timed':>8} {'zero':>8} {'glitch':>8} {'share %':>8} {'of glitch %':>11}")
        for unit in UNIT_ORDER:
            count, power_timed, power_zero = rows[unit]
            glitch = power_timed - power_zero
            print(f"{unit:<18} {count:>7} {power_timed:>8.2f} {power_zero:>8.2f} {glitch:>8.2f} "
                  f"{share(glitch, power_timed):>8.2f} {share(glitch, total_glitch):>11.1f}")
        count = sum(row[0] for row in rows.values())
        power_timed = sum(row[1] for row in rows.values())
        power_zero = sum(row[2] for row in rows.values())
        print(f"{'all':<18} {count:>7} {power_timed:>8.2f} {power_zero:>8.2f} {power_timed - power_zero:>8.2f} "
              f"{share(power_timed - power_zero, power_timed):>8.2f} {100.0:>11.1f}")

    # Start state
    print()
    print("zero-delay power (mW) from an unknown start and from a random start")
    print(f"{'run':<10} {'start':<8} " + " ".join(f"{group:>13}" for group in GROUPS + ("Total",))
          + f" {'unknown nets':>12} {'pins simulated %':>16}")
    for run, _ in RUNS:
        for kind, label in (("zero", "unknown"), ("random", "random")):
            name = f"{run}_{kind}_first"
            groups = results[name]["groups"]
            print(f"{run:<10} {label:<8} " + " ".join(f"{groups[group]:>13.2f}" for group in GROUPS + ("Total",))
                  + f" {coverage[name][2]:>12} {timer_share[name]:>16.2f}")

    # Static drop with glitches
    limit_v = SUPPLY_V * arguments.limit_pct / 100
    print()
    print("static drop with glitches, typical corner (1.2 V), the ten TopMetal2 taps as sources")
    print(f"{'run':<14} {'rail':<4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>7}  worst point")
    for run, _ in RUNS:
        out = os.path.join(arguments.out, f"{run}_timed_first")
        power_mw = results[f"{run}_timed_first"]["groups"]["Total"]
        scale = arguments.margin if run == "virus" else 1.0
        label = f"virus x{arguments.margin:g}" if run == "virus" else run
        for net in ("VDD", "VSS"):
            points = ir_sustained.read_voltages(need(os.path.join(out, f"{net}.csv")), net)
            points = [(drop * scale, x, y, instance) for drop, x, y, instance in points]
            drop, x, y, instance = max(points)
            picture = f"glitch_{'virus125' if run == 'virus' else run}_{net}.png"
            ir_sustained.draw_map(os.path.join(arguments.out, picture), box, taps, points, limit_v)
            percent = 100 * drop / SUPPLY_V
            verdict = "" if percent <= arguments.limit_pct else "  over"
            print(f"{label:<14} {net:<4} {power_mw * scale:>9.1f} {1000 * drop:>8.2f} {percent:>7.3f} "
                  f"{arguments.limit_pct:>7.2f}  ({x:.0f}, {y:.0f}) um, {ir_sustained.region(box, x, y)}, "
                  f"{instance}{verdict}")
            if percent > arguments.limit_pct:
                failed.append(f"{label} {net}: {percent:.3f}% drop")
    print("segment currents at each run's own power (not scaled):")
    for run, _ in RUNS:
        for net in ("VDD", "VSS"):
            print(f"  {need(os.path.join(arguments.out, f'{run}_timed_first', f'{net}.current.csv'))}")

    # Heaviest load
    virus = results["virus_timed_first"]["groups"]
    sustained = results["sustained_timed_first"]["groups"]
    print()
    print(f"power with glitches, virus less sustained workload: {virus['Total'] - sustained['Total']:+.1f} mW ("
          + ", ".join(f"{group} {virus[group] - sustained[group]:+.1f}" for group in GROUPS) + ")")
    if virus["Total"] < sustained["Total"]:
        failed.append("the sustained workload draws more than the virus with glitches")
        print("the sustained workload, not the virus, is the heavier load")
    else:
        print("the virus is the heavier load")

    for line in failed:
        print(f"fail: {line}")
    print("glitch-power: FAIL" if failed else "glitch-power: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
