#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches.

Reads the released and the changed synthesized netlists and the report of
their equivalence check, and writes a Tcl file for the layout ECO: the new
registers, the changed ones, and every gate of their fan-in cones in the
changed netlist, with the registers, ports and macro pins where the cones
start.
"""

import argparse
import json
import re
import sys

MACROS = {"decoder_slice", "fakeram7_256x256", "fakeregfile_128x64"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def parse(path):
    """Instances as {name: (master, {pin: net})} and the input ports."""
    cells = {}
    inputs = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        name = match.group(4)
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
        else:
            inputs.add(name)
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]\.\$]*)\s*\((.*?)\);", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^\s\)]*)\s*\)", body):
            connection = pin.group(2).strip()
            if connection.startswith("{"):
                bits = [bit.strip() for bit in connection.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            else:
                pins[pin.group(1)] = connection
        cells[name.lstrip("\\")] = (master, pins)
    return cells, inputs


def is_register(master):
    return bool(REGISTER.match(master))


def drivers_of(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and (master not in MACROS and pin in CELL_OUTPUTS or master in MACROS and pin_is_output(master, pin)):
                driver[net] = (name, pin)
    return driver


MACRO_OUTPUTS = {}


def pin_is_output(master, pin):
    return pin.split("[")[0] in MACRO_OUTPUTS.get(master, set())


def read_macro_outputs(libs):
    """Output pins of the macros, from their Liberty files."""
    for lib in libs:
        cell = None
        pin = None
        for line in open(lib):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell in MACROS and pin and found.group(1) == "output":
                MACRO_OUTPUTS.setdefault(cell, set()).add(pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--equivalence", required=True, help="report of the released against the changed netlist")
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco", help="start of the names of the new nets and gates")
    arguments = parser.parse_args()

    read_macro_outputs(arguments.macro_lib)
    released, _ = parse(arguments.released)
    changed, inputs = parse(arguments.changed)
    driver = drivers_of(changed)

    # CHANGED REGISTERS
    # New registers, registers whose next state the check found different,
    # and registers that read a new one, whose next state it could not
    # compare.
    released_registers = {name for name, (master, _) in released.items() if is_register(master)}
    changed_registers = {name for name, (master, _) in changed.items() if is_register(master)}
    new_registers = sorted(changed_registers - released_registers)
    removed_registers = sorted(released_registers - changed_registers)
    if removed_registers:
        sys.exit(f"registers removed by the change are not handled: {removed_registers[:5]}")

    # Every compare point must be decided: an undecided register may differ,
    # and its cone would then be missing from the ECO.
    report = json.load(open(arguments.equivalence))
    diagnosis = report.get("diagnosis")
    if diagnosis is None or "failing" not in diagnosis:
        sys.exit(f"{arguments.equivalence} lists no differing points")
    if diagnosis.get("undecided", 0) != 0:
        sys.exit(f"{arguments.equivalence}: {diagnosis['undecided']} compare points undecided")
    different = set()
    for point in report.get("diagnosis", {}).get("failing", []):
        name, _, pin = point["candidate"].rpartition(":")
        if name not in changed_registers or pin != "data":
            sys.exit(f"a differing point that is not a register's data: {point['candidate']}")
        different.add(name)

    def cone(register):
        """Gates, leaves and nets of the fan-in of the register's D pin."""
        gates, leaves = [], {}
        seen = set()
        stack = [changed[register][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                leaves[net] = ("port", net, "")
                continue
            if net not in driver:
                sys.exit(f"net {net} in the cone of {register} has no driver")
            name, pin = driver[net]
            master, pins = changed[name]
            if is_register(master) or master in MACROS:
                leaves[net] = ("pin", name, pin)
                continue
            gates.append(name)
            for input_pin, input_net in pins.items():
                if input_pin not in CELL_OUTPUTS:
                    stack.append(input_net)
        return gates, leaves

    loads = {}
    for name, (master, pins) in changed.items():
        for pin, net in pins.items():
            if (name, pin) != driver.get(net):
                loads.setdefault(net, []).append((name, pin))
    readers = set()
    stack = [changed[name][1]["QN"] for name in new_registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = changed[name]
            if is_register(master):
                if pin != "D":
                    sys.exit(f"a new register drives {name}/{pin}, which is not a data pin")
                readers.add(name)
            elif master in MACROS:
                sys.exit(f"a new register drives the macro pin {name}/{pin}")
            else:
                stack += [out for out_pin, out in pins.items() if out_pin in CELL_OUTPUTS]
    touched = sorted(set(new_registers) | different | readers)

    # CONES
    gates, leaves = [], {}
    for register in touched:
        register_gates, register_leaves = cone(register)
        gates += [gate for gate in register_gates if gate not in gates]
        leaves.update(register_leaves)

    local = {}

    def local_net(net):
        return local.setdefault(net, f"{arguments.prefix}_net_{len(local)}")

    with open(arguments.out, "w") as out:
        out.write(f"# Written by flow/vouvray_fec/eco_cones.py from {arguments.changed}\n")
        out.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = changed[name]
            siblings = [other for other in released_registers
                        if changed.get(other, (None, {}))[1].get("CLK") == pins["CLK"]]
            sibling = max(siblings, key=lambda other: (len(common_prefix(other, name)), other))
            out.write(f"    {{{{{name}}} {master} {{{sibling}}} {local_net(pins['QN'])}}}\n")
        out.write("}\nset eco_registers {\n")
        for name in touched:
            out.write(f"    {{{{{name}}} {local_net(changed[name][1]['D'])}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net, (kind, reference, pin) in sorted(leaves.items()):
            if kind == "pin" and reference in new_registers:
                continue
            out.write(f"    {{{local_net(net)} {kind} {{{reference}}} {{{pin}}}}}\n")
        out.write("}\nset eco_gates {\n")
        for index, name in enumerate(gates):
            master, pins = changed[name]
            connections = " ".join(f"{pin} {local_net(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{arguments.prefix}_cell_{index} {master} {{{connections}}}}}\n")
        out.write("}\n")

    with open(arguments.summary, "w") as summary:
        summary.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            summary.write(f"  {name}\n")
        summary.write(f"registers found different: {len(different)}\n")
        for name in sorted(different):
            summary.write(f"  {name}\n")
        summary.write(f"registers that read a new one: {len(readers)}\n")
        for name in sorted(readers):
            summary.write(f"  {name}\n")
        summary.write(f"gates in the cones: {len(gates)}\n")
        summary.write(f"cone inputs: {len(leaves)}\n")
    print(open(arguments.summary).read(), end="")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
