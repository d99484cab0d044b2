#!/usr/bin/env python3
"""Functions of the nets of a flat netlist, by random simulation, to find and check ECO bindings.

usage: eco_nets.py NETLIST check BINDINGS
       eco_nets.py NETLIST find BINDINGS NAME

Register outputs, input ports and the outputs of macros and clock gates are random; every other
net is evaluated through its cell's Liberty function. BINDINGS lines are 'define NAME EXPRESSION',
'bias PORT PROBABILITY' (of a 1, for ports that a decoder reads), 'bind NAME NET EXPRESSION' and
'load NAME INSTANCE/PIN', a released pin that moves onto the new output NAME and must now be on the
net bound to NAME_old (NET as the netlist names it, '~NET' for a net that carries the
complement, '?' while unknown). An expression is Python over q("register"), the true output of the
register whose instance name is that name followed by '$', p("port[bit]"), the names defined
above it, and ~ & | ^. check fails on any mismatch, unknown name or unknown net; find lists the
nets that carry NAME's expression or its complement. 'late NAME' lines are for the change's
generator (scripts/eco_change.py) and are skipped here.
"""
import gzip
import os
import random
import re
import sys
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def fail(text):
    print(f"FAIL eco_nets: {text}")
    sys.exit(1)


# Liberty functions
def liberty_files():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = sorted(folder.glob("*_TT_nldm_*.lib*"))
    if not files:
        fail(f"no Liberty files in {folder}")
    return files


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: ~inner(values)
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            node = inner
        elif token in ("0", "1"):
            constant = 0 if token == "0" else -1
            node = lambda values: constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: ~inner(values))(node)
        return node

    def xor_term():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = (lambda left, right: lambda values: left(values) ^ right(values))(node, right)
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&"):
            take()
            right = xor_term()
            node = (lambda left, right: lambda values: left(values) & right(values))(node, right)
        return node

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            right = and_term()
            node = (lambda left, right: lambda values: left(values) | right(values))(node, right)
        return node

    result = expression()
    if position != len(tokens):
        raise ValueError(text)
    return result


def load_cells():
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\s*[\(:]", chunk) is not None
            pins = {}
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


# Netlist
def load_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = []
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            declaration = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [name.strip() for name in declaration.group(5).split(",")]
            if words[0] == "input":
                for name in names:
                    name = name.lstrip("\\").strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.append(f"{name}[{bit}]")
                    else:
                        inputs.append(name)
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"netlist statement does not parse: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
        instances.append((match.group(1), match.group(2).lstrip("\\").strip(), pins))
    return inputs, instances, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].strip()
    return text.replace(" ", "")


def constant(name):
    match = re.fullmatch(r"\d*'[bh]([01])", name)
    return None if match is None else (0 if match.group(1) == "0" else MASK)


# Evaluation
def evaluate(netlist_path, biases, seed=1):
    cells = load_cells()
    inputs, instances, assigns = load_netlist(netlist_path)
    generator = random.Random(seed)
    values = {}
    registers = {}
    for name in inputs:
        values[name] = generator.getrandbits(PATTERNS)
    for name, probability in biases.items():
        if name not in values:
            fail(f"bias names no input port: {name}")
        values[name] = sum(1 << bit for bit in range(PATTERNS) if generator.random() < probability)
    drivers = {}
    functions = {}
    for master, instance, pins in instances:
        if master not in cells:
            sequential, cell_pins = True, {}
        else:
            sequential, cell_pins = cells[master]
        outputs = [pin for pin in pins if cell_pins.get(pin, ("output", None))[0] == "output"]
        if sequential or master not in cells:
            state = generator.getrandbits(PATTERNS)
            registers[instance] = (master, pins, state)
            for pin in outputs:
                net = pins[pin]
                if not net or constant(net) is not None:
                    continue
                inverted = pin.startswith("QN") or pin == "IQN"
                values[net] = (~state & MASK) if inverted else state
            continue
        for pin in outputs:
            net = pins[pin]
            function = cell_pins[pin][1]
            if not net or function is None:
                continue
            drivers[net] = (parse_cached(functions, function), {
                input_pin: input_net for input_pin, input_net in pins.items()
                if cell_pins.get(input_pin, ("", None))[0] == "input"})
    for left, right in assigns:
        drivers[left] = (lambda values: values["x"], {"x": right})

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            known = constant(current)
            if known is not None:
                values[current] = known
                stack.pop()
                continue
            if current not in drivers:
                values[current] = 0
                stack.pop()
                continue
            function, connections = drivers[current]
            missing = [input_net for input_net in connections.values() if input_net not in values
                       and constant(input_net) is None]
            if missing:
                stack.extend(missing)
                continue
            local = {pin: (values[input_net] if input_net in values else constant(input_net))
                     for pin, input_net in connections.items()}
            values[current] = function(local) & MASK
            stack.pop()
        return values[net]

    for net in list(drivers):
        value(net)
    pins = {instance: connections for _, instance, connections in instances}
    return values, registers, pins


def parse_cached(cache, function):
    if function not in cache:
        cache[function] = parse_function(function)
    return cache[function]


def expression_value(expression, values, registers, defined):
    def q(name):
        matches = [instance for instance in registers if instance.startswith(name + "$")]
        if len(matches) != 1:
            fail(f"register {name} matches {len(matches)} instances")
        return registers[matches[0]][2]

    def p(name):
        if name not in values:
            fail(f"no input port {name}")
        return values[name]

    try:
        return eval(expression, {"q": q, "p": p, **defined}) & MASK
    except (SyntaxError, NameError) as error:
        fail(f"expression {expression}: {error}")


def read_bindings(path, values, registers):
    defined = {}
    bindings = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split(None, 1)
        if parts[0] == "define" and len(parts) == 2 and len(parts[1].split(None, 1)) == 2:
            name, expression = parts[1].split(None, 1)
            defined[name] = expression_value(expression, values, registers, defined)
        elif parts[0] in ("bias", "load", "late"):
            continue
        elif parts[0] == "bind" and len(parts) == 2 and len(parts[1].split(None, 2)) == 3:
            name, net, expression = parts[1].split(None, 2)
            bindings.append((name, net, expression_value(expression, values, registers, defined), expression))
        else:
            fail(f"{path} line {number} does not parse: {line}")
    return bindings


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[2] not in ("find", "check") \
            or (sys.argv[2] == "find") != (len(sys.argv) == 5):
        fail("usage: eco_nets.py NETLIST check BINDINGS | NETLIST find BINDINGS NAME")
    netlist, mode, path = sys.argv[1:4]
    biases = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words and words[0] == "bias":
            if len(words) != 3:
                fail(f"bias line does not parse: {line}")
            biases[words[1]] = float(words[2])
    values, registers, pins = evaluate(netlist, biases)
    bindings = read_bindings(path, values, registers)
    if mode == "find":
        targets = [binding for binding in bindings if binding[0] == sys.argv[4]]
        if len(targets) != 1:
            fail(f"{path} binds {sys.argv[4]} {len(targets)} times")
        target = targets[0][2]
        if target in (0, MASK):
            fail("the expression is constant on the random patterns")
        found = 0
        for net, signature in sorted(values.items()):
            if signature in (target, target ^ MASK):
                print(("" if signature == target else "~") + net)
                found += 1
        print(f"eco_nets: {found} nets")
        return
    failures = 0
    bound = {name: net.lstrip("~") for name, net, _, _ in bindings}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "load":
            continue
        if len(words) != 3 or "/" not in words[2]:
            fail(f"load line does not parse: {line}")
        instance, pin = words[2].rsplit("/", 1)
        instance = instance.lstrip("\\")
        if instance not in pins or pin not in pins[instance]:
            print(f"MISMATCH {words[1]}: no pin {words[2]} in the netlist")
            failures += 1
        elif words[1] + "_old" in bound and pins[instance][pin] != bound[words[1] + "_old"]:
            print(f"MISMATCH {words[1]}: {words[2]} is on {pins[instance][pin]}, not on the net of "
                  f"{words[1]}_old, {bound[words[1] + '_old']}")
            failures += 1
    for name, net, target, expression in bindings:
        inverted = net.startswith("~")
        net = net.lstrip("~")
        if net not in values:
            print(f"MISMATCH {name}: no net {net} in the netlist")
            failures += 1
            continue
        signature = values[net] ^ (MASK if inverted else 0)
        if signature != target:
            wrong = bin(signature ^ target).count("1")
            print(f"MISMATCH {name}: net {'~' if inverted else ''}{net} differs from {expression} "
                  f"in {wrong} of {PATTERNS} patterns")
            failures += 1
    if failures or not bindings:
        fail(f"{failures} of {len(bindings)} bindings do not hold")
    print(f"eco_nets: {len(bindings)} bindings hold on {PATTERNS} random patterns")


if __name__ == "__main__":
    main()
