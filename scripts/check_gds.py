#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", action="append", default=[], metavar="NAME=COUNT",
                        help="a cell that must be placed COUNT times in the whole hierarchy")
    parser.add_argument("--abstract", action="append", default=[], metavar="NAME=COUNT",
                        help="a cell placed COUNT times that the kit gives as an abstract, with no layout")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: cannot read {args.gds}: {error}")
        print("FAIL")
        sys.exit(1)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS {args.gds}: top cells {', '.join(tops)}, {layout.cells()} cells")
    if tops != [args.top]:
        failures.append(f"the top cell is not {args.top} alone")
    top = layout.cell(args.top)
    for spec, drawn in [(spec, True) for spec in args.cell] + [(spec, False) for spec in args.abstract]:
        name, count = spec.split("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
        placed = 0
        if top is not None:
            iterator = top.begin_instances_rec()
            while not iterator.at_end():
                if iterator.inst_cell().cell_index() == cell.cell_index():
                    placed += 1
                iterator.next()
        print(f"  {name}: placed {placed} times, shapes on {shapes} layers")
        if placed != int(count):
            failures.append(f"{name} is placed {placed} times, not {count}")
        if drawn and not shapes:
            failures.append(f"{name} holds no shapes")
        if not drawn:
            print(f"    {name} stands as an empty cell: the kit has no layout of it")
    for text in failures:
        print(f"  {text}")
    if failures:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
