#!/usr/bin/env python3
"""Applies a metal-only ECO's change file to a flat netlist, as the stage would connect it.

usage: eco_apply.py NETLIST.v CHANGE.eco OUTPUT.v

Each new cell of the change becomes an instance named by its label (a flop with its scan pins tied
low and its clock on the domain's port), its inputs on the nets that the change names, and each
moved pin of an existing instance goes onto its new source. The result is the netlist that the
stage's database should hold, apart from which spare carries each cell, for checking the change's
function before its layout (scripts/eco_regs_equiv.py). The change's grammar is the stage's
(flow/metal_eco_change.tcl); a line that does not parse, a pin that names nothing, or a moved pin
that is not found fails.
"""
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "CON", "SN"}
FLOP = re.compile(r"^S?DFF|^SDFH")


def fail(text):
    print(f"FAIL eco_apply: {text}")
    sys.exit(1)


def escaped(name):
    name = name.replace("\\[", "[").replace("\\]", "]")
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name.lstrip("\\") + " "


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_apply.py NETLIST.v CHANGE.eco OUTPUT.v")
    netlist_path, change_path, output_path = sys.argv[1:]
    text = open(netlist_path).read()
    cells = {}
    order = []
    declared = []
    connects = []
    moves = []
    for number, line in enumerate(open(change_path).read().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) in (3, 4):
            cells[words[1]] = {"kind": words[2], "domain": words[3] if len(words) == 4 else "", "pins": {}}
            order.append(words[1])
        elif words[0] == "net" and len(words) == 2:
            declared.append(words[1])
        elif words[0] == "connect" and len(words) == 3:
            connects.append((number, words[1], words[2]))
        elif words[0] == "move" and len(words) == 3:
            moves.append((number, words[1], words[2]))
        elif words[0] == "first" and len(words) == 2:
            continue
        else:
            fail(f"{change_path} line {number} does not parse: {line}")

    # Nets of existing pins: INSTANCE/PIN -> net, read from the netlist's instances
    def pin_net(instance, pin):
        pattern = re.compile(r"(?:^|\s)" + re.escape(escaped(instance).rstrip()) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            return None
        for name, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1)):
            if name == pin:
                return net
        return None

    output_net = {}
    for number, pin, target in connects:
        cell, pin_name = pin.rsplit("/", 1)
        if cell not in cells:
            fail(f"line {number}: connect names no new cell: {pin}")
        if pin_name in OUTPUT_PINS:
            output_net[pin] = target
    for cell in order:
        for pin_name in ("Y", "QN"):
            key = f"{cell}/{pin_name}"
            if key not in output_net and any(target == key for _, _, target in connects + moves):
                output_net[key] = f"eco_{cell}_{pin_name}"

    def source_net(number, target):
        if target in declared:
            return target
        if "/" in target:
            cell, pin_name = target.rsplit("/", 1)
            if cell in cells:
                if target not in output_net:
                    fail(f"line {number}: {target} drives no net")
                return output_net[target]
            net = pin_net(cell, pin_name)
            if net is None:
                fail(f"line {number}: pin {target} is not in the netlist")
            return net
        if not re.search(r"wire\s+(\[[^\]]*\]\s*)?" + re.escape(escaped(target).rstrip()) + r"\s*;", text) \
                and not re.search(r"(input|output)\s+(\[[^\]]*\]\s*)?" + re.escape(target) + r"\s*;", text):
            fail(f"line {number}: net {target} is not in the netlist")
        return target

    for number, pin, target in connects:
        cell, pin_name = pin.rsplit("/", 1)
        if pin_name in OUTPUT_PINS:
            cells[cell]["pins"][pin_name] = target
        else:
            cells[cell]["pins"][pin_name] = source_net(number, target)
    for cell in order:
        for pin_name in ("Y", "QN"):
            key = f"{cell}/{pin_name}"
            if key in output_net:
                cells[cell]["pins"][pin_name] = output_net[key]

    # Moved pins
    for number, pin, target in moves:
        instance, pin_name = pin.rsplit("/", 1)
        net = source_net(number, target)
        name = escaped(instance).rstrip()
        pattern = re.compile(r"((?:^|\s)" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            fail(f"line {number}: moved pin {pin} is not in the netlist")
        pins = match.group(2)
        new_pins, count = re.subn(r"\.(" + re.escape(pin_name) + r")\s*\(\s*[^()]*?\s*\)",
                                  lambda m: f".{pin_name}({escaped(net)})", pins)
        if count != 1:
            fail(f"line {number}: moved pin {pin} is not in the netlist")
        text = text[:match.start(2)] + new_pins + text[match.end(2):]

    lines = [f"  wire {escaped(net)};" for net in sorted(set(output_net.values()) | set(declared))]
    for cell in order:
        entry = cells[cell]
        pins = dict(entry["pins"])
        if FLOP.match(entry["kind"]):
            pins.setdefault("SE", "1'b0")
            pins.setdefault("SI", "1'b0")
            pins.setdefault("CLK", entry["domain"])
        connections = ", ".join(f".{name}({escaped(net) if not net.startswith(chr(49)) else net})"
                                for name, net in sorted(pins.items()))
        lines.append(f"  {entry['kind']} {escaped(cell)} ({connections});")
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
    with open(output_path, "w") as output:
        output.write(text)
    print(f"eco_apply: {len(order)} cells and {len(moves)} moved pins applied to {output_path}")


if __name__ == "__main__":
    main()
