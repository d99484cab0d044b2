#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as an RST list-table for the README.

usage: scripts/slack_table.py SIGNOFF_DIR

SIGNOFF_DIR is the sign-off command's output folder, with report.json and the timing reports
under timing/MODE/CORNER/. The table goes to stdout. A mode, corner or check that report.json
lists with no path in its report, a report line that can't be read, or a worst slack that
disagrees with report.json fails the run with a FAIL line on stderr.
"""
import glob
import json
import os
import re
import sys

MODE_ORDER = ["func", "shift"]
CORNER_ORDER = ["SS", "TT", "FF"]
CHECKS = {"setup": "max", "hold": "min"}

# The reports give 4 decimals in ns, report.json 6.
TOLERANCE_NS = 0.0001

STARTPOINT = re.compile(r"^Startpoint: (\S+)(?: \(.*\))?$")
ENDPOINT = re.compile(r"^Endpoint: (\S+)(?: \(.*\))?$")
PATH_TYPE = re.compile(r"^Path Type: (\w+)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(r"^\s+-?\d+\.\d+\s+data arrival time$")
PIN = re.compile(r"\s[\^v] (\S+) \([^)]*\)$")
ITEM = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b")


class ParseError(Exception):
    pass


def order(value, known):
    return (known.index(value), value) if value in known else (len(known), value)


def on(pin, point):
    return pin == point or pin.startswith(point + "/")


def parse_path(lines, path, first):
    """One path of a report, from its Startpoint line to the line before the next one."""
    headers = {"Startpoint:": STARTPOINT, "Endpoint:": ENDPOINT, "Path Type:": PATH_TYPE}
    found = {}
    arrival = None
    pins = []
    for number, line in enumerate(lines, first):
        prefix = next((prefix for prefix in headers if line.startswith(prefix)), None)
        if "slack (" in line:
            prefix, pattern = "slack", SLACK
        elif prefix:
            pattern = headers[prefix]
        elif "data arrival time" in line and arrival is None:
            prefix, pattern = "arrival", ARRIVAL
        if prefix:
            match = pattern.match(line)
            if not match or prefix in found:
                raise ParseError(f"{path}:{number}: unexpected line: {line.strip()}")
            found[prefix] = match.groups()
            if prefix == "arrival":
                arrival = number
        elif arrival is None:
            match = PIN.search(line)
            if match:
                pins.append(match.group(1))
    missing = [prefix for prefix in list(headers) + ["arrival", "slack"] if prefix not in found]
    if missing:
        raise ParseError(f"{path}:{first}: path without {', '.join(missing)}")
    start, end = found["Startpoint:"][0], found["Endpoint:"][0]
    # The start pin is the last of the first run of pins on the start point (CLK, then QN), since
    # a macro path can end on the same instance.
    at = next((index for index, pin in enumerate(pins[:-1]) if on(pin, start)), None)
    if at is None or not on(pins[-1], end):
        raise ParseError(f"{path}:{first}: no start or end pin in the data path of {start} to {end}")
    while at + 2 < len(pins) and on(pins[at + 1], start):
        at += 1
    return {
        "type": found["Path Type:"][0],
        "slack": float(found["slack"][0]),
        "start": pins[at],
        "end": pins[-1],
    }


def parse_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    paths = []
    for index, first in enumerate(starts):
        last = starts[index + 1] if index + 1 < len(starts) else len(lines)
        paths.append(parse_path(lines[first:last], path, first + 1))
    return paths


def report_worst(report, path):
    """Worst slack in ns of each check, mode and corner in report.json's slack check, output paths
    included, and the checks that it lists."""
    checks = report.get("checks", {})
    if "slack" not in checks:
        raise ParseError(f"{path}: no slack check")
    worst = {}
    listed = set()
    for item in checks["slack"].get("items", []):
        match = re.match(r"^(output_)?(setup|hold)/([^/]+)/([^/]+)$", item.get("name", ""))
        if not match:
            continue
        value = ITEM.match(item.get("text", ""))
        if not value:
            raise ParseError(f"{path}: slack item {item['name']}: unexpected text: {item.get('text')}")
        key = match.group(2, 3, 4)
        worst[key] = min(worst.get(key, float(value.group(1))), float(value.group(1)))
        if not match.group(1):
            listed.add(key)
    return worst, listed


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        sys.exit(2)
    folder = sys.argv[1]
    json_path = os.path.join(folder, "report.json")
    timing = os.path.join(folder, "timing")
    try:
        with open(json_path) as handle:
            report = json.load(handle)
        expected, listed = report_worst(report, json_path)

        # Reports present and reports that report.json lists
        present = set()
        for report_path in glob.glob(os.path.join(timing, "*", "*", "*.rpt")):
            corner_dir, name = os.path.split(report_path)
            mode_dir, corner = os.path.split(corner_dir)
            check = name[:-len(".rpt")]
            if check in CHECKS:
                present.add((check, os.path.basename(mode_dir), corner))
        wanted = sorted(present | listed, key=lambda key: (order(key[1], MODE_ORDER), order(key[2], CORNER_ORDER),
                                                           list(CHECKS).index(key[0])))
        if not wanted:
            raise ParseError(f"{folder}: no timing reports and no slack items in report.json")

        rows = []
        for check, mode, corner in wanted:
            path = os.path.join(timing, mode, corner, f"{check}.rpt")
            paths = parse_report(path)
            if not paths:
                raise ParseError(f"{path}: no path parsed")
            for entry in paths:
                if entry["type"] != CHECKS[check]:
                    raise ParseError(f"{path}: a path of type {entry['type']} in the {check} report")
            worst = min(paths, key=lambda entry: entry["slack"])
            key = (check, mode, corner)
            if key in expected and abs(worst["slack"] - expected[key]) > TOLERANCE_NS:
                raise ParseError(f"{path}: worst slack {worst['slack']:.4f} ns, report.json gives {expected[key]:.6f} ns")
            rows.append([mode, corner, check, f"{1000 * worst['slack']:.1f}", f"``{worst['start']}``",
                         f"``{worst['end']}``"])
    except (ParseError, OSError, ValueError) as error:
        print(f"FAIL slack_table: {error}", file=sys.stderr)
        sys.exit(1)

    print(".. Generated by scripts/slack_table.py from the sign-off run's timing reports")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["mode", "corner", "check", "slack (ps)", "start point", "end point"]] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
