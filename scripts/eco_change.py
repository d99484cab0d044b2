#!/usr/bin/env python3
"""Turns an ECO's mapped added logic into the metal-only stage's change file.

usage: eco_change.py DELTA.json TOP BINDINGS SOURCE_NAME OUTPUT

DELTA.json is the added logic mapped to the island kinds (scripts/eco_delta.sh). Each input port bit
takes the net that a 'bind' line of BINDINGS gives it, and each output port bit moves the pins that
its 'load' lines name. Nets between new cells are declared in the change. A 'late PORT' line of
BINDINGS marks an input whose net arrives late: every cell on a path from it to a flop's input or
to an output port, and that flop, gets a 'first' line, so that the stage maps them ahead of the
other cells, next to the late net's driver.
"""
import json
import re
import sys

FLOP_KINDS = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}
CLOCK_PINS = {"CLK"}
# Output pins of the island kinds; the mapped netlist gives no pin directions for library cells
OUTPUT_PINS = {"Y", "QN"}


def fail(text):
    print(f"FAIL eco_change: {text}")
    sys.exit(1)


def database_name(name):
    """A netlist name in the form that the database and the stage use."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def net_of(pin):
    return "eco_" + pin.replace("/", "_").lower()


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_change.py DELTA.json TOP BINDINGS SOURCE_NAME OUTPUT")
    delta_path, top, bindings_path, source_name, output_path = sys.argv[1:]
    module = json.load(open(delta_path))["modules"].get(top)
    if module is None:
        fail(f"{delta_path} holds no module {top}")

    nets = {}
    loads = {}
    late = []
    for number, line in enumerate(open(bindings_path).read().splitlines(), 1):
        words = line.split("#", 1)[0].split(None, 3)
        if not words:
            continue
        if words[0] == "bind":
            if len(words) < 4 or words[2] == "?":
                fail(f"{bindings_path} line {number} binds no net: {line}")
            nets[words[1]] = database_name(words[2].lstrip("~"))
        elif words[0] == "load":
            if len(words) != 3 or "/" not in words[2]:
                fail(f"{bindings_path} line {number} does not parse: {line}")
            instance, pin = words[2].rsplit("/", 1)
            loads.setdefault(words[1], []).append(f"{database_name(instance)}/{pin}")
        elif words[0] == "late":
            if len(words) != 2:
                fail(f"{bindings_path} line {number} does not parse: {line}")
            late.append(words[1])

    # Port bits
    bit_names = {}
    input_bits = {}
    clocks = {}
    for port, fields in module["ports"].items():
        bits = fields["bits"]
        for index, bit in enumerate(bits):
            name = port if len(bits) == 1 else f"{port}[{index}]"
            if fields["direction"] == "input":
                if port.startswith("clk_"):
                    clocks[bit] = port
                    continue
                if name not in nets:
                    fail(f"input {name} has no bound net")
                bit_names[bit] = ("input", nets[name])
                input_bits[name] = bit
            elif fields["direction"] == "output":
                if name not in loads:
                    fail(f"output {name} moves no pin")
                bit_names[bit] = ("output", name)
            else:
                fail(f"port {port} is {fields['direction']}")

    # Cells
    cells = []
    counter = 0
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind.startswith("TIE") or kind.startswith("$"):
            fail(f"cell {cell_name} of kind {kind} can't be mapped onto a spare")
        if kind in FLOP_KINDS:
            label = cell_name.lstrip("\\").split("$")[0]
            label = re.sub(r"[^A-Za-z0-9_]", "_", label).strip("_")
        else:
            counter += 1
            label = f"gate_{counter}"
        cells.append((label, kind, cell))

    drivers = {}
    for label, kind, cell in cells:
        for pin, bits in cell["connections"].items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = f"{label}/{pin}"

    # Cells on the paths of the late inputs, up to and including the first flop
    bit_loads = {}
    for label, kind, cell in cells:
        for pin, bits in cell["connections"].items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            for bit in bits:
                bit_loads.setdefault(bit, []).append(label)
    kinds = {label: kind for label, kind, _ in cells}
    outputs_of = {}
    for label, kind, cell in cells:
        outputs_of[label] = [bit for pin, bits in cell["connections"].items() if pin in OUTPUT_PINS for bit in bits]
    late_bits = []
    for name in late:
        if name not in input_bits:
            fail(f"late input {name} is no bound input port")
        late_bits.append(input_bits[name])
    first = set()
    frontier = list(late_bits)
    while frontier:
        bit = frontier.pop()
        for label in bit_loads.get(bit, []):
            if label in first:
                continue
            first.add(label)
            if kinds[label] not in FLOP_KINDS:
                frontier.extend(outputs_of[label])

    lines = [f"# Generated by scripts/eco_change.py from {source_name} and its bindings; do not edit.",
             "# Added cells, nets between them, their inputs on released nets, and the released pins",
             "# that move onto their outputs"]
    declared = set()
    declarations = []
    body = []
    for label, kind, cell in cells:
        domain = ""
        if kind in FLOP_KINDS:
            clock = cell["connections"]["CLK"][0]
            if clock not in clocks:
                fail(f"flop {label} has no clock port on its CLK")
            domain = " " + clocks[clock]
            kind = FLOP_KINDS[kind]
        body.append(f"cell {label} {kind}{domain}")
        if label in first:
            body.append(f"first {label}")
        for pin, bits in cell["connections"].items():
            if pin in CLOCK_PINS and domain:
                continue
            bit = bits[0]
            if isinstance(bit, str):
                fail(f"{label}/{pin} is tied to {bit}")
            if pin in OUTPUT_PINS:
                if bit in bit_names and bit_names[bit][0] == "input":
                    fail(f"{label}/{pin} drives an input port")
                net = net_of(f"{label}/{pin}")
                declarations.append(f"net {net}")
                body.append(f"connect {label}/{pin} {net}")
                declared.add(bit)
                continue
            if bit in bit_names and bit_names[bit][0] == "input":
                body.append(f"connect {label}/{pin} {bit_names[bit][1]}")
            elif bit in drivers:
                body.append(f"connect {label}/{pin} {net_of(drivers[bit])}")
            else:
                fail(f"{label}/{pin} is on a net that nothing drives")
    for bit, (direction, name) in bit_names.items():
        if direction != "output":
            continue
        if bit not in drivers:
            fail(f"output {name} has no driving cell")
        for pin in loads[name]:
            body.append(f"move {pin} {net_of(drivers[bit])}")
    with open(output_path, "w") as output:
        output.write("\n".join(lines + [""] + declarations + [""] + body) + "\n")
    flops = sum(1 for _, kind, _ in cells if kind in FLOP_KINDS)
    print(f"eco_change: {len(cells)} cells ({flops} flops) written to {output_path}")


if __name__ == "__main__":
    main()
