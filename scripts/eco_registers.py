#!/usr/bin/env python3
"""New and changed flip-flops of an ECO netlist"""

import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

WIDTH = 4096
PASSES = 16
MASK = (1 << WIDTH) - 1
TOP = "carluke_cps"


def libraries():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    sequential = [f"{folder}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib" for vt in ("LVT", "SLVT")]
    sequential.append(f"{folder}/fakeram_256x64.lib")
    combinational = [f"{folder}/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"
                     for group, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"),
                                         ("INVBUF", "220122"))
                     for vt in ("LVT", "SLVT")]
    for path in sequential + combinational:
        if not os.path.exists(path):
            sys.exit(f"eco_registers: library {path} not found")
    return sequential, combinational


def flatten(netlist, folder):
    # Keep flip-flops, clock gates and SRAMs as cells and turn every other cell into gates
    sequential, combinational = libraries()
    output = os.path.join(folder, "netlist.json")
    commands = [f"read_liberty -lib {path}" for path in sequential]
    commands += [f"read_liberty -ignore_miss_func {path}" for path in combinational]
    commands += [f"read_verilog {netlist}", f"hierarchy -top {TOP}", "setattr -mod -unset keep_hierarchy",
                 "flatten", f"write_json {output}"]
    print(f"eco_registers: flattening {netlist} with Yosys", file=sys.stderr)
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True, stdout=subprocess.DEVNULL)
    with open(output) as handle:
        return json.load(handle)["modules"][TOP]


def register_name(cell):
    name = cell.lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def random_word(label):
    return random.Random(hashlib.sha256(label.encode()).digest()).getrandbits(WIDTH)


def evaluate(module, step):
    # Find the driver of every bit
    driver = {}
    flops = {}
    for name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    driver[bit] = (name, port, index)
        if cell["type"].startswith("DFF"):
            flops[register_name(name)] = cell

    # Give every source its own random patterns
    # A flip-flop's state is named by its register, so QN is its inverse in both netlists.
    values = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for port, entry in module["ports"].items():
        if entry["direction"] == "input":
            for index, bit in enumerate(entry["bits"]):
                values[bit] = random_word(f"{step} port {port}[{index}]")
    for bit, (name, port, index) in driver.items():
        cell = module["cells"][name]
        if not cell["type"].startswith("$_"):
            if cell["type"].startswith("DFF"):
                values[bit] = random_word(f"{step} flop {register_name(name)}") ^ MASK
            else:
                values[bit] = random_word(f"{step} cell {register_name(name)} {port}[{index}]")

    # Evaluate the gates in order of their inputs
    def gate(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in driver:
                values[top] = random_word(f"{step} undriven {top}")
                stack.pop()
                continue
            cell = module["cells"][driver[top][0]]
            inputs = [cell["connections"][port][0] for port in ("A", "B", "S") if port in cell["connections"]]
            missing = [item for item in inputs if item not in values]
            if missing:
                stack.extend(missing)
                continue
            operands = [values[item] for item in inputs]
            kind = cell["type"]
            if kind == "$_NOT_":
                values[top] = operands[0] ^ MASK
            elif kind == "$_AND_":
                values[top] = operands[0] & operands[1]
            elif kind == "$_OR_":
                values[top] = operands[0] | operands[1]
            elif kind == "$_XOR_":
                values[top] = operands[0] ^ operands[1]
            elif kind == "$_MUX_":
                values[top] = (operands[0] & ~operands[2] | operands[1] & operands[2]) & MASK
            else:
                sys.exit(f"eco_registers: no model for gate {kind}")
            stack.pop()
        return values[bit]

    # Sign each flip-flop by its data and its clock
    # A flip-flop behind a clock gate also carries the gate's enable.
    signatures = {}
    for name, cell in flops.items():
        data = gate(cell["connections"]["D"][0])
        clock_bit = cell["connections"]["CLK"][0]
        if clock_bit not in driver:
            clock = [port for port, entry in module["ports"].items() if clock_bit in entry["bits"]]
        elif module["cells"][driver[clock_bit][0]]["type"].startswith("ICG"):
            clock_gate = module["cells"][driver[clock_bit][0]]
            clock = [register_name(driver[clock_bit][0]), gate(clock_gate["connections"]["ENA"][0]),
                     gate(clock_gate["connections"]["SE"][0]), gate(clock_gate["connections"]["CLK"][0])]
        else:
            clock = [gate(clock_bit)]
        signatures[name] = hashlib.sha256(f"{data} {clock}".encode()).hexdigest()
    return signatures


def sign(module):
    # Run the random patterns in passes to keep the memory small
    signatures = {}
    for step in range(PASSES):
        print(f"eco_registers: pattern pass {step + 1} of {PASSES}", file=sys.stderr)
        for name, digest in evaluate(module, step).items():
            signatures[name] = signatures.get(name, "") + digest[:8]
    return signatures


def groups(names):
    # Collect the bits of each register into ranges
    registers = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        registers.setdefault(base, []).append(bit)
    lines = []
    for base in sorted(registers):
        bits = registers[base]
        if bits == [None]:
            lines.append((base, 1))
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        ranges = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if bit is not None:
                start = previous = bit
        lines.append((f"{base}[{','.join(reversed(ranges))}]", len(bits)))
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_registers.py RELEASE_NETLIST ECO_NETLIST")
    release, eco = sys.argv[1], sys.argv[2]
    with tempfile.TemporaryDirectory() as folder:
        before = sign(flatten(release, folder))
        after = sign(flatten(eco, folder))

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(after) & set(before) if after[name] != before[name])
    with open(release, "rb") as handle:
        release_digest = hashlib.sha256(handle.read()).hexdigest()[:16]

    print("# Written by scripts/eco_registers.py. Do not edit.")
    print(f"# Flip-flops of {eco} against the release netlist (sha256 {release_digest}...).")
    print(f"# A cone counts as changed when its data or clock enable differs over {WIDTH * PASSES} random patterns.")
    print(f"# {len(before)} flip-flops before, {len(after)} after: {len(added)} new, {len(changed)} changed, "
          f"{len(removed)} removed.")
    for kind, names in (("new", added), ("changed", changed), ("removed", removed)):
        for register, count in groups(names):
            print(f"{kind:8s} {register:60s} {count}")
    print(f"eco_registers: {len(added)} new, {len(changed)} changed and {len(removed)} removed flip-flops",
          file=sys.stderr)


if __name__ == "__main__":
    main()
