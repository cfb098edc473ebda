#!/usr/bin/env python3
"""Power breakdown of sign-off runs by kind and unit, as reStructuredText tables.

Reads report.json, power/instances.tsv and activity/activity.tcl of each sign-off output
folder given, and fails when any of them is missing or holds a line it cannot read.
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

KINDS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw", "macro_power_mw"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: unread activity line")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_instances(path):
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"{path}: no instance table")
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            try:
                row[key] = float(row[key]) * 1e3
            except (TypeError, ValueError):
                fail(f"{path}: unread power of {row.get('instance')}")
    return rows


def unit_of(name):
    # Flops keep their RTL names; a unit is the instance path down to two levels.
    path = name.split("$")[0]
    parts = [re.sub(r"\[.*", "", part) for part in path.split(".")[:-1]]
    if not parts:
        return "level's own registers"
    return ".".join(parts[:2])


def group_of(row, sequential):
    name, cell = row["instance"], row["cell"]
    if cell.startswith("fakeram") or cell == "journal_bank":
        return "macro"
    if re.match(r"(DECAP|FILLER|TAPCELL)", cell):
        return "fill, decap and taps"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("spare_") or name.startswith("u_revision"):
        return "spares and revision ties"
    if cell in sequential:
        return "registers: " + unit_of(name)
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|split|input|output|load_slew|remap|port_buffer|wire)\d*", name):
        return "repair and port buffers"
    return "combinational cells (unnamed after synthesis)"


def breakdown(folder):
    for part in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (folder / part).is_file():
            fail(f"{folder}: no {part}")
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ["power_mw"] + KINDS:
        if key not in figures:
            fail(f"{folder}: report.json has no {key}")
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    clock_rate = max(rate for name, (rate, _) in activity.items() if name.endswith(".CLK"))

    sequential = {row["cell"] for row in rows if re.match(r"(SDF|DFF|ASYNC|DHL|DLL)", row["cell"])}
    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    sram = []
    for row in rows:
        group = group_of(row, sequential)
        entry = groups[group]
        entry[0] += 1
        entry[1] += row["total_w"]
        if row["cell"] in sequential:
            clock = activity.get(row["instance"] + ".CLK")
            if clock is None:
                fail(f"{folder}: no clock activity for {row['instance']}")
            if clock[0] >= 0.99 * clock_rate:
                entry[2] += 1
                entry[3] += row["total_w"]
        if row["cell"].startswith("fakeram"):
            enable = activity.get(row["instance"] + ".ce_in")
            clock = activity.get(row["instance"] + ".clk")
            if enable is None or clock is None:
                fail(f"{folder}: no activity for {row['instance']}")
            sram.append((row["instance"], row["cell"], enable[1], clock[0] / clock_rate, row["internal_w"],
                         row["switching_w"], row["leakage_w"]))
    return report.get("name", folder.name), figures, groups, sram, clock_rate


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders")
    parser.add_argument("--run", required=True, help="the run that made the reports")
    parser.add_argument("--groups", help="configurations whose cells are tabled by group, comma-separated (default: all)")
    arguments = parser.parse_args()

    results = [breakdown(folder) for folder in arguments.folders]
    out = [f".. Generated by scripts/power_breakdown.py from the sign-off reports of run {arguments.run}.\n"]

    out.append(f"Power by kind (mW), sign-off's power check on the workload run, {arguments.run}:\n")
    out.append(table(["Configuration", "power", "clock", "sequential", "combinational", "leakage", "macros",
                      "own cells"],
                     [[name, f"{f['power_mw']:.2f}"] + [f"{f[key]:.2f}" for key in KINDS] +
                      [f"{f['power_mw'] - f['macro_power_mw']:.2f}"] for name, f, *_ in results]))

    out.append(f"SRAMs: share of cycles enabled in the workload and the view's energy (mW), {arguments.run}:\n")
    rows = []
    for name, _, _, sram, _ in results:
        for instance, cell, enabled, clocked, internal, switching, leakage in sram:
            rows.append([name, instance, cell, f"{100 * enabled:.1f}%", f"{100 * clocked:.0f}%", f"{internal:.3f}",
                         f"{switching:.3f}", f"{leakage:.3f}"])
    out.append(table(["Configuration", "Instance", "Macro", "ce high", "clocked", "internal", "switching",
                      "leakage"], rows))

    out.append(f"Cells by group (mW), {arguments.run}. Registers are grouped by unit; free-running registers "
               "are clocked on every edge:\n")
    for name, _, groups, _, _ in results:
        if arguments.groups and name not in arguments.groups.split(","):
            continue
        rows = []
        for group, (count, power, free, free_power) in sorted(groups.items(), key=lambda item: -item[1][1]):
            if group == "fill, decap and taps" or power < 0.005:
                continue
            registers = group.startswith("registers")
            rows.append([group, count, f"{power:.3f}", free if registers else "", f"{free_power:.3f}" if registers else ""])
        out.append(f"{name}:\n")
        out.append(table(["Group", "Cells", "Power", "Free-running", "Their power"], rows))
    print("\n".join(out))


if __name__ == "__main__":
    main()
