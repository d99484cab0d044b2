#!/usr/bin/env python3
# Added cells per kind and unit from the Yosys JSON netlists in out/
import json
import sys

out = sys.argv[1]
suffix = "_ASAP7_75t_L"
allowed = {name + suffix for name in (
    "DFFHQNx1", "INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1",
    "AOI22x1", "AO22x1", "XOR2x1", "XNOR2x1", "TIEHIx1", "TIELOx1")}
units = [("propagate", "clk_core", "hub_propagate", "propagate"),
         ("control", "clk_core", "hub_ctrl", "control"),
         ("register", "clk_reg", "hub_regs", "register")]


def load(path):
    netlist = json.load(open(path))
    names = set(netlist["modules"])
    counts = {}
    stray = set()
    for name, module in netlist["modules"].items():
        is_top = module.get("attributes", {}).get("top")
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind in names or kind == "ICGx1_ASAP7_75t_R":
                continue
            if kind not in allowed:
                stray.add(kind)
            if is_top:
                counts[kind] = counts.get(kind, 0) + 1
    return counts, stray


def table(title, columns):
    kinds = sorted(set().union(*columns.values()), key=lambda k: (k[:3] != "DFF", k))
    header = [f"{unit}/{clock}" for unit, clock, _, _ in units]
    print(f"\n{title}\n")
    print("| kind | " + " | ".join(header) + " | total |")
    print("|---" * (len(header) + 2) + "|")
    totals = [0] * (len(header) + 1)
    for kind in kinds:
        row = [columns[unit].get(kind, 0) for unit, _, _, _ in units]
        row.append(sum(row))
        totals = [a + b for a, b in zip(totals, row)]
        print(f"| {kind.replace(suffix, '')} | " + " | ".join(str(v) for v in row) + " |")
    print("| all | " + " | ".join(str(v) for v in totals) + " |")
    return kinds


problems = set()
whole = {}
delta = {}
for unit, _, module, delta_name in units:
    before, stray_before = load(f"{out}/a_{module}.json")
    after, stray_after = load(f"{out}/b_{module}.json")
    added, stray_delta = load(f"{out}/delta_{delta_name}.json")
    problems |= stray_before | stray_after | stray_delta
    whole[unit] = {k: after.get(k, 0) - before.get(k, 0) for k in set(before) | set(after)}
    whole[unit] = {k: v for k, v in whole[unit].items() if v}
    delta[unit] = added

print("Cell kinds outside the island set:", ", ".join(sorted(problems)) or "none")
kinds = table("Added logic, synthesized on its own (sizing basis)", delta)
print("\nLargest per-unit need per kind:\n")
for kind in kinds:
    best = max(units, key=lambda u: delta[u[0]].get(kind, 0))
    print(f"- {kind.replace(suffix, '')}: {delta[best[0]].get(kind, 0)} ({best[0]})")
table("Whole-module difference, after minus before (includes mapping noise)", whole)
