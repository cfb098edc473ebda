#!/usr/bin/env python3
import argparse
import math
import re
import sys


def fail(text):
    print(f"FAIL: {text}")
    print("FAIL")
    sys.exit(1)


def read_ports(path):
    ports, insertion = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "@insertion" and len(fields) == 7:
            insertion[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), fields[5], fields[6])
        elif len(fields) == 4:
            ports[fields[0]] = (fields[1], number(fields[2]), number(fields[3]))
        else:
            fail(f"{path}: unparsed line '{line}'")
    if not ports:
        fail(f"{path} holds no ports")
    return ports, insertion


def number(text):
    return math.inf if text == "INF" else float(text)


def latency_ports(sdc_path):
    """Ports whose budget is a max-delay bound that leaves the clock latency out."""
    found = set()
    text = open(sdc_path).read()
    for match in re.finditer(r"set_max_delay[^\n]*-ignore_clock_latency[^\n]*-from \[get_ports \{?([^\]}]+)\}?\]", text):
        found.update(match.group(1).split())
    return found


def clock_tree_paths(lib_path):
    """First value (port slew 0) of each clock pin's min and max clock tree path, per transition."""
    text = open(lib_path).read()
    paths = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        for kind in ("min", "max"):
            group = re.search(r"timing_type : %s_clock_tree_path;(.*?)\n      \}" % kind, body, re.S)
            if not group:
                continue
            for transition, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                values = re.search(table + r'\([^)]*\)\s*\{\s*values\("([^"]+)"', group.group(1))
                if not values:
                    fail(f"{lib_path}: {kind} clock tree path of {match.group(1)} has no {table}")
                paths[(match.group(1), transition, kind)] = float(values.group(1).split(",")[0])
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    routed, insertion = read_ports(args.routed)
    model, _ = read_ports(args.model)
    bounded = latency_ports(args.sdc)
    print(f"Liberty model {args.lib} against the routed design ({args.routed})")

    # PORT ARCS
    failures = []
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = unconstrained = 0
    for port in sorted(set(routed) | set(model)):
        if port not in routed or port not in model:
            failures.append(f"{port} is timed on one side only")
            continue
        for check, index in (("setup", 1), ("hold", 2)):
            a, b = routed[port][index], model[port][index]
            if math.isinf(a) and math.isinf(b):
                unconstrained += 1
                continue
            if math.isinf(a) != math.isinf(b):
                failures.append(f"{port} {check}: routed {a}, model {b}")
                continue
            difference = b - a
            if port in bounded:
                print(f"  {port} {check}: model {difference:+.1f} ps, not judged "
                      "(a max-delay bound without clock latency, which an arc cannot hold)")
                continue
            compared += 1
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > args.tolerance:
                failures.append(f"{port} {check}: model slack {b:.1f} ps, routed {a:.1f} ps")
    print(f"port arcs: {compared} slacks compared, {unconstrained} unconstrained on both sides")
    for check, (difference, port) in worst.items():
        print(f"  worst {check} difference {difference:+.2f} ps at {port or 'none'}")

    # CLOCK INSERTION
    paths = clock_tree_paths(args.lib)
    if not insertion:
        failures.append("the routed side gives no clock insertion")
    for (clock, transition), (early, late, early_kind, late_kind) in sorted(insertion.items()):
        for kind, value, sink in (("min", early, early_kind), ("max", late, late_kind)):
            key = (clock, transition, kind)
            if key not in paths:
                failures.append(f"model has no {kind}_clock_tree_path {transition} on {clock}")
                continue
            difference = paths[key] - value
            print(f"  insertion {clock} {transition} {kind}: model {paths[key]:.1f} ps, routed {value:.1f} ps"
                  f" ({difference:+.2f}){', an estimate on an SRAM clock pin' if sink == 'estimate' else ''}")
            if abs(difference) > args.tolerance:
                failures.append(f"{clock} {transition} {kind} insertion differs by {difference:.1f} ps")

    print(f"tolerance {args.tolerance} ps")
    for text in failures[:20]:
        print(f"  {text}")
    if failures:
        print(f"{len(failures)} differences")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
