#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


def fail(text):
    print(f"FAIL: {text}")
    print("FAIL")
    sys.exit(1)


def read_lef(path):
    macro = {"pins": {}, "obs": defaultdict(list), "size": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pin = layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if len(box) != 4 or layer is None:
                fail(f"{path}:{number}: unparsed RECT")
            if in_obs:
                macro["obs"][layer].append(box)
            elif pin is not None:
                pin["shapes"].add((layer,) + box)
            else:
                fail(f"{path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) == 1:
            in_obs = False if in_obs else in_obs
    if macro["size"] is None:
        fail(f"{path} has no SIZE")
    return macro


def read_def(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail(f"{path} has no DIEAREA")
    pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not pins_section:
        fail(f"{path} has no PINS section")
    pins = {}
    for entry in re.split(r";\s*\n", pins_section.group(1) + "\n"):
        head = re.search(r"- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", entry)
        if not head:
            if entry.strip():
                fail(f"unparsed pin entry: {entry.strip()[:80]}")
            continue
        name = head.group(1)
        pin = pins.setdefault(name, {"direction": head.group(2), "use": head.group(3), "shapes": set()})
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                fail(f"pin {name}: only placed pins in orientation N are read")
            dx, dy = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pin["shapes"].add((layer, int(x0) + dx, int(y0) + dy, int(x1) + dx, int(y1) + dy))
    special = defaultdict(list)
    nets = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not nets:
        fail(f"{path} has no SPECIALNETS section")
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", nets.group(1)):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        special[layer].append((int(width), int(x0), int(y0), int(x1), int(y1)))
    return tuple(int(value) for value in die.groups()), pins, special


def reserved_lines(rules_path):
    lines = {}
    for layer, axis, offset, period in re.findall(
            r"set product_reserved\((\S+)\) \{(\S+) (\S+) (\S+)", open(rules_path).read()):
        lines[layer] = (axis, round(float(offset) * 1000), round(float(period) * 1000))
    if not lines:
        fail(f"{rules_path} names no reserved tracks")
    return lines


def layer_rules(tech_path):
    rules = {}
    for layer, body in re.findall(r"\nLAYER (\S+)\n(.*?)\nEND \1", open(tech_path).read(), re.S):
        width = re.search(r"\n\s*WIDTH ([\d.]+) ;", body)
        spacing = re.search(r"\n\s*SPACING ([\d.]+) ;", body)
        if width and spacing:
            rules[layer] = (round(float(width.group(1)) * 1000), round(float(spacing.group(1)) * 1000))
    return rules


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def covered(point, boxes_by_cell, cell):
    x, y = point
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes_by_cell.get((x // cell, y // cell), ()))


def index_boxes(boxes, cell):
    grid = defaultdict(list)
    for box in boxes:
        x0, y0, x1, y1 = box
        for i in range(x0 // cell, x1 // cell + 1):
            for j in range(y0 // cell, y1 // cell + 1):
                grid[(i, j)].append(box)
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rules", required=True, help="the product platform's rules.tcl")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    die, pins, special = read_def(args.def_path)
    reserved = reserved_lines(args.rules)
    widths = layer_rules(args.tech)
    failures = []
    print(f"abstract {args.lef} against {args.def_path}")

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(round(value * 1000) for value in macro["size"])
    print(f"outline: LEF {macro['size'][0]} x {macro['size'][1]} um, DEF {width / 1000} x {height / 1000} um")
    if size != (width, height):
        failures.append("outline differs")

    # PINS
    lef_pins, def_pins = macro["pins"], pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is not in the DEF")
    shape_count = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, ref = lef_pins[name], def_pins[name]
        if lef["direction"] != ref["direction"]:
            failures.append(f"pin {name}: direction {lef['direction']}, DEF {ref['direction']}")
        if lef["shapes"] != ref["shapes"]:
            extra = sorted(lef["shapes"] - ref["shapes"])[:1]
            lost = sorted(ref["shapes"] - lef["shapes"])[:1]
            failures.append(f"pin {name}: shapes differ (LEF only {extra}, DEF only {lost})")
        shape_count += len(ref["shapes"])
        if ref["use"] in ("POWER", "GROUND") and any(shape[0] != "M9" for shape in ref["shapes"]):
            failures.append(f"supply pin {name} has shapes off M9")
    signal_pins = sum(1 for pin in def_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF ({signal_pins} signal), "
          f"{shape_count} shapes compared")

    # SIGNAL LAYERS
    die_area = width * height
    for layer in SIGNAL_LAYERS:
        boxes = macro["obs"].get(layer, [])
        holes = 0
        for pin in lef_pins.values():
            for shape in pin["shapes"]:
                if shape[0] != layer:
                    continue
                for box in boxes:
                    if box[0] < shape[3] and shape[1] < box[2] and box[1] < shape[4] and shape[2] < box[3]:
                        failures.append(f"{layer} obstruction covers a pin shape at {shape[1:]}")
                        break
                holes += 1
        free = 1 - area(boxes) / die_area
        lines = 0
        if layer in reserved:
            axis, offset, period = reserved[layer]
            low, high = (die[1], die[3]) if axis == "y" else (die[0], die[2])
            positions = range(offset + ((low - offset) // period) * period, high, period)
            positions = [value for value in positions if low <= value < high]
            for value in positions:
                if axis == "y":
                    blocked = any(y0 < value < y1 for x0, y0, x1, y1 in boxes)
                else:
                    blocked = any(x0 < value < x1 for x0, y0, x1, y1 in boxes)
                if blocked:
                    failures.append(f"{layer} reserved track {axis} = {value / 1000} um is obstructed")
            for name, pin in lef_pins.items():
                for shape in pin["shapes"]:
                    low_edge, high_edge = (shape[2], shape[4]) if axis == "y" else (shape[1], shape[3])
                    first = offset + -(-(low_edge - offset) // period) * period
                    if shape[0] == layer and first <= high_edge:
                        failures.append(f"pin {name} lies on a reserved {layer} track")
            lines = len(positions)
        # Open are the pin windows and, on M6 and M7, one wire and its spacing each side of every
        # reserved line. Anything more than 1% of the outline beyond that is a gap.
        limit = 0.01
        if layer in reserved:
            if layer not in widths:
                failures.append(f"no width and spacing of {layer} in {args.tech}")
            else:
                slot = widths[layer][0] + 2 * widths[layer][1]
                limit += lines * slot * ((die[2] - die[0]) if reserved[layer][0] == "y" else (die[3] - die[1])) / die_area
        print(f"  {layer}: {len(boxes)} obstructions, {100 * free:.2f}% open, {holes} pin shapes clear"
              + (f", {lines} reserved tracks open" if lines else ""))
        if free > limit:
            failures.append(f"{layer} is open over {100 * free:.1f}% of the outline")

    # SUPPLY LAYERS
    for layer in SUPPLY_LAYERS:
        boxes = macro["obs"].get(layer, [])
        supply_pin_boxes = [shape[1:] for pin in lef_pins.values() if pin["use"] in ("POWER", "GROUND")
                            for shape in pin["shapes"] if shape[0] == layer]
        cell = 5000
        grid = index_boxes(boxes + supply_pin_boxes, cell)
        missing = 0
        for width_nm, x0, y0, x1, y1 in special[layer]:
            point = ((x0 + x1) // 2, (y0 + y1) // 2)
            if not covered(point, grid, cell):
                missing += 1
        closed = area(boxes) / die_area
        print(f"  {layer}: {len(boxes)} obstructions, {100 * closed:.2f}% closed, "
              f"{len(special[layer])} supply wires of the DEF, {missing} uncovered")
        if not special[layer]:
            failures.append(f"the DEF has no supply wires on {layer}")
        if missing:
            failures.append(f"{missing} supply wires on {layer} lie outside the obstructions and supply pins")
        if closed > 0.9:
            failures.append(f"{layer} is closed over {100 * closed:.1f}% of the outline")
    for layer in sorted(set(macro["obs"]) - set(SIGNAL_LAYERS) - set(SUPPLY_LAYERS)):
        print(f"  {layer}: {len(macro['obs'][layer])} obstructions")

    for text in failures[:20]:
        print(f"  {text}")
    if failures:
        print(f"{len(failures)} faults")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
