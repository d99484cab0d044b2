#!/usr/bin/env python3
"""Guard bands for the hand-off timing models.

usage: handoff_margin.py HANDOFF_FOLDER TOLERANCE_PS

The SS view is for setup at the chip and the FF view for hold, because the model keeps one delay
for each output arc. Every table of a pin is shifted by the figure listed for it: the amount by
which the raw model in margin/ read the pin optimistic against the flat block at its own corner,
rounded up to the next ps, plus the tolerance. Inputs get setup and hold bands at both corners.
Outputs get a clock-to-output band that is added at SS and taken off at FF (never below 0).
"""
import math
import os
import re
import sys

CORNERS = {"ss": "slow", "ff": "fast"}
VIEW_SIDE = {"ss": "setup", "ff": "hold"}

GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*("[^"]*"|[^\s;"]+)\s*;$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
# write_timing_model leaves the semicolon off the cell's area.
AREA = re.compile(r'^area\s*:\s*[-+0-9.eE]+$')
QUOTED_LIST = re.compile(r'^\s*"[^"]*"(\s*,\s*"[^"]*")*\s*$')
QUOTED = re.compile(r'"([^"]*)"')

CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
DELAY_TABLES = {"cell_rise", "cell_fall"}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
TABLE_ATTRIBUTES = {"index_1", "index_2", "values"}


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []
        self.values_line = None


def parse_liberty(path):
    """The group tree of a Liberty file, with the line of every values attribute."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    root = Group("file", path, -1)
    stack = [root]
    for number, raw in enumerate(lines):
        text = raw.strip()
        if not text:
            continue
        where = f"{path}, line {number + 1}"
        if text == "}":
            if len(stack) == 1:
                raise Failure(f"{where}: closes a group that was not opened")
            stack.pop()
            continue
        match = GROUP.match(text)
        if match:
            group = Group(match.group(1), match.group(2).strip(), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = SIMPLE.match(text) or COMPLEX.match(text)
        if match:
            key, value = match.group(1), match.group(2)
            if key in stack[-1].attributes:
                raise Failure(f"{where}: {key} is given twice in {stack[-1].kind}")
            stack[-1].attributes[key] = value.strip().strip('"') if match.re is SIMPLE else value
            if key == "values" and match.re is COMPLEX:
                stack[-1].values_line = number
            continue
        if AREA.match(text):
            continue
        raise Failure(f"{where}: does not parse: {text}")
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(root.groups) != 1 or len(libraries) != 1:
        raise Failure(f"{path}: holds {len(root.groups)} top groups, not one library")
    return libraries[0], lines


def numbers_of(text, where):
    if not QUOTED_LIST.match(text):
        raise Failure(f"{where}: values are not a list of quoted strings: {text}")
    rows = []
    for row in QUOTED.findall(text):
        try:
            rows.append([float(item) for item in row.split(",")])
        except ValueError:
            raise Failure(f"{where}: a value is not a number: {row}")
    return rows


def shifted_line(line, shift, floor, where):
    """The values line with every number moved by shift, and the count of values held at floor."""
    match = re.match(r'^(\s*values\s*\()(.*)(\)\s*;\s*)$', line)
    if not match:
        raise Failure(f"{where}: values line does not parse: {line.strip()}")
    rows = numbers_of(match.group(2), where)
    held = 0
    texts = []
    for row in rows:
        moved = []
        for value in row:
            result = value + shift
            if floor is not None and result < floor:
                result = floor
                held += 1
            moved.append(f"{result:.5f}")
        texts.append('"' + ",".join(moved) + '"')
    return match.group(1) + ", ".join(texts) + match.group(3), held


def pins_of(library, path):
    if library.attributes.get("time_unit") != "1ps":
        raise Failure(f"{path}: time_unit is {library.attributes.get('time_unit')}, not 1ps")
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].name != "hubnerite":
        raise Failure(f"{path}: holds {[cell.name for cell in cells]}, not the one cell hubnerite")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.groups if group.kind == "bus" else None
        if members is None:
            raise Failure(f"{path}, line {group.line + 1}: unexpected group {group.kind} in the cell")
        for pin in members:
            if pin.kind != "pin":
                raise Failure(f"{path}, line {pin.line + 1}: unexpected group {pin.kind} in bus {group.name}")
            if pin.name in pins:
                raise Failure(f"{path}: pin {pin.name} is given twice")
            if pin.attributes.get("direction") not in ("input", "output"):
                raise Failure(f"{path}: pin {pin.name} has direction {pin.attributes.get('direction')}")
            pins[pin.name] = pin
    return pins


def arcs_of(pin, path):
    """{'setup'|'hold'|'delay': [table groups]} of one pin; clock tree arcs are left as they are."""
    arcs = {}
    direction = pin.attributes["direction"]
    for timing in pin.groups:
        if timing.kind != "timing":
            raise Failure(f"{path}, line {timing.line + 1}: unexpected group {timing.kind} in pin {pin.name}")
        kind = timing.attributes.get("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path") and pin.attributes.get("clock") == "true":
            continue
        if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
            side, wanted, known = kind.split("_")[0], "input", CONSTRAINT_TABLES
        elif kind in ("rising_edge", "falling_edge"):
            side, wanted, known = "delay", "output", DELAY_TABLES | TRANSITION_TABLES
        else:
            raise Failure(f"{path}, line {timing.line + 1}: pin {pin.name} has an arc of type {kind}")
        if direction != wanted:
            raise Failure(f"{path}, line {timing.line + 1}: {kind} arc on {direction} pin {pin.name}")
        for table in timing.groups:
            if table.kind not in known:
                raise Failure(f"{path}, line {table.line + 1}: unexpected table {table.kind} in a {kind} arc")
            if table.values_line is None or set(table.attributes) - TABLE_ATTRIBUTES:
                raise Failure(f"{path}, line {table.line + 1}: table {table.kind} of {pin.name} does not parse")
            if table.kind not in TRANSITION_TABLES:
                arcs.setdefault(side, []).append(table)
    return arcs


def read_differences(path, corner, model):
    """{(port, check): difference or None when untimed on both sides}, from the raw model's table."""
    differences = {}
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] in ("model", "corner") and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] == "kind":
                continue
            elif fields[0] == "port" and len(fields) == 9:
                name, direction, check, flat, _, _, difference, verdict = fields[1:]
                key = (name, check)
                if key in differences or check not in ("setup", "hold"):
                    raise Failure(f"{path}, line {number}: repeated or unknown check: {line}")
                if verdict == "untimed" and flat == "untimed":
                    differences[key] = (direction, None)
                elif verdict == "measured":
                    try:
                        differences[key] = (direction, float(difference))
                    except ValueError:
                        raise Failure(f"{path}, line {number}: difference is not a number: {line}")
                else:
                    raise Failure(f"{path}, line {number}: not a measurement of a raw model: {line}")
            else:
                raise Failure(f"{path}, line {number}: does not parse: {line}")
    if header.get("corner") != corner:
        raise Failure(f"{path}: timed at {header.get('corner')}, not {corner}")
    if "model" not in header or os.path.realpath(header["model"]) != os.path.realpath(model):
        raise Failure(f"{path}: timed {header.get('model')}, not {model}")
    if not differences:
        raise Failure(f"{path}: no ports")
    return differences


def guard_band(difference, tolerance):
    if difference is None or difference <= 0:
        return 0.0
    return math.ceil(difference) + tolerance


def margin_corner(folder, tag, tolerance):
    raw = os.path.join(folder, "margin", f"hubnerite_{tag}.raw.lib")
    table = os.path.join(folder, "margin", f"timing_model_{tag}.tsv")
    for path in (raw, table):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    library, lines = parse_liberty(raw)
    pins = pins_of(library, raw)
    differences = read_differences(table, CORNERS[tag], raw)

    # Bands of every pin with arcs
    unknown = sorted({name for name, _ in differences} - set(pins))
    if unknown:
        raise Failure(f"{table}: {', '.join(unknown)} not pins of {raw}")
    edits = {}
    comments = {}
    rows = []
    held_total = 0
    for name, pin in pins.items():
        arcs = arcs_of(pin, raw)
        if not arcs:
            for check in ("setup", "hold"):
                if differences.get((name, check), (None, None))[1] is not None:
                    raise Failure(f"{table}: {name} {check} is timed, but the pin has no arcs in {raw}")
            continue
        direction = pin.attributes["direction"]
        if direction == "input":
            sides = [("setup", "setup", 1), ("hold", "hold", 1)]
        else:
            sides = [("delay", VIEW_SIDE[tag], 1 if tag == "ss" else -1)]
        figures = []
        held = 0
        for side, check, sign in sides:
            if (name, check) not in differences or differences[(name, check)][0] != direction:
                raise Failure(f"{table}: no {check} measurement of {direction} {name}")
            difference = differences[(name, check)][1]
            if side not in arcs:
                # The resets have no hold arcs, and no hold check on either side.
                if side == "hold" and difference is None:
                    continue
                raise Failure(f"{raw}: {direction} {name} has no {side} tables")
            if difference is None:
                raise Failure(f"{table}: {name} has {side} arcs but its {check} is untimed on both sides")
            band = guard_band(difference, tolerance)
            for group in arcs[side]:
                where = f"{raw}, line {group.values_line + 1}"
                text, count = shifted_line(lines[group.values_line], sign * band, 0.0 if sign < 0 else None, where)
                edits[group.values_line] = text
                held += count
            label = check if direction == "input" else f"clock-to-output for {check}"
            figures.append(f"{label} {sign * band:+g} ps")
            rows.append((name, direction, check, difference, sign * band))
        comment = "guard band: " + ", ".join(figures)
        if held:
            comment += f", {held} values held at 0"
        held_total += held
        comments[pin.line] = comment
    return lines, edits, comments, rows, held_total


def header_comment(tag, tolerance):
    view = "setup" if tag == "ss" else "hold"
    return [
        f"/* Generated by scripts/handoff_margin.py from margin/hubnerite_{tag}.raw.lib, the model",
        "   that write_timing_model wrote for the block at this corner without the SDC's derates.",
        "   The SS view is for setup at the chip and the FF view for hold: the model keeps one",
        "   delay for each output arc.",
        f"   This is the {tag.upper()} view, for {view}. Every constraint table of an input, and every",
        "   clock-to-output table of an output, was shifted by the figure in the comment at the head",
        "   of its pin: the amount by which the raw model read the pin optimistic against the flat",
        f"   block, rounded up to the next ps, plus {tolerance:g} ps. */",
    ]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_margin.py HANDOFF_FOLDER TOLERANCE_PS")
    folder = sys.argv[1]
    try:
        tolerance = float(sys.argv[2])
        if tolerance < 0:
            raise ValueError
    except ValueError:
        print(f"FAIL margin: tolerance {sys.argv[2]} is not a time in ps")
        sys.exit(1)

    # Both corners are read and checked before either view is written.
    results = {}
    try:
        for tag in CORNERS:
            results[tag] = margin_corner(folder, tag, tolerance)
    except (Failure, OSError) as error:
        print(f"FAIL margin: {error}")
        sys.exit(1)

    report = [
        "# Generated by scripts/handoff_margin.py",
        "The SS view is for setup at the chip and the FF view for hold, because the model keeps one",
        "delay for each output arc. Every table of a pin was shifted by the figure listed: the raw",
        "model's difference from the flat block (positive is optimistic), rounded up to the next ps,",
        f"plus the tolerance of {tolerance:g} ps. Input bands are added to the setup and hold",
        "constraints, and output bands to the clock-to-output delays (taken off at FF).",
        "",
    ]
    summary = []
    table = [f"{'view':4} {'port':18} {'dir':6} {'check':5} {'raw diff':>9} {'band':>6}"]
    for tag, (lines, edits, comments, rows, held) in results.items():
        output = list(lines)
        for number, text in edits.items():
            output[number] = text
        for number in sorted(comments, reverse=True):
            indent = re.match(r"\s*", lines[number]).group(0) + "  "
            output.insert(number + 1, f"{indent}/* {comments[number]} */")
        output[0:0] = header_comment(tag, tolerance)
        path = os.path.join(folder, f"hubnerite_{tag}.lib")
        with open(path + ".new", "w") as handle:
            handle.write("\n".join(output))
        os.replace(path + ".new", path)

        for direction, check in (("input", "setup"), ("input", "hold"), ("output", VIEW_SIDE[tag])):
            chosen = sorted((row for row in rows if row[1] == direction and row[2] == check),
                            key=lambda row: -abs(row[4]))
            if not chosen:
                continue
            largest = ", ".join(f"{row[4]:+g} ps ({row[0]})" for row in chosen[:3])
            banded = sum(1 for row in chosen if row[4])
            summary.append(f"margin {tag}: {direction} {check}, {banded} of {len(chosen)} pins banded, largest {largest}")
        summary.append(f"margin {tag}: wrote {path}, {len(edits)} tables shifted, {held} values held at 0")
        for name, direction, check, difference, band in sorted(rows):
            table.append(f"{tag:4} {name:18} {direction:6} {check:5} {difference:9.1f} {band:+6g}")

    with open(os.path.join(folder, "margin", "margin.txt"), "w") as handle:
        handle.write("\n".join(report + summary + [""] + table) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
