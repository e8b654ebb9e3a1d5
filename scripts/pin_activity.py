#!/usr/bin/env python3
"""Toggle rates of every net in a gate-level simulation window, as power activity on every pin of the layout."""

import re
from collections import defaultdict

KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")


def read_saif(path, scope):
    """Net name: (toggles, time high, time unknown) under scope, and the window length in ps."""
    nets = {}
    stack = []
    duration = None
    unit_ps = None
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    net_line = re.compile(r"\(((?:\\.|[^\s()\\])+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(TIMESCALE":
                number = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line.strip())
                unit_ps = int(number.group(1)) * units[number.group(2)]
            elif words[0] == "(DURATION":
                duration = int(words[1].rstrip(")"))
            elif words[0] == ")":
                stack.pop()
            elif words[0] in ("(INSTANCE", "(NET", "(PORT", "(SAIFILE"):
                stack.append(words[1] if words[0] == "(INSTANCE" else None)
            elif "/".join(name for name in stack if name) == scope:
                found = net_line.match(line.strip())
                if found:
                    name = re.sub(r"\\(.)", r"\1", found.group(1))
                    nets[name] = (int(found.group(5)), int(found.group(3)), int(found.group(4)))
    if duration is None or unit_ps is None:
        raise SystemExit(f"error: {path} has no DURATION or TIMESCALE")
    return nets, duration * unit_ps


def read_netlist(path):
    """Instances as (name, cell, {pin: net}) and the port bits with their direction."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    ports = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if head == "assign":
            found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            aliases[found.group(2).lstrip("\\")] = found.group(1).lstrip("\\")
            continue
        if head in KEYWORDS or head.startswith("endmodule"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        cell, name, body = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item.strip() for item in expression.strip("{}").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item.lstrip("\\")
            else:
                pins[pin] = expression.lstrip("\\")
        if pins:
            instances.append((name.lstrip("\\"), cell, pins))
    return instances, ports, aliases


def tcl_pin(name):
    """Brackets in an instance name are part of the name, and those of a pin are its bus index."""
    instance, pin = name.rsplit("/", 1)
    return re.sub(r"([\[\]])", r"\\\1", instance) + "/" + pin


def activity_lines(nets, window_ps, instances, ports, aliases, clock_ports=("clk", "lite_clk"), max_unknown=0.05):
    """set_power_activity lines for every pin on a simulated net and every input port but the clocks.

    A net that is unknown for part of the window (a register that is first loaded there) takes the transitions
    between known values and the duty of its known time. One unknown for more than max_unknown of the window
    takes no activity, and its pins count as missing."""
    window_ns = window_ps / 1000.0

    def rates(found):
        toggles, high, unknown_ps = found
        if unknown_ps > max_unknown * window_ps:
            return None
        return toggles / window_ns, high / max(window_ps - unknown_ps, 1.0)

    # Pins by net
    loads = defaultdict(list)
    pin_count = 0
    for name, cell, pins in instances:
        for pin, net in pins.items():
            if "'" in net:
                continue
            pin_count += 1
            loads[net].append(f"{name}/{pin}")

    lines = []
    annotated = 0
    partly_unknown = 0
    for net, pins in loads.items():
        found = nets.get(net) or nets.get(aliases.get(net, ""))
        if found is None or rates(found) is None:
            continue
        density, duty = rates(found)
        annotated += len(pins)
        partly_unknown += len(pins) if found[2] else 0
        names = " ".join(tcl_pin(pin) for pin in pins)
        lines.append(f"set_power_activity -pins [get_pins {{{names}}}] -density {density:.6g} -duty {duty:.5f}")

    for port, direction in sorted(ports.items()):
        if direction != "input" or port.split("[")[0] in clock_ports:
            continue
        found = nets.get(port)
        if found is None or rates(found) is None:
            continue
        density, duty = rates(found)
        lines.append(f"set_power_activity -input_ports [get_ports {{{port}}}] -density {density:.6g} -duty {duty:.5f}")
    return lines, annotated, partly_unknown, pin_count
