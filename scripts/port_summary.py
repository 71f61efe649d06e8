#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import textwrap
from pathlib import Path

COLUMNS = ("port", "group", "register", "cell", "clock", "ss_late_ps", "ff_late_ps", "ss_early_ps", "ff_early_ps")
FIGURES = ("ss_late_ps", "ff_late_ps", "ss_early_ps", "ff_early_ps")
SUMMARIZED = ("ss_late_ps", "ff_late_ps")

# Port count of each group, from the top's port list
GROUPS = {"cell_code": 2176, "csr_ack": 1, "csr_error": 1, "csr_rdata": 32, "scan_out": 9}
LANES = 8
LANE_WIDTH = 272

PORT_NAME = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?$")
COMMIT = re.compile(r"^[0-9a-f]{7,40}$")
SHOWN_PROBLEMS = 20


class Summary:
    def __init__(self):
        self.ports = set()
        self.registers = 0
        self.clocks = set()
        self.values = {figure: [] for figure in SUMMARIZED}
        self.by_clock = {}

    def add(self, port, clock, values, split=True):
        self.ports.add(port)
        self.registers += 1
        self.clocks.add(clock)
        for figure in SUMMARIZED:
            self.values[figure].append(values[figure])
        if split:
            self.by_clock.setdefault(clock, Summary()).add(port, clock, values, split=False)


def shown_path(path):
    absolute = Path(path).absolute()
    try:
        return str(absolute.relative_to(Path.cwd()))
    except ValueError:
        return str(absolute)


# READING
def read_table(path, problems):
    try:
        handle = open(path, newline="")
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return None
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header:
            problems.append(f"{path} is empty")
            return None
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        for name in missing:
            problems.append(f"missing column {name}")
        if missing:
            return None
        index = {name: header.index(name) for name in COLUMNS}
        rows = []
        for fields in reader:
            line = reader.line_num
            if not any(field.strip() for field in fields):
                continue
            if len(fields) != len(header):
                problems.append(f"line {line}: {len(fields)} fields, the header has {len(header)}")
                continue
            rows.append((line, {name: fields[index[name]].strip() for name in COLUMNS}))
    if not rows:
        problems.append(f"{path} has no port rows")
    return rows


def figure_value(row, name, line, problems):
    text = row[name]
    where = f"line {line} ({row['port'] or 'no port'})"
    if not text:
        problems.append(f"{where}: empty {name}")
        return None
    try:
        value = float(text)
    except ValueError:
        problems.append(f"{where}: non-numeric {name} '{text}'")
        return None
    if not math.isfinite(value):
        problems.append(f"{where}: {name} '{text}' is not a finite number")
        return None
    return value


# GROUPS AND LANES
def summarize(rows, problems):
    groups = {name: Summary() for name in GROUPS}
    lanes = [Summary() for _ in range(LANES)]
    listed = {name: set() for name in GROUPS}
    lane_listed = [set() for _ in range(LANES)]
    seen = set()
    for line, row in rows:
        port = row["port"]
        group = row["group"]
        where = f"line {line} ({port or 'no port'})"
        values = {name: figure_value(row, name, line, problems) for name in FIGURES}
        if not port:
            problems.append(f"{where}: empty port")
            continue
        if group not in GROUPS:
            problems.append(f"{where}: unknown group '{group}'")
            continue
        if not row["register"]:
            problems.append(f"{where}: no launching register")
        if not row["clock"]:
            problems.append(f"{where}: no clock")
        if (port, row["register"]) in seen:
            problems.append(f"{where}: listed twice with register {row['register']}")
            continue
        seen.add((port, row["register"]))

        match = PORT_NAME.match(port)
        base, bit = (match.group(1), match.group(2)) if match else (None, None)
        width = GROUPS[group]
        if group == "cell_code" and (base != group or bit is None or int(bit) >= width):
            problems.append(f"{where}: cannot derive the lane of '{port}'")
            continue
        if base != group:
            problems.append(f"{where}: port does not belong to group {group}")
            continue
        if (width > 1) != (bit is not None) or (bit is not None and int(bit) >= width):
            problems.append(f"{where}: no such bit of {group}, which is {width} bits wide")
            continue

        listed[group].add(port)
        if group == "cell_code":
            lane = int(bit) // LANE_WIDTH
            lane_listed[lane].add(port)
        if any(values[name] is None for name in FIGURES):
            continue
        groups[group].add(port, row["clock"], values)
        if group == "cell_code":
            lanes[lane].add(port, row["clock"], values)

    for name, width in GROUPS.items():
        count = len(listed[name])
        if count == 0:
            problems.append(f"group {name} has no ports")
        elif count != width:
            problems.append(f"group {name} has {count} of its {width} ports")
    for lane, ports in enumerate(lane_listed):
        count = len(ports)
        if count == 0:
            problems.append(f"lane {lane} has no ports (cell_code[{LANE_WIDTH * lane + LANE_WIDTH - 1}:{LANE_WIDTH * lane}])")
        elif count != LANE_WIDTH:
            problems.append(f"lane {lane} has {count} of its {LANE_WIDTH} ports")
    return groups, lanes


# TABLE
def table_row(label, summary):
    cells = [label, str(len(summary.ports)), str(summary.registers), ", ".join(sorted(summary.clocks))]
    for figure in SUMMARIZED:
        values = summary.values[figure]
        cells += [f"{min(values):.1f}", f"{max(values):.1f}", f"{sum(values) / len(values):.1f}"]
    return cells


def simple_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def text(cells):
        return "  ".join(cell.ljust(width) if column in (0, 3) else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, text(header), rule] + [text(row) for row in rows] + [rule]


def write_summary(out, source, commit, groups, lanes):
    header = ["Group", "Ports", "Registers", "Clock",
              "SS min", "SS max", "SS mean", "FF min", "FF max", "FF mean"]
    rows = []
    for name in GROUPS:
        rows.append(table_row(name, groups[name]))
        # A group on two clocks (scan_out) also gets a row for each clock.
        if len(groups[name].by_clock) > 1:
            rows += [table_row(f"{name}, {clock}", part) for clock, part in sorted(groups[name].by_clock.items())]
    rows += [table_row(f"cell_code, lane {lane}", summary) for lane, summary in enumerate(lanes)]
    sentence = (f"Late clock insertion at the register that launches each output port, in ps, from "
                f"``{source}`` (commit ``{commit}``). Lane l holds ``cell_code`` bits {LANE_WIDTH}l to "
                f"{LANE_WIDTH}l+{LANE_WIDTH - 1}.")
    lines = [".. Written by scripts/port_summary.py. Regenerate it instead of editing it.", ""]
    lines += textwrap.wrap(sentence, width=88, break_long_words=False, break_on_hyphens=False) + [""]
    lines += simple_table(header, rows)
    temporary = out.with_name(out.name + ".part")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Summary of the output-port register insertion table")
    parser.add_argument("table", type=Path, help="port_insertion.csv written by flat_timing.py ports")
    parser.add_argument("out", type=Path, help="reStructuredText file to write")
    parser.add_argument("--commit", required=True, help="commit that the table came from")
    args = parser.parse_args()

    problems = []
    if not COMMIT.match(args.commit):
        problems.append(f"commit '{args.commit}' is not a hash of 7 to 40 hex digits")
    rows = read_table(args.table, problems)
    if rows:
        groups, lanes = summarize(rows, problems)

    if problems:
        # A failed run removes the old summary, so make never takes a stale one for this table.
        args.out.unlink(missing_ok=True)
        for problem in problems[:SHOWN_PROBLEMS]:
            print(f"port_summary: {problem}", file=sys.stderr)
        if len(problems) > SHOWN_PROBLEMS:
            print(f"port_summary: {len(problems) - SHOWN_PROBLEMS} more problems", file=sys.stderr)
        print(f"port_summary: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} in {args.table}, "
              "no summary written", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    write_summary(args.out, shown_path(args.table), args.commit, groups, lanes)
    print(f"port_summary: {len(rows)} rows from {args.table}, summary in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
