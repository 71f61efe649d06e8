#!/usr/bin/env python3
"""Boundary timing of two releases' Liberty views of one level at one corner.

An SoC times the block from its Liberty view: the clock-to-output arc of each output,
the setup and hold requirement of each input and the clock tree paths. This script reads
the view of an earlier release and of this build at the same corner, checks that they
describe the same pins, arcs and table axes, and writes by port group how each figure
moved, as a reStructuredText table.

Clock-to-output is read at the output load of the SDCs (10 fF), interpolated between the
table's load points, as the later of rise and fall. Setup and hold are the larger of the
rise and fall constraints. A file that does not parse, a pin or arc in only one view, or
axes that differ stop the script with a message and exit status 1.
"""
import argparse
import re
import sys
from pathlib import Path

LOAD_FF = 10.0
LANE_WIDTH = 272
LANES = 8

GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$')
CALL = re.compile(r'^(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;$')
BARE_CALL = re.compile(r'^(\w+)\s*\(([^()"]*)\)\s*;$')
PORT_NAME = re.compile(r"^([A-Za-z_]\w*)(?:\[(\d+)\])?$")


class ViewError(Exception):
    pass


def numbers(text, where):
    try:
        values = tuple(float(item) for item in text.replace(" ", "").split(",") if item != "")
    except ValueError:
        raise ViewError(f"{where}: values '{text}' are not numbers") from None
    if not values:
        raise ViewError(f"{where}: empty values")
    return values


def read_view(path):
    """{pin: {"direction": str, "arcs": {(related, type, table): (index_1, values)}}}"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}") from None
    pins = {}
    stack = []  # (group kind, name, data)
    cell_seen = False
    units = {}
    for number, raw in enumerate(lines, 1):
        where = f"{path}:{number}"
        line = raw.strip()
        if not line or line.startswith("/*") or line.startswith("*"):
            continue
        match = GROUP_OPEN.match(line)
        if match:
            kind, name = match.group(1), match.group(2)
            data = {}
            if kind == "cell":
                cell_seen = True
            if kind == "pin":
                if name in pins:
                    raise ViewError(f"{where}: pin {name} twice")
                data = {"direction": None, "arcs": {}}
                pins[name] = data
            elif kind == "timing":
                data = {"related_pin": "", "timing_type": None}
            stack.append((kind, name, data))
            continue
        if line == "}":
            if not stack:
                raise ViewError(f"{where}: closing brace without a group")
            kind, name, data = stack.pop()
            if kind == "timing":
                if data["timing_type"] is None:
                    raise ViewError(f"{where}: timing group without timing_type")
                owner = next((entry for entry in reversed(stack) if entry[0] == "pin"), None)
                if owner is None:
                    raise ViewError(f"{where}: timing group outside a pin")
                for table, content in data.items():
                    if table in ("related_pin", "timing_type", "timing_sense"):
                        continue
                    key = (data["related_pin"], data["timing_type"], table)
                    if key in owner[2]["arcs"]:
                        raise ViewError(f"{where}: arc {key} twice at pin {owner[1]}")
                    owner[2]["arcs"][key] = content
            elif kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                          "rise_constraint", "fall_constraint"):
                if "values" not in data:
                    raise ViewError(f"{where}: table {kind} without values")
                timing = stack[-1] if stack else None
                if timing is None or timing[0] != "timing":
                    raise ViewError(f"{where}: table {kind} outside a timing group")
                timing[2][kind] = (data.get("index_1"), data["values"])
            continue
        match = ATTRIBUTE.match(line)
        if match:
            if len(stack) == 1 and match.group(1) == "time_unit":
                units["time"] = match.group(2).strip()
            if stack and stack[-1][0] in ("timing", "pin"):
                stack[-1][2][match.group(1)] = match.group(2).strip()
            continue
        match = CALL.match(line)
        if match:
            if stack:
                stack[-1][2][match.group(1)] = numbers(match.group(2), where) \
                    if match.group(1) in ("values", "index_1", "index_2") else match.group(2)
            continue
        match = BARE_CALL.match(line)
        if match:
            if len(stack) == 1 and match.group(1) == "capacitive_load_unit":
                units["load"] = match.group(2).replace(" ", "")
            continue
        raise ViewError(f"{where}: cannot read '{line}'")
    if stack:
        raise ViewError(f"{path}: ends inside {stack[-1][0]}({stack[-1][1]}), the file is truncated")
    if units.get("time") != "1ps" or units.get("load") != "1,fF":
        raise ViewError(f"{path}: units {units}, expected a time unit of 1ps and a load unit of 1,fF")
    if not cell_seen or not pins:
        raise ViewError(f"{path}: no cell or no pins")
    for name, data in pins.items():
        if data["direction"] not in ("input", "output", "inout"):
            raise ViewError(f"{path}: pin {name} has no direction")
    return pins


def at_load(index, values, where):
    if index is None or len(index) != len(values):
        raise ViewError(f"{where}: a clock-to-output table needs one load axis as long as its values")
    if not index[0] <= LOAD_FF <= index[-1]:
        raise ViewError(f"{where}: {LOAD_FF} fF lies outside the load axis")
    for step in range(len(index) - 1):
        low, high = index[step], index[step + 1]
        if low <= LOAD_FF <= high:
            share = (LOAD_FF - low) / (high - low)
            return values[step] + share * (values[step + 1] - values[step])
    raise ViewError(f"{where}: load axis not rising")


def figures(pin, data, where):
    """{(figure, related): ps} for one pin"""
    found = {}
    arcs = data["arcs"]
    for (related, timing_type, table), (index, values) in arcs.items():
        place = f"{where} pin {pin} {timing_type} {table}"
        if timing_type in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
            figure = "clock to output"
            value = at_load(index, values, place)
        elif timing_type in ("setup_rising", "hold_rising") and table in ("rise_constraint", "fall_constraint"):
            if len(values) != 1:
                raise ViewError(f"{place}: expected a scalar constraint")
            figure = timing_type.split("_")[0]
            value = values[0]
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path") and table in ("cell_rise", "cell_fall"):
            if len(values) != 1:
                raise ViewError(f"{place}: expected a scalar clock tree path")
            figure = timing_type.replace("_", " ")
            value = values[0]
        elif table in ("rise_transition", "fall_transition"):
            continue
        else:
            raise ViewError(f"{place}: arc kind not known to this script")
        key = (figure, related or pin)
        found[key] = max(found.get(key, value), value)
    return found


def group_of(pin):
    match = PORT_NAME.match(pin)
    if not match:
        raise ViewError(f"pin name {pin} not understood")
    base, bit = match.group(1), match.group(2)
    groups = [base]
    if base == "cell_code" and bit is not None:
        lane = int(bit) // LANE_WIDTH
        if lane >= LANES:
            raise ViewError(f"pin {pin} beyond lane {LANES - 1}")
        groups.append(f"cell_code, lane {lane}")
    return groups


def compare(old_path, new_path):
    old = read_view(old_path)
    new = read_view(new_path)
    only_old = sorted(set(old) - set(new))
    only_new = sorted(set(new) - set(old))
    if only_old or only_new:
        raise ViewError(f"pins differ: only in {old_path}: {only_old[:5]}, only in {new_path}: {only_new[:5]}")
    rows = {}
    for pin in sorted(old):
        if old[pin]["direction"] != new[pin]["direction"]:
            raise ViewError(f"pin {pin}: direction {old[pin]['direction']} against {new[pin]['direction']}")
        old_keys = set(old[pin]["arcs"])
        new_keys = set(new[pin]["arcs"])
        if old_keys != new_keys:
            raise ViewError(f"pin {pin}: arcs differ: {sorted(old_keys ^ new_keys)}")
        for key in old_keys:
            if old[pin]["arcs"][key][0] != new[pin]["arcs"][key][0]:
                raise ViewError(f"pin {pin}: axis of {key} differs")
        before = figures(pin, old[pin], old_path)
        after = figures(pin, new[pin], new_path)
        for key in before:
            for group in group_of(pin):
                entry = rows.setdefault((group, key[0], key[1]), {"pins": 0, "old": [], "new": [], "change": []})
                entry["pins"] += 1
                entry["old"].append(before[key])
                entry["new"].append(after[key])
                entry["change"].append(after[key] - before[key])
    return rows


def render(rows, old_label, new_label, corner):
    header = ("Group", "Pins", "Figure", "Related", f"{old_label} min", f"{old_label} max",
              f"{new_label} min", f"{new_label} max", "Change min", "Change mean", "Change max")
    order = {"max clock tree path": 0, "min clock tree path": 1, "clock to output": 2, "setup": 3, "hold": 4}
    table = []
    for (group, figure, related) in sorted(rows, key=lambda key: (order[key[1]], "lane" in key[0], key[0], key[2])):
        entry = rows[(group, figure, related)]
        mean = sum(entry["change"]) / len(entry["change"])
        table.append((group, str(entry["pins"]), figure, related,
                      f"{min(entry['old']):.1f}", f"{max(entry['old']):.1f}",
                      f"{min(entry['new']):.1f}", f"{max(entry['new']):.1f}",
                      f"{min(entry['change']):+.1f}", f"{mean:+.1f}", f"{max(entry['change']):+.1f}"))
    widths = [max(len(header[column]), *(len(row[column]) for row in table)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [f"Boundary timing of the {corner} views in ps, {old_label} against {new_label}. Clock to",
           f"output at {LOAD_FF:g} fF, the later of rise and fall; setup and hold the larger of",
           "rise and fall. Written by scripts/compare_views.py.", "",
           rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for row in table:
        out.append("  ".join(text.ljust(width) if column < 4 else text.rjust(width)
                             for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="the earlier release's Liberty view")
    parser.add_argument("new", help="this build's Liberty view at the same corner")
    parser.add_argument("--old-label", required=True)
    parser.add_argument("--new-label", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        rows = compare(arguments.old, arguments.new)
    except ViewError as error:
        print(f"compare_views: {error}", file=sys.stderr)
        return 1
    text = render(rows, arguments.old_label, arguments.new_label, arguments.corner)
    Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
