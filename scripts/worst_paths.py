#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


# PATH BLOCKS
PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$")
EXTERNAL = re.compile(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+(?:[\^v]\s+)?(input|output) external delay$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.+)\))?$")
DESCRIPTION = re.compile(r"^\s+\((.+)\)$")


def read_paths(path, path_type):
    """Every path of one report_checks report, in report order."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    paths = []
    block = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        match = POINT.match(line)
        if match and match.group(1) == "Startpoint":
            if block is not None:
                raise ReportError(f"{where}: a path starts before the last one gave its slack")
            block = {"start": match.group(2), "start_kind": match.group(3), "rows": [], "where": where}
            pending = "start_kind" if match.group(3) is None else None
            continue
        if block is None:
            if not line.strip() or line.startswith("[WARNING "):
                continue
            raise ReportError(f"{where}: unparsed line '{line}'")
        if pending:
            described = DESCRIPTION.match(line)
            if not described:
                raise ReportError(f"{where}: no description for the {pending.split('_')[0]} point")
            block[pending] = described.group(1)
            pending = None
            continue
        if match:
            block["end"] = match.group(2)
            block["end_kind"] = match.group(3)
            pending = "end_kind" if match.group(3) is None else None
            continue
        if line.startswith("Path Group: "):
            block["group"] = line[len("Path Group: "):].strip()
            continue
        if line.startswith("Path Type: "):
            if line.split()[-1] != path_type:
                raise ReportError(f"{where}: path type {line.split()[-1]} in a {path_type} report")
            block["type"] = path_type
            continue
        external = EXTERNAL.match(line)
        if external:
            block[external.group(2)] = float(external.group(1))
            continue
        pin = PIN_LINE.match(line)
        if pin:
            block["rows"].append((pin.group(1), pin.group(2)))
            continue
        if line.strip().endswith("data arrival time") and "arrival" not in block:
            block["arrival"] = len(block["rows"])
            continue
        slack = SLACK.match(line)
        if slack:
            block["slack"] = float(slack.group(1))
            paths.append(finish(block))
            block = None
    if block is not None:
        raise ReportError(f"{path}: the last path has no slack")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def finish(block):
    for key in ("end", "end_kind", "group", "type", "arrival"):
        if key not in block:
            raise ReportError(f"{block['where']}: the path has no {key.replace('_', ' ')}")
    rows = block["rows"][:block["arrival"]]
    if not rows:
        raise ReportError(f"{block['where']}: the path has no pins before its arrival time")
    end_pin, end_cell = rows[-1]
    start_cell = next((cell for pin, cell in rows if pin.rsplit("/", 1)[0] == block["start"]), None)
    return {
        "start": block["start"],
        "end": end_pin,
        "slack": block["slack"],
        "group": path_group(block, start_cell, end_pin, end_cell),
    }


# GROUPS
def point_kind(description, cell, where):
    if description.startswith("input port"):
        return "input port"
    if description.startswith("output port"):
        return "output port"
    if "gating-check" in description:
        return "clock gate"
    if "flip-flop" in description or "latch" in description:
        if cell is None:
            raise ReportError(f"{where}: no cell for a point described as '{description}'")
        return "reg" if "_ASAP7_" in cell else cell
    raise ReportError(f"{where}: unknown point '{description}'")


def clock_of(description, where):
    match = re.search(r"clocked by (\S+)$", description)
    if not match:
        raise ReportError(f"{where}: no clock in '{description}'")
    return match.group(1)


def budget(block, side):
    delay = block[side] * 1000
    return f" {delay:.0f} ps" if block["type"] == "max" else f", min {delay:.0f} ps"


def path_group(block, start_cell, end_pin, end_cell):
    where = block["where"]
    start = point_kind(block["start_kind"], start_cell, where)
    end = point_kind(block["end_kind"], end_cell, where)
    if start == "input port" and "input" not in block:
        raise ReportError(f"{where}: input path without an input external delay")
    if end == "output port" and "output" not in block:
        raise ReportError(f"{where}: output path without an output external delay")

    if start == "input port" and end == "output port":
        text = "port to port budget"
    elif start == "input port":
        text = f"input port budget{budget(block, 'input')}" + ("" if end == "reg" else f" into {end}")
    elif end == "output port":
        text = f"output port budget{budget(block, 'output')}" + ("" if start == "reg" else f" from {start}")
    else:
        text = f"{start} to {end}"
    if end_pin.endswith("/SI"):
        text += ", scan input"
    if block["group"] == "path delay":
        text = ("max-delay bound, " if block["type"] == "max" else "min-delay bound, ") + text

    launch = clock_of(block["start_kind"], where)
    capture = clock_of(block["end_kind"], where)
    clock = launch if launch == capture else f"{launch} to {capture}"
    return f"{text} ({clock})"


# RUN FOLDER
def worst_from_table(path):
    """The worst setup and hold slack that sign-off wrote beside the reports, in ns."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    worst = {}
    with path.open() as table:
        for line in table:
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise ReportError(f"{path}: unparsed line '{line.rstrip()}'")
                worst[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if side not in worst:
            raise ReportError(f"{path} gives no worst {side} slack")
    return worst


def read_run(folder):
    folder = Path(folder)
    record = folder / "report.json"
    if not record.is_file():
        raise ReportError(f"{record} is missing")
    figures = json.loads(record.read_text()).get("figures", {})
    scenes = sorted(re.fullmatch(r"setup_slack_(\w+)_(SS|TT|FF)_ns", key).groups()
                    for key in figures if re.fullmatch(r"setup_slack_(\w+)_(SS|TT|FF)_ns", key))
    if not scenes:
        raise ReportError(f"{record} gives no slack of any mode and corner, so the run did not time the layout")

    found = {"setup": [], "hold": []}
    for mode, corner in scenes:
        here = folder / "timing" / mode / corner
        worst = worst_from_table(here / "sta.tsv")
        for check, side, path_type in (("setup", "max", "max"), ("hold", "min", "min")):
            paths = read_paths(here / f"{check}.rpt", path_type)
            least = min(path["slack"] for path in paths)
            # The reports give four decimals of the table's six.
            if abs(least - worst[side]) > 0.00006:
                raise ReportError(f"{here}/{check}.rpt: worst slack {least:.4f} ns, the table gives {worst[side]:.6f} ns")
            for path in paths:
                found[check].append(dict(path, mode=mode, corner=corner))
    return found


def worst(paths, count):
    # The same path in several modes is shown once, with its modes.
    merged = {}
    for path in paths:
        key = (path["corner"], path["start"], path["end"], path["slack"], path["group"])
        merged.setdefault(key, dict(path, modes=[]))["modes"].append(path["mode"])
    return sorted(merged.values(), key=lambda path: (path["slack"], path["corner"], path["end"]))[:count]


def show(name, found, count):
    print(name)
    for check in ("setup", "hold"):
        print(f"  {count} worst {check} paths")
        print(f"    {'slack':>9}  {'mode':<10}  {'corner':<6}  {'group':<44}  start -> end")
        for path in worst(found[check], count):
            print(f"    {path['slack'] * 1000:+7.1f} ps  {','.join(path['modes']):<10}  {path['corner']:<6}  "
                  f"{path['group']:<44}  {path['start']} -> {path['end']}")


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of sign-off runs, from their timing reports")
    parser.add_argument("runs", nargs="+", help="sign-off run folders, such as build/signoff/journal")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    for index, folder in enumerate(args.runs):
        try:
            found = read_run(folder)
        except (ReportError, OSError, ValueError) as error:
            print(f"worst paths: {error}", file=sys.stderr)
            sys.exit(1)
        if index:
            print()
        show(f"{Path(folder).name} ({folder})", found, args.count)


if __name__ == "__main__":
    main()
