#!/usr/bin/env python3
"""Next-state equivalence of chosen registers between two flat netlists, registers paired by name.

usage: eco_regs_equiv.py GOLD.v GATE.v PAIRS TARGETS WORK

GOLD.v is the synthesized netlist of the RTL and GATE.v the layout's final netlist, both of the
kit's cells with every register an SDFH or DFFHQN cell. Each register is cut: its output becomes a
free input named after the register and the logic into its D is its next state. A register of
GATE.v takes the name of its GOLD.v partner with the '$...' suffix dropped, or, for an instance
that PAIRS names (lines 'GATE_INSTANCE GOLD_REGISTER'), that register's name. TARGETS lists the
registers to compare, one a line. For each, the script takes the logic cone of its D input in both
netlists back to register outputs and block inputs, and Yosys's SAT solver must prove the two cones
equal for every value of those inputs, with scan_en at 0. A cone that reaches a macro, a clock gate
or an undriven net, a register or a pairing that is missing, a statement that does not parse, or a
proof that does not finish fails. Prints PASS or FAIL lines.

It stands in where the sign-off command's equiv and rtl checks find no partner for registers that
a metal-only ECO maps onto spare flops (signoff/pending).
"""
import gzip
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^(SDFH|DFFHQN)\w*_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "CON", "SN", "H", "L", "QN", "Q", "GCLK"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(text):
    print(f"FAIL eco_regs_equiv: {text}")
    sys.exit(1)


def plain(instance):
    return instance[1:].strip() if instance.startswith("\\") else instance.strip()


def identifier(name):
    return "r_" + re.sub(r"[^A-Za-z0-9]", "_", name)


def net_name(text):
    """A net as the Verilog text names it, escaped names without their trailing space."""
    text = text.strip()
    return text


def read(path, pairs):
    """Cells of a flat netlist: {output net: (cell, instance, pins)}, registers {name: D net, QN}."""
    text = re.sub(r"\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    start = text.find("module ")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        fail(f"{path} holds no module")
    body = text[text.find(";", start) + 1:end]
    drivers = {}
    registers = {}
    inputs = set()
    used = set()
    for statement in body.split(";"):
        stripped = statement.strip()
        if not stripped:
            continue
        word = stripped.split(None, 1)[0]
        if word in ("wire", "output"):
            continue
        if word == "input":
            inputs.add(stripped.split()[-1])
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", stripped, re.S)
            if not match:
                fail(f"{path}: an assign does not parse: {stripped[:100]}")
            drivers[net_name(match.group(1))] = ("assign", "", {"A": net_name(match.group(2))})
            continue
        match = STATEMENT.match(stripped)
        if not match:
            fail(f"{path}: a statement does not parse: {stripped[:100]}")
        cell, instance, pins_text = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins_text)}
        if FLOP.match(cell):
            name = plain(instance)
            if name in pairs:
                used.add(name)
                name = pairs[name]
            else:
                name = name.split("$", 1)[0]
            if name in registers:
                fail(f"{path}: two registers take the name {name}")
            if "QN" not in pins or "D" not in pins:
                fail(f"{path}: register {instance} ({cell}) has no QN or D")
            registers[name] = (pins["D"], pins["QN"])
            drivers[pins["QN"]] = ("register", name, {})
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or net.startswith("{"):
                if net.startswith("{"):
                    for bit in net.strip("{}").split(","):
                        drivers[net_name(bit)] = ("opaque", f"{cell} {plain(instance)}", {})
                else:
                    drivers[net] = (cell, plain(instance), pins)
    missing = set(pairs) - used
    if missing:
        fail(f"{path}: the pairs name instances that it lacks: {', '.join(sorted(missing))}")
    return drivers, registers, inputs


def cone(drivers, registers, inputs, start, path, target):
    """Cells, register inputs and block inputs of the logic that drives net start."""
    cells = {}
    register_inputs = set()
    block_inputs = set()
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.match(r"^\d+'[bh][0-9a-fA-F]+$", net):
            continue
        base = re.sub(r"\[\d+\]$", "", net)
        if net in inputs or base in inputs:
            block_inputs.add(net)
            continue
        if net not in drivers:
            fail(f"{path}: the cone of {target} reaches net {net}, which nothing drives")
        kind, name, pins = drivers[net]
        if kind == "register":
            register_inputs.add(name)
            continue
        if kind == "opaque" or kind.startswith("ICG") or kind.startswith("fake"):
            fail(f"{path}: the cone of {target} reaches {name}, a macro or a clock gate")
        if kind == "assign":
            cells[("assign", net)] = pins["A"]
            stack.append(pins["A"])
            continue
        cells[(kind, name)] = pins
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append(source)
    return cells, register_inputs, block_inputs


def v(net):
    """A net as generated Verilog names it: escaped unless a plain identifier or a constant."""
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", net) or re.match(r"^\d+'[bh][0-9a-fA-F]+$", net):
        return net
    return "\\" + net.lstrip("\\") + " "


def module_text(module, ports_in, targets, cells, registers, role_inputs):
    lines = [f"module {module} ("]
    ports = [f"input q_{identifier(name)}" for name in sorted(ports_in["registers"])]
    ports += [f"input {identifier(name)}" for name in sorted(ports_in["block"])]
    ports += [f"output d_{identifier(name)}" for name in targets]
    lines.append(",\n".join(ports) + "\n);")
    nets = set()
    body = []
    for (kind, name), pins in sorted(cells.items()):
        if kind == "assign":
            body.append(f"assign {v(name)} = {v(pins)};")
            nets.update([name, pins])
            continue
        connections = ", ".join(f".{pin}({v(net)})" for pin, net in sorted(pins.items()))
        body.append(f"{kind} \\{name} ({connections});")
        nets.update(pins.values())
    for name in sorted(role_inputs["registers"]):
        qn = registers[name][1]
        body.append(f"assign {v(qn)} = ~q_{identifier(name)};")
        nets.add(qn)
    for name in sorted(role_inputs["block"]):
        body.append(f"assign {v(name)} = {identifier(name)};")
        nets.add(name)
    for name in targets:
        body.append(f"assign d_{identifier(name)} = {v(registers[name][0])};")
        nets.add(registers[name][0])
    declarations = [f"wire {v(net)};" for net in sorted(nets) if not re.match(r"^\d+'", net)]
    return "\n".join(lines + declarations + body + ["endmodule", ""])


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_regs_equiv.py GOLD.v GATE.v PAIRS TARGETS WORK")
    gold_path, gate_path, pairs_path, targets_path, work = sys.argv[1:]
    for path in (gold_path, gate_path, pairs_path, targets_path):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    os.makedirs(work, exist_ok=True)
    pairs = {}
    for line in open(pairs_path).read().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{pairs_path}: a line does not parse: {line}")
        pairs[words[0]] = words[1]
    targets = [line.split("#", 1)[0].strip() for line in open(targets_path).read().splitlines()]
    targets = [name for name in targets if name]
    if not targets:
        fail(f"{targets_path} names no register")

    designs = {}
    for role, path, role_pairs in (("gold", gold_path, {}), ("gate", gate_path, pairs)):
        drivers, registers, inputs = read(path, role_pairs)
        cells = {}
        register_inputs = set()
        block_inputs = set()
        for name in targets:
            if name not in registers:
                fail(f"the {role} netlist has no register {name}")
            target_cells, target_registers, target_inputs = cone(drivers, registers, inputs,
                                                                 registers[name][0], path, name)
            cells.update(target_cells)
            register_inputs |= target_registers
            block_inputs |= target_inputs
        designs[role] = (cells, registers, {"registers": register_inputs, "block": block_inputs})
        print(f"eco_regs_equiv: {role}: {len(cells)} cells, {len(register_inputs)} registers and "
              f"{len(block_inputs)} block inputs in the cones of {len(targets)} registers")
    union = {"registers": designs["gold"][2]["registers"] | designs["gate"][2]["registers"],
             "block": designs["gold"][2]["block"] | designs["gate"][2]["block"]}
    for role in ("gold", "gate"):
        missing = union["registers"] - set(designs[role][1])
        if missing:
            fail(f"the {role} netlist lacks registers that the other's cones read: {', '.join(sorted(missing))}")
    for role in ("gold", "gate"):
        cells, registers, role_inputs = designs[role]
        with open(os.path.join(work, f"{role}.v"), "w") as output:
            output.write(module_text(role, union, targets, cells, registers, role_inputs))

    libraries = []
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    for name in sorted(os.listdir(kit)):
        if not name.startswith("asap7sc7p5t_") or "_SS_" not in name or "SEQ" in name:
            continue
        target = os.path.join(work, name.replace(".gz", ""))
        if not os.path.exists(target):
            opener = gzip.open if name.endswith(".gz") else open
            with opener(os.path.join(kit, name), "rt") as source, open(target, "w") as output:
                output.write(source.read())
        libraries.append(target)
    if not libraries:
        fail(f"no Liberty file in {kit}")
    hold = " ".join(f"-set in_{identifier(name)} 0" for name in sorted(union["block"]) if name == "scan_en")
    if "scan_en" in union["block"] and not hold:
        fail("scan_en is not held")
    script = os.path.join(work, "equiv.ys")
    with open(script, "w") as output:
        for library in libraries:
            output.write(f"read_liberty -ignore_miss_func -overwrite {library}\n")
        output.write(f"read_verilog {os.path.join(work, 'gold.v')}\nread_verilog {os.path.join(work, 'gate.v')}\n")
        output.write("hierarchy -check\nflatten\nopt_clean\n")
        output.write("miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n")
        output.write(f"sat -verify -prove trigger 0 {hold} -show-ports miter\n")
    log = os.path.join(work, "equiv.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    text = open(log).read() if os.path.exists(log) else ""
    if result.returncode != 0 or "SUCCESS!" not in text:
        values = dict(re.findall(r"^\s+\\((?:gold|gate)_d_\S+)\s+(\d+)", text, re.M))
        differ = [name for name in targets
                  if values.get(f"gold_d_{identifier(name)}") != values.get(f"gate_d_{identifier(name)}")]
        if differ:
            fail(f"the next state of {', '.join(differ)} differs in a counterexample (log {log})")
        for line in (result.stdout + result.stderr).splitlines()[-12:]:
            print(line)
        fail(f"the next states of {', '.join(targets)} are not proved (log {log})")
    for name in targets:
        print(f"PASS eco_regs_equiv: next state of {name} equal in both netlists")
    print(f"eco_regs_equiv: passed, {len(targets)} registers, pairs from {pairs_path}")


if __name__ == "__main__":
    main()
