#!/usr/bin/env python3
"""Writes a copy of a routed netlist that a zero-delay simulation with the kit's RVT models can run."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
QN_PIN = re.compile(r"\.QN\(\s*([^()\s][^()]*?)\s*\)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--delay-ns", default="0.005")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error}")
    if "module journal_bank" not in text:
        fail(f"{arguments.netlist} holds no module journal_bank")

    # Every flavour shares its function with the RVT cell of the same name.
    text, renamed = FLAVOUR.subn(r"\1R", text)

    # Gated clocks reach their flops a delta cycle after the free ones, so each flop output
    # gets a few picoseconds of delay to keep a gated flop from taking its neighbour's new value.
    flops = 0
    modules = []
    for body in re.split(r"(?<=endmodule)", text):
        wires = []

        def delayed(match):
            nonlocal flops
            flops += 1
            name = f"sim_qn_{flops}"
            wires.append(f"  wire {name};\n  assign #{arguments.delay_ns} {match.group(1)} = {name};\n")
            return f".QN({name})"

        body = QN_PIN.sub(delayed, body)
        if wires:
            body = body.replace("endmodule", "".join(wires) + "endmodule")
        modules.append(body)
    if not flops:
        fail(f"no flop outputs in {arguments.netlist}")

    with open(arguments.copy, "w") as copy:
        copy.write("`timescale 1ns/1ps\n" + "".join(modules))
    print(f"{arguments.copy}: {renamed} cells renamed to RVT, {flops} flop outputs delayed by {arguments.delay_ns} ns")


if __name__ == "__main__":
    main()
