#!/usr/bin/env python3
"""Scan chains of the hand-off netlist against the hand-off chain list.

usage: check_scan_chains.py NETLIST CHAINS_TSV [REPORT]
"""
import re
import sys

# Outputs of ASAP7 standard cells and of the SRAM macros. A net is driven by the one
# connection on such a pin, or by an input port.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_BUSES = ("rd_out", "rdata_out")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = {
    "buffer": (re.compile(r"^(BUF|HB|CKBUF)"), "A"),
    "inverter": (re.compile(r"^(INV|CKINV)"), "A"),
    "lockup latch": (re.compile(r"^(DLL|DHL)"), "D"),
}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[[^\]]*\])|(\S)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, select, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif select is not None:
            yield ("select", select)
        else:
            yield ("punct", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if any(token != ("name", "endmodule") for token in statement):
        raise NetlistError("text after the last statement")


def net_name(items, position):
    """A net reference at items[position]: name with an optional bit select."""
    kind, value = items[position]
    if kind == "constant":
        return value, position + 1
    if kind != "name":
        raise NetlistError(f"expected a net, found {value!r}")
    if position + 1 < len(items) and items[position + 1][0] == "select":
        return value + items[position + 1][1], position + 2
    return value, position + 1


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        with open(path) as handle:
            text = handle.read()
        modules = 0
        for number, statement in enumerate(statements(text)):
            words = [value for kind, value in statement]
            if not words:
                continue
            if words[0] == "endmodule":
                words = words[1:]
                statement = statement[1:]
                if not words:
                    continue
            if words[0] == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module")
            elif words[0] in ("input", "output", "inout", "wire"):
                self.declaration(statement)
            elif words[0] == "assign":
                self.assignment(statement)
            else:
                self.instance(statement)

    def declaration(self, statement):
        direction = statement[0][1]
        width = None
        names = []
        for kind, value in statement[1:]:
            if kind == "select":
                bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", value)
                if not bounds:
                    raise NetlistError(f"unparsed range {value}")
                width = (int(bounds.group(1)), int(bounds.group(2)))
            elif kind == "name":
                names.append(value)
            elif value != ",":
                raise NetlistError(f"unparsed declaration near {value!r}")
        if direction == "wire":
            return
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def assignment(self, statement):
        items = statement[1:]
        target, position = net_name(items, 0)
        if items[position] != ("punct", "="):
            raise NetlistError(f"unparsed assign to {target}")
        source, position = net_name(items, position + 1)
        if position != len(items):
            raise NetlistError(f"unparsed assign to {target}")
        self.assigns[target] = source

    def instance(self, statement):
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" \
                or statement[2] != ("punct", "(") or statement[-1] != ("punct", ")"):
            raise NetlistError(f"unparsed statement starting {statement[0][1]!r}")
        cell, name = statement[0][1], statement[1][1]
        self.cells[name] = cell
        pins = {}
        items = statement[3:-1]
        position = 0
        while position < len(items):
            if items[position] == ("punct", ","):
                position += 1
                continue
            if items[position] != ("punct", ".") or items[position + 1][0] != "name" \
                    or items[position + 2] != ("punct", "("):
                raise NetlistError(f"unparsed connection on {name}")
            pin = items[position + 1][1]
            position += 3
            if items[position] == ("punct", ")"):
                position += 1
                continue
            if items[position] == ("punct", "{"):
                # A macro's bus pin: its bits are loads or bus outputs, never part of a chain.
                depth = 0
                while True:
                    if items[position] == ("punct", "{"):
                        depth += 1
                    elif items[position] == ("punct", "}"):
                        depth -= 1
                    elif items[position][0] in ("name", "constant"):
                        net, position = net_name(items, position)
                        self.loads.setdefault(net, []).append((name, pin + "[]"))
                        continue
                    position += 1
                    if depth == 0:
                        break
            else:
                net, position = net_name(items, position)
                pins[pin] = net
                self.loads.setdefault(net, []).append((name, pin))
            if items[position] != ("punct", ")"):
                raise NetlistError(f"unparsed connection {pin} on {name}")
            position += 1
        self.pins[name] = pins

    def driver(self, net):
        found = [(inst, pin) for inst, pin in self.loads.get(net, [])
                 if pin in OUTPUT_PINS or pin.startswith(OUTPUT_BUSES)]
        if len(found) != 1:
            return None
        return found[0]


def trace(netlist, chain):
    """Scan flops from scan_in[chain] to scan_out[chain], and the number of inverting stages.

    The chain is followed back from its scan_out port through buffers, inverters and lockup
    latches, and from each scan flop's output to its SI.
    """
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    for _ in range(len(netlist.cells) + len(netlist.assigns) + 1):
        if net == start:
            flops.reverse()
            return flops, inversions
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if netlist.ports.get(net) == "input":
            raise NetlistError(f"reaches input port {net}, not {start}")
        found = netlist.driver(net)
        if found is None:
            raise NetlistError(f"net {net} has no single driver")
        inst, pin = found
        cell = netlist.cells[inst]
        if SCAN_FLOP.match(cell) and pin in ("Q", "QN"):
            flops.append(inst)
            inversions += pin == "QN"
            net = netlist.pins[inst].get("SI")
        else:
            for kind, (pattern, input_pin) in PASS_THROUGH.items():
                if pattern.match(cell):
                    inversions += kind == "inverter"
                    net = netlist.pins[inst].get(input_pin)
                    break
            else:
                raise NetlistError(f"net {net} is driven by {cell} {inst}, which is no scan element")
        if net is None:
            raise NetlistError(f"{inst} has no input connected on the chain")
    raise NetlistError("the trace does not end")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        raise ValueError(f"{path} has no header chain, position, instance")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ValueError(f"line {number} does not parse: {line!r}")
        chains.setdefault(int(fields[0]), {})
        position = int(fields[1])
        if position in chains[int(fields[0])]:
            raise ValueError(f"line {number} repeats position {position} of chain {fields[0]}")
        # The list gives database names, in which brackets are escaped.
        chains[int(fields[0])][position] = fields[2].replace("\\", "")
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"chain {chain} has gaps in its positions")
        ordered[chain] = [positions[index] for index in range(len(positions))]
    return ordered


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_scan_chains.py NETLIST CHAINS_TSV [REPORT]")
    lines = []
    problems = []
    try:
        netlist = Netlist(sys.argv[1])
        listed = read_chains(sys.argv[2])
    except (OSError, ValueError, NetlistError, IndexError) as error:
        print(f"FAIL scan chains: input does not read: {error}")
        sys.exit(1)

    outputs = sorted(int(name[9:-1]) for name in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", name))
    for chain in sorted(set(listed) - set(outputs)):
        problems.append(f"chain {chain} is listed but the netlist has no scan_out[{chain}]")

    lines.append("chain\tlisted\ttraced\tinverted\tresult")
    on_chains = set()
    for chain in outputs:
        try:
            flops, inversions = trace(netlist, chain)
        except NetlistError as error:
            problems.append(f"chain {chain}: {error}")
            lines.append(f"{chain}\t{len(listed.get(chain, []))}\t-\t-\tFAIL")
            continue
        on_chains.update(flops)
        expected = listed.get(chain)
        if expected is None:
            problems.append(f"chain {chain} is in the netlist but not in the list")
            result = "FAIL"
        elif flops == expected:
            result = "ok"
        else:
            result = "FAIL"
            if len(flops) != len(expected):
                problems.append(f"chain {chain}: {len(flops)} flops in the netlist, {len(expected)} listed")
            for position, (traced, named) in enumerate(zip(flops, expected)):
                if traced != named:
                    problems.append(f"chain {chain}: position {position} is {traced} in the netlist, "
                                    f"{named} in the list")
                    break
        lines.append(f"{chain}\t{len(expected or [])}\t{len(flops)}\t"
                     f"{'yes' if inversions % 2 else 'no'}\t{result}")

    unchained = [inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and inst not in on_chains]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} first")

    total = sum(len(flops) for flops in listed.values())
    lines.append("")
    lines.append(f"{len(outputs)} chains traced, {len(on_chains)} scan flops on them, {total} listed")
    lines.extend(f"FAIL scan chains: {problem}" for problem in problems)
    lines.append(f"scan chains: {'FAIL' if problems else 'passed'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as report:
            report.write("# Generated by scripts/check_scan_chains.py\n" + text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
