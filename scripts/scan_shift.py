#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys

CHAIN_LINE = re.compile(r"^scan chain (\d+): (\S+), (\d+) flops$")
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
SETTLE = 64
QN_PIN = re.compile(r"\.QN\(\s*([^()\s][^()]*?)\s*\)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def read_chains(specification, chains):
    """Reads PATH or PATH@OFFSET,...: a block's chains reach the top's ports at each offset."""
    path, _, offsets = specification.partition("@")
    offsets = [int(offset) for offset in offsets.split(",")] if offsets else [0]
    found = 0
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    with open(path) as log:
        for line in log:
            match = CHAIN_LINE.match(line.strip())
            if line.startswith("scan chain") and not match:
                fail(f"cannot read '{line.strip()}' in {path}")
            if match:
                index, clock, length = match.groups()
                found += 1
                for offset in offsets:
                    if offset + int(index) in chains:
                        fail(f"chain {offset + int(index)} is listed twice")
                    chains[offset + int(index)] = (clock, int(length))
    if not found:
        fail(f"no scan chain lines in {path}")


def delay_flop_outputs(text):
    """Give every flop output one time unit of delay."""
    # Gated clocks reach their flops a delta cycle after the ungated ones in a zero-delay
    # simulation, so a flop behind a clock gate would take its neighbour's new value and
    # the chain would shift two places in one edge.
    modules = []
    count = 0
    for body in re.split(r"(?<=endmodule)", text):
        extra = []

        def delayed(match):
            nonlocal count
            count += 1
            name = f"scan_shift_qn_{count}"
            extra.append(f"  wire {name};\n  assign #1 {match.group(1)} = {name};\n")
            return f".QN({name})"

        body = QN_PIN.sub(delayed, body)
        if extra:
            body = body.replace("endmodule", "".join(extra) + "endmodule")
        modules.append(body)
    return "".join(modules)


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.startswith("asap7sc7p5t_"))
    if not models:
        fail(f"no cell models in {folder}")
    return models


def testbench(top, chains, clocks, patterns, cycles):
    width = max(chains) + 1
    lines = [
        "module scan_tb;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "  logic scan_en = 1'b1;",
    ]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    # Inputs other than clocks, scan_en and scan_in are left undriven and read as zero.
    ports = ", ".join([f".{clock}({clock})" for clock in clocks] +
                      [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"])
    lines.append(f"  {top} dut ({ports});")
    for index, pattern in patterns.items():
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern_{index} = {cycles}'b{pattern[::-1]};")
        lines.append(f"  string seen_{index};")
    lines += ["  initial begin", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin"]
    for index in patterns:
        lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    for index in patterns:
        lines.append(f"      seen_{index} = {{seen_{index}, scan_out[{index}] === 1'b1 ? \"1\" : "
                     f"scan_out[{index}] === 1'b0 ? \"0\" : \"x\"}};")
    lines.append("    end")
    for index in patterns:
        lines.append(f"    $display(\"OUT {index} %s\", seen_{index});")
    lines += ["    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, top's last")
    parser.add_argument("--chains", action="append", required=True,
                        help="log with the flow's 'scan chain' lines, as PATH or PATH@OFFSET,...")
    parser.add_argument("--model", action="append", default=[], help="SRAM models")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    chains = {}
    for specification in arguments.chains:
        read_chains(specification, chains)
    clocks = sorted({clock for clock, _ in chains.values()})
    longest = max(length for _, length in chains.values())
    cycles = longest + SETTLE + 128
    os.makedirs(arguments.build, exist_ok=True)

    # Cell flavours share one function, so the copy names the kit's RVT models.
    sources = []
    for position, path in enumerate(arguments.netlist):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as netlist:
            text = delay_flop_outputs(FLAVOUR.sub(r"\1R", netlist.read()))
        copy = os.path.join(arguments.build, f"netlist_{position}_rvt.v")
        with open(copy, "w") as output:
            output.write(text)
        sources.append(copy)
    for path in arguments.model:
        if not os.path.isfile(path):
            fail(f"no model {path}")

    generator = random.Random(arguments.seed)
    patterns = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in sorted(chains)}
    bench = os.path.join(arguments.build, "scan_tb.sv")
    with open(bench, "w") as output:
        output.write(testbench(arguments.top, chains, clocks, patterns, cycles))

    # BUILD AND RUN
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(arguments.build, "obj_dir"), "-o", "scan_sim",
               bench, *arguments.model, *sources, *kit_models()]
    with open(os.path.join(arguments.build, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"Verilator build failed, see {log.name}")
    run = subprocess.run([os.path.join(arguments.build, "obj_dir", "scan_sim"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{arguments.seed}"], capture_output=True, text=True)
    with open(os.path.join(arguments.build, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    seen = {}
    for line in run.stdout.splitlines():
        match = re.match(r"OUT (\d+) ([01x]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)
    if run.returncode or set(seen) != set(chains):
        fail(f"simulation ended without every chain's output, see {arguments.build}/run.log")

    # CHECK
    # SDFH has only QN, so a chain of odd length returns the pattern inverted. After the edge
    # of cycle t the chain's output holds the bit shifted in at cycle t - length + 1.
    failed = 0
    print(f"scan shift: {arguments.top}, {len(chains)} chains, {cycles} shift cycles, seed {arguments.seed}")
    for index in sorted(chains):
        clock, length = chains[index]
        invert = length % 2
        expected = "".join(str(int(patterns[index][cycle - length + 1]) ^ invert)
                           for cycle in range(length - 1, cycles))
        observed = seen[index][length - 1:]
        errors = sum(1 for want, got in zip(expected, observed) if want != got)
        verdict = "ok" if errors == 0 else f"{errors} of {len(expected)} bits wrong"
        if errors:
            failed += 1
            for delay in range(1, cycles - SETTLE):
                shifted = "".join(str(int(patterns[index][cycle - delay + 1]) ^ invert)
                                  for cycle in range(delay - 1, cycles))
                if shifted[:SETTLE] and seen[index][delay - 1:][:len(shifted)] == shifted:
                    verdict += f", the output follows a chain of {delay}"
                    break
        print(f"  chain {index:2d} {clock:8s} {length:4d} flops, {'inverting' if invert else 'true'}: {verdict}")
    print(f"chains passing: {len(chains) - failed} of {len(chains)}")
    if failed:
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
