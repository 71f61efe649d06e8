#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
VERDICTS = ("PASS", "FAIL", "OPEN", "PARTIAL")
TOLERANCE_PCT = 1.0
SHOWN = 8
BIT = re.compile(r"\[\d+\]$")

# CELL KINDS
# ASAP7 masters. The flops are named in the Liberty sense, so a cross-check against
# sign-off's own grouping (all_registers) follows below.
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TILE_MASTER = "dcg_tile"
SRAM_MASTER = re.compile(r"^fakeram")

# INSTANCE NAMES
# Synthesis names its cells _N_ and keeps the RTL name of every register and of the
# clock gates that the RTL instantiates. Every other name comes from the flow.
SYNTHESIS = re.compile(r"^_\d+_$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^scan_out_\d+_buffer$")
HOLD = re.compile(r"^hold\d+$")
ECO_HOLD = re.compile(r"^eco_hold_buffer_\d+$")
BALANCE = re.compile(r"^balance_clock_buffer_\d+$")
SCAN_ENABLE = re.compile(r"^scan_enable_(band|leaf)_buffer_")
# repair_design (wire, max_length, max_cap, load_slew, fanout), buffer_ports' spare name
# (buffer), rebuffering and load splitting in repair_timing (rebuffer, split, gain),
# placement buffering (place) and gate cloning (clone). Tie cells are known by their master.
# The first load split of a session is named split alone (runs/024).
REPAIR = re.compile(r"^(wire|max_length|max_cap|load_slew|fanout|buffer|rebuffer|split|gain|place|repeater)\d+$|^split$")
CLONE = re.compile(r"^clone\d+$")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = re.compile(r"^spare_")
# Names the tree builder and the project's tree steps give
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload\d|clknet_|delaybuf_|clock_top_buffer$|clock_spine|clock_leaf_buffer_|balance_clock_buffer_)")


class Failure(Exception):
    pass


def shown_path(path):
    absolute = Path(os.path.normpath(Path(path).absolute()))
    try:
        return str(absolute.relative_to(Path.cwd()))
    except ValueError:
        return str(absolute)


def some(names, count=SHOWN):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def finite(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# SIGN-OFF OUTPUT
def read_report(path, design):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read {shown_path(path)}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"{shown_path(path)} is not JSON: {error}")
    if report.get("top") != design:
        raise Failure(f"{shown_path(path)} is a run of {report.get('top')!r}, not {design}")
    if report.get("verdict") not in VERDICTS:
        raise Failure(f"{shown_path(path)} has no verdict")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if finite(str(figures.get(name))) is None]
    if missing:
        raise Failure(f"{shown_path(path)} lacks the figures {', '.join(missing)}")
    power = (report.get("checks") or {}).get("power") or {}
    if power.get("status") != "pass":
        raise Failure(f"{shown_path(path)}: the power check did not pass ({power.get('status')})")
    return report


def read_instances(path):
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {shown_path(path)}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{shown_path(path)} does not end in a newline, so its last line may be cut")
    header = lines[0].split("\t") if lines else []
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Failure(f"{shown_path(path)}: missing column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    rows = {}
    problems = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            problems.append(f"line {number}: {len(fields)} fields, the header has {len(header)}")
            continue
        name = fields[index["instance"]]
        values = [finite(fields[index[column]]) for column in COLUMNS[2:]]
        if not name or not fields[index["cell"]] or None in values:
            problems.append(f"line {number} ({name}): cannot read {line!r}")
            continue
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            problems.append(f"line {number} ({name}): total_w is not the sum of its parts")
            continue
        if name in rows:
            problems.append(f"line {number}: {name} appears twice")
            continue
        rows[name] = (fields[index["cell"]], internal, switching, leakage, total)
    if problems:
        raise Failure(f"{shown_path(path)}: " + "; ".join(problems[:SHOWN])
                      + (f"; and {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""))
    if not rows:
        raise Failure(f"{shown_path(path)} has no instances")
    return rows


# Every instance of the layout, physical cells included, as sign-off's own check counts them
def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {shown_path(path)}: {error.strerror}")
    components, stated, inside = {}, None, False
    with handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    stated, inside = int(line.split()[1]), True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
        else:
            raise Failure(f"{shown_path(path)} has no complete COMPONENTS section")
    if len(components) != stated:
        raise Failure(f"{shown_path(path)} states {stated} components and lists {len(components)}")
    return components


# LIBRARY
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"pins": {}, "class": "", "supply": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                master["supply"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for master in masters.values():
        signals = {name: way for name, way in master["pins"].items() if name not in master["supply"]}
        master["pins"] = signals | {BIT.sub("", name): way for name, way in signals.items()}
    return masters


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token.replace("\\", "") if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, module):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read {shown_path(path)}: {error.strerror}")
        self.path = path
        self.ports = {}      # bit name: input or output
        self.ranges = {}     # bus name: (first bit, last bit)
        self.instances = {}  # name: (master, [(pin, [nets])])
        self.aliases = []
        words = list(tokens_of(text))
        starts = [index for index in range(len(words) - 1) if words[index] == "module" and words[index + 1] == module]
        if not starts:
            raise Failure(f"{shown_path(path)} has no module {module}")
        try:
            self._module(words, starts[0] + 2)
        except (IndexError, ValueError):
            raise Failure(f"{shown_path(path)}: module {module} ends before its endmodule, or holds a statement "
                          "that cannot be read")

    def _module(self, words, position):
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            start = position
            while words[position] != ";":
                position += 1
            self._statement(words[start:position])
            position += 1
        return position + 1

    def _statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout"):
            names = [word for word in words[1:] if word != ","]
            if names and names[0] == "[":
                bits = (int(names[1]), int(names[3]))
                for name in names[5:]:
                    self.ranges[name] = bits
                    for bit in range(min(bits), max(bits) + 1):
                        self.ports[f"{name}[{bit}]"] = head
            else:
                self.ports.update(dict.fromkeys(names, head))
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            if len(words) > 6 and words[1] == "[":
                for name in words[6:]:
                    if name != ",":
                        self.ranges[name] = (int(words[2]), int(words[4]))
        elif head == "assign":
            equals = words.index("=")
            left, right = self._nets(words[1:equals]), self._nets(words[equals + 1:])
            if len(left) != len(right):
                raise Failure(f"{shown_path(self.path)}: cannot read the assignment {' '.join(words)}")
            self.aliases.extend(zip(left, right))
        else:
            if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                raise Failure(f"{shown_path(self.path)}: cannot read the statement {' '.join(words[:12])}")
            master, name = words[0], words[1]
            if name in self.instances:
                raise Failure(f"{shown_path(self.path)}: {name} appears twice")
            self.instances[name] = (master, self._connections(words[3:-1], name))

    def _connections(self, words, name):
        connections = []
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise Failure(f"{shown_path(self.path)}: cannot read the pins of {name}")
            pin = words[position + 1]
            depth, end = 1, position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            connections.append((pin, self._nets(words[position + 3:end - 1])))
            position = end
        return connections

    # Net bits of an expression, None for a constant
    def _nets(self, words):
        nets = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif "'" in word:
                width = int(word.split("'")[0])
                nets.extend([None] * width)
                position += 1
            elif position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
                nets.append(f"{word}[{words[position + 2]}]")
                position += 4
            elif position + 1 < len(words) and words[position + 1] == "[":
                nets.extend(self._bits(word, int(words[position + 2]), int(words[position + 4])))
                position += 6
            elif word in self.ranges:
                nets.extend(self._bits(word, *self.ranges[word]))
                position += 1
            else:
                nets.append(word)
                position += 1
        return nets

    @staticmethod
    def _bits(name, first, last):
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


class Design:
    """Connectivity of one level: each net's driver and loads, with pin directions from the LEFs."""

    def __init__(self, netlist, masters, macro_ports):
        self.netlist = netlist
        self.master = {}
        self.kind = {}
        self.outputs = defaultdict(list)   # instance: [net]
        self.inputs = defaultdict(list)    # instance: [(pin, net)]
        self.driver = {}                   # net: instance or ("port", name)
        self.loads = defaultdict(list)     # net: [(instance, pin)]
        self.input_ports = {}              # net: port bit
        self.output_ports = {}             # net: port bit
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)

        unknown = set()
        for name, (master, connections) in netlist.instances.items():
            self.master[name] = master
            if master in macro_ports:
                pins = macro_ports[master]
            elif master in masters:
                pins = masters[master]["pins"]
            else:
                unknown.add(master)
                continue
            self.kind[name] = self._kind(master, masters)
            for pin, nets in connections:
                pin = pin if pin in pins else BIT.sub("", pin)
                if pin not in pins:
                    raise Failure(f"{shown_path(netlist.path)}: {name} ({master}) has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    net = find(net)
                    if pins[pin] == "OUTPUT":
                        if net in self.driver:
                            raise Failure(f"{shown_path(netlist.path)}: net {net} has two drivers")
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))
        if unknown:
            raise Failure(f"no LEF gives the pins of {some(unknown)}")
        for port, way in netlist.ports.items():
            net = find(port)
            if way == "input":
                self.driver.setdefault(net, ("port", port))
                self.input_ports[net] = port
            else:
                self.output_ports[net] = port

    @staticmethod
    def _kind(master, masters):
        if master == TILE_MASTER or SRAM_MASTER.match(master) or masters.get(master, {}).get("class", "").startswith("BLOCK"):
            return "macro"
        if not masters[master]["pins"]:
            return "physical"
        if CLOCK_GATE.match(master):
            return "gate"
        if FLOP.match(master):
            return "flop"
        return "logic"


# CLOCK NETWORK
class ClockTree:
    """Buffers, gates and sinks behind each clock port, traced through every combinational cell."""

    def __init__(self, design):
        self.parent = {}      # buffer or gate: the buffer, gate or port that drives it
        self.sinks = {}       # (instance, pin): the buffer, gate or port that drives it
        self.buffers = set()
        self.gates = set()
        roots = [net for net, port in design.input_ports.items() if self._clocks(design, net)]
        self.roots = sorted(design.input_ports[net] for net in roots)
        pending = [(net, ("port", design.input_ports[net])) for net in roots]
        while pending:
            net, source = pending.pop()
            for name, pin in design.loads.get(net, []):
                kind = design.kind[name]
                if kind == "logic":
                    if name in self.parent:
                        continue
                    self.buffers.add(name)
                elif kind == "gate" and pin == "CLK":
                    self.gates.add(name)
                else:
                    self.sinks[(name, pin)] = source
                    continue
                self.parent[name] = source
                pending.extend((output, name) for output in design.outputs[name])
        self.children = defaultdict(list)
        for name, source in self.parent.items():
            self.children[source].append(name)
        self.leaves = defaultdict(list)
        for sink, source in self.sinks.items():
            self.leaves[source].append(sink)

    # A port is a clock when its net reaches a register clock pin through logic alone.
    @staticmethod
    def _clocks(design, net):
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in design.loads.get(current, []):
                if design.kind[name] in ("flop", "gate") and pin == "CLK":
                    return True
                if design.kind[name] == "logic" and name not in seen:
                    seen.add(name)
                    pending.extend(design.outputs[name])
        return False

    def above(self, name):
        count = 0
        source = self.parent[name]
        while not isinstance(source, tuple):
            count += source in self.buffers
            source = self.parent[source]
        return count

    def port_of(self, name):
        source = self.parent[name]
        while not isinstance(source, tuple):
            source = self.parent[source]
        return source[1]

    def below(self, gate):
        buffers, gates, sinks = [], [], []
        pending = [gate]
        while pending:
            current = pending.pop()
            for child in self.children.get(current, []):
                if child in self.gates:
                    gates.append(child)
                else:
                    buffers.append(child)
                    pending.append(child)
            sinks.extend(self.leaves.get(current, []))
        return buffers, gates, sinks


# CONES
class Cones:
    """Unit masks that reach each logic cell forward (to register inputs) and backward (from register outputs)."""

    def __init__(self, design, units, endpoint_unit, start_unit, clock):
        self.units = units
        bit = {unit: 1 << index for index, unit in enumerate(units)}
        logic = [name for name, kind in design.kind.items() if kind == "logic" and name not in clock.buffers]
        logic_set = set(logic)

        self.forward = {name: 0 for name in logic}
        self.backward = {name: 0 for name in logic}
        fanout = defaultdict(list)
        fanin = defaultdict(list)
        for name in logic:
            for net in design.outputs[name]:
                if net in design.output_ports:
                    unit = endpoint_unit(("port", design.output_ports[net]), None)
                    if unit:
                        self.forward[name] |= bit[unit]
                for load, pin in design.loads.get(net, []):
                    if load in logic_set:
                        fanout[name].append(load)
                    else:
                        unit = endpoint_unit(load, pin)
                        if unit:
                            self.forward[name] |= bit[unit]
            for pin, net in design.inputs[name]:
                source = design.driver.get(net)
                if source in logic_set:
                    fanin[name].append(source)
                else:
                    unit = start_unit(source) if source is not None else None
                    if unit:
                        self.backward[name] |= bit[unit]
        self._spread(self.forward, fanout)
        self._spread(self.backward, fanin)

    # Masks are ORed along the edges until nothing changes, in topological order first.
    @staticmethod
    def _spread(mask, edges):
        users = defaultdict(list)
        remaining = {}
        for name in mask:
            remaining[name] = len(edges[name])
            for other in edges[name]:
                users[other].append(name)
        ready = [name for name, count in remaining.items() if count == 0]
        while ready:
            current = ready.pop()
            for user in users[current]:
                mask[user] |= mask[current]
                remaining[user] -= 1
                if remaining[user] == 0:
                    ready.append(user)
        looped = [name for name, count in remaining.items() if count > 0]
        changed = True
        while changed and looped:
            changed = False
            for name in looped:
                combined = mask[name]
                for other in edges[name]:
                    combined |= mask[other]
                if combined != mask[name]:
                    mask[name] = combined
                    changed = True

    def unit_of(self, name):
        for mask, rule in ((self.forward[name], "forward"), (self.backward[name], "backward")):
            if mask and mask & (mask - 1) == 0:
                return self.units[mask.bit_length() - 1], rule
        return None, "shared"


# LEVELS
class Level:
    """One level's sign-off output, netlist and groups."""

    def __init__(self, name, signoff, layout, masters, macro_ports):
        self.name = name
        folder = Path(signoff)
        self.report_path = folder / "report.json"
        self.table_path = folder / "power" / "instances.tsv"
        self.def_path = Path(layout) / "final.def"
        self.report = read_report(self.report_path, name)
        self.rows = read_instances(self.table_path)
        self.components = read_components(self.def_path)
        self.netlist = Netlist(Path(layout) / "final.v", name)
        self.design = Design(self.netlist, masters, macro_ports)
        self.clock = ClockTree(self.design)
        self.figures = self.report["figures"]
        self.power_mw = self.figures["power_mw"]
        self.checks = []
        self._match_instances(masters)
        self.mw = {name: 1e3 * row[4] for name, row in self.rows.items()}
        self.added_mw = {}

    # The table must hold exactly the layout's instances. A file cut at a line end is caught
    # here, even where the lost lines are taps or fill that draw no power.
    def _match_instances(self, masters):
        in_layout = set(self.components)
        in_table = set(self.rows)
        in_netlist = set(self.design.master)
        missing = in_layout - in_table
        if missing:
            raise Failure(f"{len(missing)} instances of {shown_path(self.def_path)} are not in "
                          f"{shown_path(self.table_path)}: {some(missing)}")
        extra = in_table - in_layout
        if extra:
            raise Failure(f"{len(extra)} instances of {shown_path(self.table_path)} are not in "
                          f"{shown_path(self.def_path)}: {some(extra)}")
        differ = [name for name in in_table if self.rows[name][0] != self.components[name]]
        differ += [name for name in in_netlist - in_layout]
        differ += [name for name in in_netlist & in_layout if self.components[name] != self.design.master[name]]
        if differ:
            raise Failure(f"{len(differ)} instances differ between {shown_path(self.table_path)}, "
                          f"{shown_path(self.def_path)} and {shown_path(self.netlist.path)}: {some(differ)}")
        physical = in_layout - in_netlist
        signals = [name for name in physical if masters.get(self.components[name], {"pins": True})["pins"]]
        if signals:
            raise Failure(f"{len(signals)} instances of {shown_path(self.def_path)} with signal pins are not in "
                          f"{shown_path(self.netlist.path)}: {some(signals)}")
        self.physical = physical
        self.checks.append(f"instances.tsv holds exactly the {len(in_layout)} instances of final.def, "
                           f"{len(physical)} of them physical cells that the netlist leaves out")

    def power_notes(self):
        return ((self.report.get("checks") or {}).get("power") or {}).get("notes") or []

    def measured(self):
        for item in ((self.report.get("checks") or {}).get("power") or {}).get("items") or []:
            if item.get("name") == "total":
                return item.get("text", "")
        return ""

    # Power that sign-off adds to a hardened block from the block's own run
    def add_block_power(self, tile_report_mw):
        tiles = sorted(name for name, master in self.design.master.items() if master == TILE_MASTER)
        table_mw = sum(self.mw.values())
        added = self.power_mw - table_mw
        if not tiles:
            if abs(added) > 1e-4 * self.power_mw:
                raise Failure(f"{self.name}: power_mw is {self.power_mw:.4f} mW and instances.tsv sums to {table_mw:.4f} mW")
            return
        stated = [float(match[1]) for note in self.power_notes()
                  if (match := re.search(r"each dcg_tile counts with the ([0-9.]+) mW of its own run", note))]
        if len(stated) != 1:
            raise Failure(f"{shown_path(self.report_path)} does not state the power that each tile counts with")
        each = added / len(tiles)
        # The note gives four significant digits.
        if abs(each - stated[0]) > 0.0005 * stated[0]:
            raise Failure(f"{self.name}: power_mw less instances.tsv is {each:.4f} mW a tile, the note says {stated[0]} mW")
        if tile_report_mw is not None and abs(each - tile_report_mw) > 1e-4 * tile_report_mw:
            raise Failure(f"{self.name}: each tile counts with {each:.4f} mW, the tile's report gives {tile_report_mw:.4f} mW")
        for name in tiles:
            self.added_mw[name] = each
            self.mw[name] += each
        self.checks.append(f"each of the {len(tiles)} tiles counts with {each:.4f} mW of its own run, "
                           + ("as the tile's report gives" if tile_report_mw is not None else "as the report's note says"))

    def check_total(self, groups, label):
        total = sum(self.mw[name] for members in groups.values() for name in members)
        counted = sum(len(members) for members in groups.values())
        if counted != len(self.mw) or set().union(*groups.values()) != set(self.mw):
            raise Failure(f"{self.name}: the {label} count {counted} instances of {len(self.mw)}")
        if abs(total - self.power_mw) > TOLERANCE_PCT / 100 * self.power_mw:
            raise Failure(f"{self.name}: the {label} add up to {total:.3f} mW, power_mw is {self.power_mw:.3f} mW")
        self.checks.append(f"the {label} add up to {total:.3f} mW against power_mw {self.power_mw:.3f} mW")

    # Sign-off's own split, against the instance sums
    def kind_tables(self):
        parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
        for cell, internal, switching, leakage, total in self.rows.values():
            parts["internal"] += 1e3 * internal
            parts["switching"] += 1e3 * switching
            parts["leakage"] += 1e3 * leakage
        for part, value in parts.items():
            figure = self.figures[f"{part}_power_mw"]
            if abs(value - figure) > TOLERANCE_PCT / 100 * self.power_mw:
                raise Failure(f"{self.name}: {part}_power_mw is {figure:.4f} mW, instances.tsv sums to {value:.4f} mW")
        added = sum(self.added_mw.values())
        rows = [(part.capitalize(), self.figures[f"{part}_power_mw"], parts[part]) for part in parts]
        if added:
            rows.append(("Tiles' own runs (not split)", None, added))
        kinds = self._by_sign_off_group()
        groups = []
        for group in ("clock", "sequential", "combinational", "macro", "pad"):
            figure = self.figures.get(f"{group}_power_mw", 0.0)
            value = sum(self.mw[name] for name in kinds[group])
            if group == "pad" and not figure and not value:
                continue
            if abs(value - figure) > TOLERANCE_PCT / 100 * self.power_mw:
                raise Failure(f"{self.name}: {group}_power_mw is {figure:.4f} mW, its {len(kinds[group])} "
                              f"instances sum to {value:.4f} mW")
            groups.append((group.capitalize(), figure, value, len(kinds[group])))
        self.checks.append("internal, switching and leakage, and clock, sequential, combinational and macro, "
                           f"each agree with the instance sums within {TOLERANCE_PCT:g}% of power_mw")
        return rows, groups

    def _by_sign_off_group(self):
        kinds = defaultdict(set)
        for name in self.mw:
            kind = self.design.kind.get(name, "physical")
            if name in self.clock.buffers or name in self.clock.gates:
                kinds["clock"].add(name)
            elif kind == "macro":
                kinds["macro"].add(name)
            elif kind == "flop":
                kinds["sequential"].add(name)
            else:
                kinds["combinational"].add(name)
        return kinds

    # The name classes of the flow, before any unit is looked at
    def flow_class(self, name):
        master = self.design.master.get(name, self.rows[name][0])
        kind = self.design.kind.get(name, "physical")
        if kind == "physical":
            return "physical"
        if kind == "macro":
            return "tile" if master == TILE_MASTER else "sram"
        if SPARE.match(name):
            return "spare"
        if name in self.clock.gates or kind == "gate":
            return "gate"
        if name in self.clock.buffers:
            return "balance" if BALANCE.match(name) else "clock"
        if kind == "flop":
            return "flop"
        if ECO_HOLD.match(name):
            return "eco_hold"
        if HOLD.match(name):
            return "hold"
        if PORT_BUFFER.match(name):
            return "port"
        if SCAN_ENABLE.match(name):
            return "scan_enable"
        if REPAIR.match(name):
            return "repair"
        if SYNTHESIS.match(name) or CLONE.match(name) or TIE.match(master):
            return "logic"
        if CLOCK_NAME.match(name):
            raise Failure(f"{self.name}: {name} ({master}) has a clock tree name and lies on no clock net")
        raise Failure(f"{self.name}: {name} ({master}) matches no name that synthesis or the flow gives")

    def scan_enable_tree(self):
        """Buffers reached from the scan_enable port through buffers alone."""
        found = set()
        pending = [net for net, port in self.design.input_ports.items() if port == "scan_enable"]
        if not pending:
            raise Failure(f"{self.name}: no scan_enable port")
        while pending:
            net = pending.pop()
            for name, pin in self.design.loads.get(net, []):
                if self.design.kind[name] == "logic" and BUFFER.match(self.design.master[name]) and name not in found:
                    found.add(name)
                    pending.extend(self.design.outputs[name])
        return found


# UNITS
# Each rule: (register unit, name pattern, unit of the logic that feeds the register).
TILE_UNITS = [
    ("Spare cells", r"spare_", None),
    ("Sector decision", r"u_address\.(product_(sum|carry)_[iq]\[|quadrant\[|on_axis\$|table_address\[[4-7]\])", None),
    ("Table address", r"u_address\.(magnitude_[iq]\[|table_address\[[0-3]\])", None),
    ("Multipliers and rounding", r"u_sum_[ab]\.", None),
    ("Thermometer decode", r"u_slot_[ab]\.lines\[", None),
    ("Rotators", r"u_slot_[ab]\.(rotated|pointer|pointer_high)\[", None),
    ("Output registers", r"u_slot_[ab]\.unary\[", "Rotators"),
    ("Output registers", r"(u_slot_[ab]\.binary\[|phase_[ab]\[)", None),
    ("Pipeline carry, samples (g_carry)", r"g_carry\[", None),
    ("Pipeline carry, sector (g_sector)", r"g_sector\[", None),
    ("Pipeline carry, values (g_value)", r"g_value\[", None),
    ("Pipeline carry, binary bits", r"u_slot_[ab]\.binary_1[34]\[", None),
    ("Coefficient and sample registers", r"(coef|sample_[iq]_5)\[", None),
    ("Stage control (run flags, gate enables)", r"g_stage\[\d+\]\.u_clock\.", None),
    ("Reset distribution", r"reset_n\$", None),
]
TILE_PORT_UNITS = [(r"rst_core_n$", "Reset distribution"), (r"scan_enable$", "Scan enable"), (r"scan_in\[", "Scan chains")]

TOP_UNITS = [
    ("Spare cells", r"spare_", None),
    ("Input feeders", r"u_feeder_\d+\.", None),
    ("DWA pointer logic", r"u_dwa\.", None),
    ("Table engine", r"u_table_engine\.", None),
    ("Register port and bridge", r"u_(csr_regs|bridge_csr|bridge_core)\.", None),
    ("Table copies (u_table_N command stage)", r"u_table_\d+\.", None),
    ("Mute control", r"u_mute_control\.", None),
    ("Resets", r"(u_(core|csr|bridge)_reset_sync\.|u_tile_reset_\d+\.)", None),
]
TOP_PORT_UNITS = [
    (r"iq_[iq]\[", "Input feeders"),
    (r"csr_|clk_csr$", "Register port and bridge"),
    (r"rst_(core|csr)_n$", "Resets"),
    (r"scan_enable$", "Scan enable"),
    (r"scan_in\[", "Scan chains"),
]
SCAN_UNITS = ["Scan enable", "Scan chains"]


def unit_rules(rules):
    return [(unit, re.compile("^" + pattern), cone or unit) for unit, pattern, cone in rules]


def register_unit(rules, name):
    for unit, pattern, cone in rules:
        if pattern.match(name):
            return unit, cone
    return None, None


def assign_units(level, rules, port_units, cone_names):
    """Units of registers by name and of logic by cone. Returns {unit: set}, {rule: (cells, mW)}."""
    design = level.design
    rules = unit_rules(rules)
    units = []
    for unit, _, cone in rules:
        for name in (unit, cone):
            if name not in units:
                units.append(name)
    units.extend(SCAN_UNITS)

    register = {}
    unnamed = []
    for name, kind in design.kind.items():
        if kind in ("flop", "gate") or (kind == "macro" and SRAM_MASTER.match(design.master[name])):
            unit, cone = register_unit(rules, name)
            if unit is None and kind == "flop":
                unnamed.append(name)
            register[name] = (unit, cone)
    if unnamed:
        raise Failure(f"{level.name}: {len(unnamed)} registers match no unit: {some(unnamed)}")

    def endpoint(name, pin):
        if isinstance(name, tuple):
            return "Scan chains" if name[1].startswith("scan_out") else None
        kind = design.kind[name]
        if kind == "flop" and pin == "D":
            return register[name][1]
        if kind == "flop" and pin == "SI":
            return "Scan chains"
        if kind in ("flop", "gate") and pin == "SE":
            return "Scan enable"
        if kind == "gate" and pin == "ENA":
            return register[name][1]
        if kind == "macro" and name in register:
            return register[name][1]
        return None

    def start(source):
        if isinstance(source, tuple):
            port = source[1]
            for pattern, unit in port_units:
                if re.match(pattern, port):
                    return unit
            return None
        if design.kind[source] == "flop" or source in register:
            return register[source][0]
        return None

    cones = Cones(design, units, endpoint, start, level.clock)
    members = defaultdict(set)
    by_rule = defaultdict(lambda: [0, 0.0])
    for name in cone_names:
        unit, rule = cones.unit_of(name)
        members[unit or "Shared logic"].add(name)
        by_rule[rule][0] += 1
        by_rule[rule][1] += level.mw[name]
    for name, (unit, _) in register.items():
        if design.kind[name] == "flop":
            members[unit].add(name)
    return members, by_rule


# TABLES
def table(header, rows, align):
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.rjust(width) if side == "r" else cell.ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def mw(value):
    return "" if value is None else f"{value:.3f}"


def share(value, total):
    return f"{100 * value / total:.1f}%"


def main_cell(level, members):
    counts = defaultdict(int)
    for name in members:
        counts[level.rows[name][0]] += 1
    cell = max(counts, key=lambda cell: (counts[cell], cell))
    return f"{counts[cell]} {cell}"


def ranked(level, groups):
    rows = []
    for label, members in groups.items():
        if not members:
            continue
        power = sum(level.mw[name] for name in members)
        rows.append((label, power, len(members), main_cell(level, members)))
    rows.sort(key=lambda row: (-row[1], row[0]))
    total = sum(row[1] for row in rows)
    body = [(label, mw(power), share(power, level.power_mw), count, cell) for label, power, count, cell in rows]
    body.append(("Total", mw(total), share(total, level.power_mw), sum(row[2] for row in rows), ""))
    return table(("Group", "mW", "Share", "Cells", "Most common cell"), body, "lrrrl")


def kind_section(level):
    rows, groups = level.kind_tables()
    out = [level.name, "=" * len(level.name), "",
           f"``{level.name}``, power by kind. {level.measured()}, verdict {level.report['verdict']}, "
           f"power_mw {level.power_mw:.3f} mW."]
    rows = sorted(rows, key=lambda row: -row[2])
    groups = sorted(groups, key=lambda row: -row[2])
    body = [(label, mw(figure), mw(value), share(value, level.power_mw)) for label, figure, value in rows]
    body.append(("Total", mw(level.power_mw), mw(sum(row[2] for row in rows)), share(sum(row[2] for row in rows), level.power_mw)))
    out += ["", table(("Part", "report.json mW", "Instances mW", "Share"), body, "lrrr"), ""]
    body = [(label, mw(figure), mw(value), share(value, level.power_mw), count) for label, figure, value, count in groups]
    out += [table(("Group", "report.json mW", "Instances mW", "Share", "Cells"), body, "lrrrr"), ""]
    return out


def rule_note(level, by_rule):
    shown = []
    for rule, words in (("forward", "by the registers they reach"), ("backward", "by the registers that drive them"),
                        ("shared", "as shared logic")):
        count, power = by_rule.get(rule, (0, 0.0))
        shown.append(f"{count} ({power:.3f} mW) {words}")
    return ("Combinational cells count with the unit of the registers that their output reaches through "
            "other combinational cells. Where that is more than one unit, or none, they count with the unit "
            "of the registers that drive them, and where that is not one unit either, as shared logic. "
            f"In ``{level.name}``: " + ", ".join(shown) + ".")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def gate_section(level, key):
    clock = level.clock
    groups = defaultdict(list)
    for gate in clock.gates:
        groups[key(gate)].append(gate)
    rows, details, gated_buffers, gated_sinks = [], [], set(), set()
    for label in groups:
        above, below, sinks, nested, power = [], 0, 0, 0, 0.0
        for gate in groups[label]:
            buffers, gates, reached = clock.below(gate)
            gated_buffers.update(buffers)
            gated_sinks.update(reached)
            above.append(clock.above(gate))
            below += len(buffers)
            sinks += len(reached)
            nested += len(gates)
            own = level.mw[gate] + sum(level.mw[name] for name in buffers)
            power += own
            details.append((level.name, gate, clock.port_of(gate), above[-1], len(buffers), len(reached), own))
        span = f"{min(above)}" if min(above) == max(above) else f"{min(above)} to {max(above)}"
        pins = f"{sinks} and {nested} gates" if nested else sinks
        rows.append((power, natural(label), (label, len(groups[label]), span, below, pins, mw(power))))
    rows = [row for _, _, row in sorted(rows, key=lambda row: (-row[0], row[1]))]
    free = clock.buffers - gated_buffers
    ungated = len(clock.sinks) - len(gated_sinks)
    out = [f"``{level.name}``, clock gates in the tree of {', '.join(clock.roots)}: {len(clock.gates)} gates, "
           f"{len(clock.buffers)} clock buffers ({len(free)} ahead of the gates, "
           f"{sum(level.mw[name] for name in free):.3f} mW) and {len(clock.sinks)} clock pins, {ungated} of them "
           "on no gate. Buffers above are those between the clock port and the gate's CLK pin. The power is "
           "that of the gates and of the buffers below them.",
           "",
           table(("Gates", "Count", "Buffers above", "Buffers below", "Clock pins below", "mW below"), rows, "lrrrrr"),
           ""]
    return out, details


def macro_section(level):
    rows = []
    for name in sorted(name for name, kind in level.design.kind.items() if kind == "macro"):
        cell, internal, switching, leakage, total = level.rows[name]
        liberty = 1e3 * total
        rows.append((name, cell, mw(liberty), mw(level.added_mw.get(name, 0.0)), mw(level.mw[name])))
    rows.sort(key=lambda row: (-float(row[4]), natural(row[0])))
    return [f"``{level.name}``, macros as sign-off counts them: Liberty power from instances.tsv, and each tile's "
            "own run on top.", "", table(("Instance", "Cell", "Liberty mW", "Own run mW", "Counted mW"), rows, "llrrr"), ""]


def tile_sections(level):
    classes = {"Clock tree": set(), "Clock gates": set(), "Flops": set(), "Hold buffers": set(),
               "Repair buffers": set(), "Port buffers": set(), "Other logic": set(), "Spare cells": set(),
               "Taps and fill": set()}
    label = {"clock": "Clock tree", "balance": "Clock tree", "gate": "Clock gates", "flop": "Flops",
             "hold": "Hold buffers", "eco_hold": "Hold buffers", "repair": "Repair buffers", "port": "Port buffers",
             "scan_enable": "Repair buffers", "logic": "Other logic", "spare": "Spare cells",
             "physical": "Taps and fill"}
    cone_names = []
    for name in level.mw:
        kind = level.flow_class(name)
        if kind in ("tile", "sram"):
            raise Failure(f"{level.name}: {name} is a macro")
        classes[label[kind]].add(name)
        if kind in ("hold", "eco_hold", "repair", "port", "scan_enable", "logic"):
            cone_names.append(name)
    level.check_total(classes, "classes")
    members, by_rule = assign_units(level, TILE_UNITS, TILE_PORT_UNITS, cone_names)
    units = dict(members)
    units["Clock tree"] = classes["Clock tree"]
    units["Clock gates"] = classes["Clock gates"]
    units["Spare cells"] = classes["Spare cells"]
    units["Taps and fill"] = classes["Taps and fill"]
    level.check_total(units, "units")
    scan_ports = sum(1 for name in classes["Port buffers"] if name.startswith("scan_out"))
    caption = f"``{level.name}`` by class of cell."
    if scan_ports:
        caption += f" Port buffers include the {scan_ports} scan_out buffers that the scan step adds to tied chain outputs."
    out = [caption, "", ranked(level, classes), "",
           f"``{level.name}`` by unit. Hold, repair and port buffers count with the logic around them.", "",
           ranked(level, units), "", rule_note(level, by_rule), ""]
    gates, details = gate_section(level, lambda gate: re.sub(r"\.u_clock\..*", "", gate))
    return out + gates, details


# The ECO's hold repair names its buffers as the tree stage's did, so they are told apart
# by the instances of the routed database that the ECO started from.
PRE_ECO_SCRIPT = r"""read_db $::env(PRE_ECO_DB)
set out [open $::env(PRE_ECO_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] { puts $out [string map {\\ {}} [$inst getName]] }
close $out
"""


def pre_eco_instances(database):
    if not Path(database).is_file():
        raise Failure(f"cannot read {shown_path(database)}, the routed top before the ECO")
    with tempfile.TemporaryDirectory() as folder:
        script, names = Path(folder) / "pre_eco.tcl", Path(folder) / "instances.txt"
        script.write_text(PRE_ECO_SCRIPT)
        environment = os.environ | {"PRE_ECO_DB": str(Path(database).absolute()), "PRE_ECO_NAMES": str(names)}
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                 capture_output=True, text=True, timeout=600, env=environment)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"openroad did not list the instances of {shown_path(database)}: {error}")
        if run.returncode or not names.is_file():
            raise Failure(f"openroad did not list the instances of {shown_path(database)}: "
                          f"{(run.stderr or run.stdout).strip()[-300:]}")
        found = set(names.read_text().split())
    if not found:
        raise Failure(f"{shown_path(database)} holds no instance")
    return found


def top_sections(level, pre_eco):
    labels = {"tile": "Tiles", "sram": "SRAMs", "clock": "Clock tree buffers",
              "balance": "Clock balance delay buffers", "gate": "Clock gates", "hold": "Hold buffers after the tree",
              "eco_hold": "Hold buffers of the ECO", "repair": "Repair buffers", "port": "Port buffers",
              "scan_enable": "Scan enable tree", "spare": "Spare cells", "physical": "Taps and fill"}
    groups = defaultdict(set)
    scan_enable = level.scan_enable_tree()
    named_scan_enable = 0
    cone_names = []
    for name in level.mw:
        kind = level.flow_class(name)
        if kind in ("repair", "logic") and name in scan_enable:
            kind = "scan_enable"
        elif kind == "scan_enable":
            named_scan_enable += 1
        elif kind == "hold" and name not in pre_eco:
            kind = "eco_hold"
        if kind == "logic":
            cone_names.append(name)
        elif kind != "flop":
            groups[labels[kind]].add(name)
    members, by_rule = assign_units(level, TOP_UNITS, TOP_PORT_UNITS, cone_names)
    for unit, names in members.items():
        groups[unit] |= names
    level.check_total(groups, "groups")

    balance = groups[labels["balance"]]
    masters = ", ".join(sorted({level.design.master[name] for name in balance})) or "none"
    added = [name for name in level.design.master if name not in pre_eco]
    inserted = sum(1 for name in groups[labels["eco_hold"]] if ECO_HOLD.match(name))
    out = [f"``{level.name}`` by group. The registers of the top count with their unit by name, and the "
           f"gates of synthesis by cone. The {len(balance)} balance delay buffers are {masters}. The scan enable "
           f"tree holds {named_scan_enable} buffers of its own step and "
           f"{len(groups[labels['scan_enable']]) - named_scan_enable} that repair added to it. The ECO added "
           f"{len(added)} cells, of which {len(groups[labels['eco_hold']])} are hold buffers "
           f"({inserted} inserted by name after its repair).",
           "", ranked(level, groups), "", rule_note(level, by_rule), ""]
    out += macro_section(level)

    rules = unit_rules(TOP_UNITS)
    gates, details = gate_section(level, lambda gate: register_unit(rules, gate)[0] or "No unit")
    return out + gates, details


# MAIN
def block_ports(netlist):
    pins = {}
    for bit, way in netlist.ports.items():
        pins[re.sub(r"\[\d+\]$", "", bit)] = "OUTPUT" if way == "output" else "INPUT"
    return pins


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off runs of both levels, by kind, group and unit.")
    parser.add_argument("--levels", default="tile,top", help="comma-separated: tile, top")
    parser.add_argument("--tile-signoff", default=ROOT / "build/signoff/dcg_tile")
    parser.add_argument("--top-signoff", default=ROOT / "build/signoff/tieke_dcg")
    parser.add_argument("--tile-layout", help="final.v and final.def that sign-off measured (default: layout/ of its output)")
    parser.add_argument("--top-layout", help="final.v and final.def that sign-off measured (default: layout/ of its output)")
    parser.add_argument("--pre-eco-db", default=ROOT / "build/flow_top/results/asap7/tieke_dcg/base/5_2_route_pre_eco.odb")
    parser.add_argument("--lef", action="append", help="LEF files of the cells (default: the platform's)")
    parser.add_argument("--out", default=ROOT / "build/power/breakdown.rst")
    parser.add_argument("--gates", help="CSV of every clock gate (default: beside --out)")
    args = parser.parse_args()

    out = Path(args.out)
    gates_csv = Path(args.gates) if args.gates else out.with_name(out.stem + "_clock_gates.csv")
    for path in (out, gates_csv):
        path.unlink(missing_ok=True)
    levels = [level.strip() for level in args.levels.split(",") if level.strip()]
    if not levels or set(levels) - {"tile", "top"}:
        raise Failure(f"--levels takes tile and top, not {args.levels!r}")

    lefs = args.lef or sorted(str(path) for path in (FLOW_HOME / "platforms/asap7/lef").glob("*.lef"))
    if not lefs:
        raise Failure(f"no LEF under {FLOW_HOME}/platforms/asap7/lef")
    masters = read_lefs(lefs)
    tile_layout = Path(args.tile_layout or Path(args.tile_signoff) / "layout")
    top_layout = Path(args.top_layout or Path(args.top_signoff) / "layout")

    # LEVELS
    text, checks, details = [], [], []
    tile_mw = None
    if "tile" in levels:
        tile = Level("dcg_tile", args.tile_signoff, tile_layout, masters, {})
        tile.add_block_power(None)
        text += kind_section(tile)
        sections, gate_details = tile_sections(tile)
        text += sections
        checks += [f"dcg_tile: {check}" for check in tile.checks]
        details += gate_details
        tile_mw = tile.power_mw
    if "top" in levels:
        tile_ports = block_ports(Netlist(tile_layout / "final.v", TILE_MASTER))
        top = Level("tieke_dcg", args.top_signoff, top_layout, masters, {TILE_MASTER: tile_ports})
        top.add_block_power(tile_mw)
        text += kind_section(top)
        sections, gate_details = top_sections(top, pre_eco_instances(args.pre_eco_db))
        text += sections
        checks += [f"tieke_dcg: {check}" for check in top.checks]
        details += gate_details

    # OUTPUT
    read = [("dcg_tile", args.tile_signoff, tile_layout), ("tieke_dcg", args.top_signoff, top_layout)]
    sources = [f"{name}: {shown_path(Path(folder) / 'report.json')}, {shown_path(Path(folder) / 'power/instances.tsv')}, "
               f"{shown_path(layout / 'final.v')}, {shown_path(layout / 'final.def')}"
               for name, folder, layout in read if ("tile" if name == "dcg_tile" else "top") in levels]
    if "top" in levels:
        sources.append(f"tieke_dcg before the ECO: {shown_path(args.pre_eco_db)}")
    text += ["Sources and checks", "==================", "", "Read from:", ""] + [f"- {line}" for line in sources] + [""]
    text += ["Checks passed:", ""] + [f"- {check}" for check in checks] + [""]
    text = [f".. Written by scripts/power_breakdown.py from the sign-off output named below.", ""] + text
    rows = "".join(f"{design},{gate},{port},{above},{below},{pins},{power:.4f}\n"
                   for design, gate, port, above, below, pins, power in
                   sorted(details, key=lambda row: (row[0], natural(row[1]))))

    # Both files appear together or not at all
    out.parent.mkdir(parents=True, exist_ok=True)
    gates_csv.parent.mkdir(parents=True, exist_ok=True)
    partial = [out.with_name(out.name + ".partial"), gates_csv.with_name(gates_csv.name + ".partial")]
    partial[0].write_text("\n".join(text))
    partial[1].write_text("design,gate,clock,buffers_above,buffers_below,clock_pins_below,power_mw\n" + rows)
    partial[1].replace(gates_csv)
    partial[0].replace(out)
    print("\n".join(text))
    print(f"power_breakdown: wrote {shown_path(out)} and {shown_path(gates_csv)}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
