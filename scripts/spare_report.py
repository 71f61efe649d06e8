#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DUMP_FORMAT = "spare-dump-1"
MIX_COLUMNS = ["kind", "master", "count", "role", "inputs"]
ISLAND_COLUMNS = ["island", "domains", "reset_sources"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
USED_COLUMNS = ["instance", "master", "function"]
NAME_RE = re.compile(r"^[a-z0-9]+$")
SPARE_RE = re.compile(r"^spare_([a-z0-9]+)_(.+)_(\d+)$")
HOLD_RE = re.compile(r"^(hold\d+|eco_hold_buffer_\d+)$")
DELAY_MASTER_RE = re.compile(r"^HB")
SHOWN_PER_CHECK = 8


class InputError(Exception):
    """An input that is missing or cannot be read"""


# INPUTS
def read_text(path, what):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")
    if text and not text.endswith("\n"):
        raise InputError(f"the {what} {path} does not end in a newline")
    return text


def read_mix(path):
    lines = read_text(path, "mix").splitlines()
    if not lines or lines[0].split(",") != MIX_COLUMNS:
        raise InputError(f"{path}: the header is not {','.join(MIX_COLUMNS)}")
    mix = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(MIX_COLUMNS) or not re.fullmatch(r"[a-z_]+", fields[0]) \
                or not re.fullmatch(r"[1-9]\d*", fields[2]) or fields[3] not in ("pair", "free", "tie") \
                or fields[0] in mix:
            raise InputError(f"{path}: line {number} ({line!r}): cannot read")
        kind, master, count, role, inputs = fields
        if role == "free" and inputs not in ("tie_high", "tie_low"):
            raise InputError(f"{path}: line {number} ({line!r}): a free gate's inputs must name tie_high or tie_low")
        mix[kind] = {"master": master, "count": int(count), "role": role, "inputs": inputs}
    ties = {kind for kind, entry in mix.items() if entry["role"] == "tie"}
    pairs = {kind for kind, entry in mix.items() if entry["role"] == "pair"}
    if ties != {"tie_high", "tie_low"} or not {"flop", "reset_and", "gate"} <= pairs:
        raise InputError(f"{path}: the mix needs the ties tie_high and tie_low and the pair kinds flop, reset_and, gate")
    return mix


def read_islands(path):
    lines = read_text(path, "islands file").splitlines()
    if not lines or lines[0].split(",") != ISLAND_COLUMNS:
        raise InputError(f"{path}: the header is not {','.join(ISLAND_COLUMNS)}")
    islands = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(ISLAND_COLUMNS):
            raise InputError(f"{path}: line {number} ({line!r}): cannot read")
        name, domains, sources = fields[0], fields[1].split(), fields[2].split()
        if not NAME_RE.match(name) or name in islands or not domains or len(sources) != len(domains) \
                or len(set(domains)) != len(domains) or not all(NAME_RE.match(domain) for domain in domains):
            raise InputError(f"{path}: line {number} ({line!r}): cannot read")
        try:
            patterns = [re.compile(source) for source in sources]
        except re.error as error:
            raise InputError(f"{path}: line {number} ({line!r}): bad reset source pattern: {error}")
        islands[name] = dict(zip(domains, patterns))
    if not islands:
        raise InputError(f"{path}: no islands")
    return islands


def read_dump(path):
    text = read_text(path, "dump")
    header, cells, end = None, None, None
    spares, registers = {}, []
    for number, line in enumerate(text.splitlines(), 1):
        try:
            record = json.loads(line)
            kind = record["record"]
        except (ValueError, TypeError, KeyError):
            raise InputError(f"{path}: line {number}: cannot read")
        if end is not None:
            raise InputError(f"{path}: line {number}: a record after the end")
        if number == 1:
            if kind != "header" or record.get("format") != DUMP_FORMAT:
                raise InputError(f"{path}: line 1 is not a {DUMP_FORMAT} header")
            header = record
        elif kind == "spare":
            if not all(key in record for key in ("name", "master", "status", "fixed", "dont_touch", "x", "y", "bbox", "area", "pins")):
                raise InputError(f"{path}: line {number}: a spare record lacks a field")
            if record["name"] in spares:
                raise InputError(f"{path}: line {number}: {record['name']} twice")
            record["pins"] = {pin["pin"]: pin for pin in record["pins"]}
            spares[record["name"]] = record
        elif kind == "register":
            if not all(key in record for key in ("name", "master", "domain", "x", "y")):
                raise InputError(f"{path}: line {number}: a register record lacks a field")
            registers.append(record)
        elif kind == "cells" and cells is None:
            cells = record
        elif kind == "end":
            end = record
        else:
            raise InputError(f"{path}: line {number}: unexpected record {kind}")
    if header is None or cells is None or end is None:
        raise InputError(f"{path}: the dump is cut short (no header, cells or end record)")
    if end.get("spares") != len(spares) or end.get("registers") != len(registers):
        raise InputError(f"{path}: the end record counts {end.get('spares')} spares and {end.get('registers')} "
                         f"registers, the dump holds {len(spares)} and {len(registers)}")
    return header, spares, registers, cells


def read_power(path):
    lines = read_text(path, "power file").splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise InputError(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_COLUMNS) or fields[0] in rows:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}: line {number} ({line[:80]!r}): cannot read")
        rows[fields[0]] = (fields[1], *values)
    return rows


def read_used(path):
    lines = read_text(path, "used spare list").splitlines()
    if not lines or lines[0].split(",") != USED_COLUMNS:
        raise InputError(f"{path}: the header is not {','.join(USED_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(USED_COLUMNS) or not all(fields) or re.search(r"\s", line) \
                or fields[0] in used or not re.fullmatch(r"[a-z0-9_]+", fields[2]):
            raise InputError(f"{path}: line {number} ({line!r}): cannot read")
        used[fields[0]] = {"master": fields[1], "function": fields[2]}
    return used


# CHECKS
class Checks:
    """Broken rules by check"""

    def __init__(self, level):
        self.level = level
        self.failures = defaultdict(list)
        self.order = []

    def fail(self, check, detail):
        if check not in self.failures:
            self.order.append(check)
        self.failures[check].append(detail)

    def lines(self):
        lines = []
        for check in self.order:
            details = self.failures[check]
            for detail in details[:SHOWN_PER_CHECK]:
                lines.append(f"spare report: FAIL {self.level}: {check}: {detail}")
            if len(details) > SHOWN_PER_CHECK:
                lines.append(f"spare report: FAIL {self.level}: {check}: {len(details) - SHOWN_PER_CHECK} more")
        return lines

    def count(self):
        return sum(len(details) for details in self.failures.values())


def end_text(end):
    if end["kind"] == "port":
        text = f"port {end['port']}"
    elif end["kind"] == "inst":
        text = f"{end['inst']}/{end['pin']} ({end['master']})"
    elif end["kind"] == "undriven":
        text = f"undriven net {end['net']}"
    else:
        text = end["kind"]
    if end.get("via"):
        text += f" through {len(end['via'])} cells"
    if end.get("inversions"):
        text += f", {end['inversions']} inversions"
    return text


def source_text(pin):
    return f"net {pin['net']}, from {end_text(pin['source'])}" if pin["net"] else "unconnected"


def end_key(end):
    return end["kind"], end.get("inst", end.get("port")), end.get("pin")


def place_text(spare):
    return f"{spare['x']:.4f}, {spare['y']:.4f} {spare.get('orient', '(no orientation)')}"


class Level:
    def __init__(self, name, mix, islands, spares, registers, checks, limit_um, used=None, base=None):
        self.name = name
        self.mix = mix
        self.islands = islands
        self.spares = spares
        self.registers = registers
        self.checks = checks
        self.limit_um = limit_um
        self.used = used or {}  # listed spare name -> master, function
        self.base = base or {}  # spares of the base database
        self.parsed = {}  # spare name -> (island, domain, kind, index)
        self.by_island = defaultdict(list)
        self.register_names = {register["name"] for register in registers}
        self.sources = {}  # (island, domain) -> reset source register name

    # Names and the mix
    def parse_names(self):
        pair_kinds = [kind for kind, entry in self.mix.items() if entry["role"] == "pair"]
        for name in sorted(self.spares):
            match = SPARE_RE.match(name)
            parsed = None
            if match:
                island, rest, index = match.group(1), match.group(2), int(match.group(3))
                if rest in self.mix and self.mix[rest]["role"] != "pair":
                    parsed = (island, None, rest, index)
                elif "_" in rest:
                    domain, kind = rest.split("_", 1)
                    if NAME_RE.match(domain) and kind in pair_kinds:
                        parsed = (island, domain, kind, index)
            if parsed is None:
                self.checks.fail("spare name not of the mix", f"{name} is no spare_<island>_[<domain>_]<kind>_<index> "
                                 f"of the kinds in the mix")
                continue
            self.parsed[name] = parsed
            self.by_island[parsed[0]].append(name)

    def expected_names(self, island):
        names = set()
        for kind, entry in self.mix.items():
            for index in range(entry["count"]):
                if entry["role"] == "pair":
                    names.update(f"spare_{island}_{domain}_{kind}_{index}" for domain in self.islands[island])
                else:
                    names.add(f"spare_{island}_{kind}_{index}")
        return names

    def check_mix(self):
        for island in self.islands:
            present = set(self.by_island.get(island, []))
            if not present:
                self.checks.fail("missing island", f"{island} has no spare cells")
                continue
            expected = self.expected_names(island)
            for name in sorted(expected - present):
                self.checks.fail("missing cell of the mix", f"{name} is not in island {island}")
            for name in sorted(present - expected):
                self.checks.fail("extra cell", f"{name} is not in the mix of island {island}")
        for island in sorted(set(self.by_island) - set(self.islands)):
            self.checks.fail("extra island", f"{island} ({len(self.by_island[island])} cells) is not an expected island")
        for name, (island, domain, kind, index) in sorted(self.parsed.items()):
            spare = self.spares[name]
            if spare["master"] != self.mix[kind]["master"]:
                self.checks.fail("master differs from the mix", f"{name} is {spare['master']}, "
                                 f"the mix gives {self.mix[kind]['master']}")
            # odb names DEF's FIXED FIRM; isFixed holds for FIRM, LOCKED and COVER.
            if not spare["fixed"]:
                self.checks.fail("not FIXED", f"{name} is {spare['status']}")
            role = self.mix[kind]["role"]
            if (role in ("free", "tie") or kind == "reset_and") and not spare["dont_touch"]:
                self.checks.fail("not dont_touch", f"{name} ({kind}) may be touched")

    # Reset sources: each pattern names one register, the last flop of a synchronizer
    def find_sources(self):
        for island, domains in self.islands.items():
            for domain, pattern in domains.items():
                matches = sorted(name for name in self.register_names if pattern.search(name))
                if len(matches) != 1:
                    self.checks.fail("reset source not one register", f"{pattern.pattern} for {island} {domain} "
                                     f"matches {len(matches)} registers: {', '.join(matches[:4])}")
                    continue
                self.sources[(island, domain)] = matches[0]

    def pin(self, name, pin):
        return self.spares[name]["pins"].get(pin)

    def source_is(self, pin, inst=None, inst_pin=None, port=None, parity=None):
        if pin is None or pin["net"] is None:
            return False
        source = pin["source"]
        if port is not None:
            ok = source["kind"] == "port" and source["port"] == port
        else:
            ok = source["kind"] == "inst" and source["inst"] == inst and (inst_pin is None or source["pin"] == inst_pin)
        if parity is not None:
            ok = ok and source["inversions"] % 2 == parity
        return ok

    def check_pins(self):
        for name, (island, domain, kind, index) in sorted(self.parsed.items()):
            if island not in self.islands:
                continue
            spare = self.spares[name]
            role = self.mix[kind]["role"]
            stem = f"spare_{island}_{domain}" if domain else None
            inputs = {pin_name: pin for pin_name, pin in spare["pins"].items() if pin["dir"] == "input"}
            outputs = {pin_name: pin for pin_name, pin in spare["pins"].items() if pin["dir"] == "output"}
            listed = name in self.used
            if role == "free" and listed:
                continue
            if role == "free":
                tie = f"spare_{island}_{self.mix[kind]['inputs']}"
                for pin_name, pin in sorted(inputs.items()):
                    if pin["net"] != tie:
                        self.checks.fail(f"free gate input not on its tie", f"{name}/{pin_name} is on {source_text(pin)}, "
                                         f"not on {tie}")
                for pin_name, pin in sorted(outputs.items()):
                    if pin["loads"]:
                        self.checks.fail("free gate output loaded", f"{name}/{pin_name} drives "
                                         + ", ".join(end_text(load) for load in pin["loads"][:4]))
            elif role == "tie":
                net = f"spare_{island}_{kind}"
                for pin_name, pin in outputs.items():
                    if pin["net"] != net:
                        self.checks.fail("tie output not on its net", f"{name}/{pin_name} is on {pin['net']}, not {net}")
                    if listed:
                        self.check_used_tie(pin, island, kind)
                        continue
                    strangers = [load for load in pin["loads"]
                                 if load["kind"] != "inst" or not load["inst"].startswith(f"spare_{island}_")]
                    if strangers:
                        self.checks.fail("tie net loads a cell that is no spare of its island",
                                         f"{pin['net']} loads " + ", ".join(end_text(load) for load in strangers[:4]))
            elif domain not in self.islands[island]:
                continue  # reported as an extra cell
            elif kind == "reset_and":
                if not listed:
                    self.check_reset_and(name, island, domain, index)
            elif kind == "flop":
                self.check_flop(name, stem, index, listed)
            elif kind == "gate":
                self.check_gate(name, island, domain, stem, listed)

    def check_reset_and(self, name, island, domain, index):
        source = self.sources.get((island, domain))
        a, b, y = self.pin(name, "A"), self.pin(name, "B"), self.pin(name, "Y")
        if source and not self.source_is(a, source, "QN", parity=1):
            self.checks.fail("reset_and A not on the synchronized reset", f"{name}/A is on "
                             f"{source_text(a) if a else 'no pin'}, not on the reset polarity (odd inversions) of {source}/QN")
        if b is None or b["net"] != f"spare_{island}_tie_low":
            self.checks.fail("reset_and B not on tie_low", f"{name}/B is on {source_text(b) if b else 'no pin'}")
        flop = f"spare_{island}_{domain}_flop_{index}"
        loads = y["resolved_loads"] if y else []
        if not (len(loads) == 1 and loads[0]["kind"] == "inst" and loads[0]["inst"] == flop
                and loads[0]["pin"] == "D" and loads[0]["inversions"] == 0):
            self.checks.fail("reset_and Y loads other than its flop's D", f"{name}/Y loads "
                             + (", ".join(end_text(load) for load in loads[:4]) or "nothing") + f", not {flop}/D")

    def check_flop(self, name, stem, index, listed=False):
        d, clk, se, si, qn = (self.pin(name, pin) for pin in ("D", "CLK", "SE", "SI", "QN"))
        if not listed and not self.source_is(d, f"{stem}_reset_and_{index}", "Y", parity=0):
            self.checks.fail("flop D not on its own reset_and", f"{name}/D is on {source_text(d) if d else 'no pin'}")
        if not self.source_is(clk, f"{stem}_gate_0", "GCLK", parity=0):
            self.checks.fail("flop CLK not on its gate's GCLK", f"{name}/CLK is on {source_text(clk) if clk else 'no pin'}")
        if not self.source_is(se, port="scan_enable", parity=0):
            self.checks.fail("flop SE not on scan_enable", f"{name}/SE is on {source_text(se) if se else 'no pin'}")
        chained = si is not None and si["net"] is not None and (
            (si["source"]["kind"] == "port" and si["source"]["port"].startswith("scan_in"))
            or (si["source"]["kind"] == "inst" and si["source"]["pin"] == "QN" and self.is_scan_flop(si["source"]["inst"]))
            or (si["source"]["kind"] == "inst" and si["source"]["master"] == "dcg_tile"
                and si["source"]["pin"].startswith("scan_out")))
        if not chained:
            self.checks.fail("flop SI not on the scan chain", f"{name}/SI is on {source_text(si) if si else 'no pin'}")
        loads = qn["resolved_loads"] if qn else []
        if listed:
            # A used flop's QN drives logic as well, and must still reach one scan input.
            scan_inputs = [load for load in loads if self.is_scan_input(load)]
            if len(scan_inputs) != 1:
                self.checks.fail("used flop QN reaches other than one scan input", f"{name}/QN reaches "
                                 + (", ".join(end_text(load) for load in scan_inputs[:4]) or "no scan input"))
        elif not (len(loads) == 1 and self.is_scan_input(loads[0])):
            self.checks.fail("flop QN loads other than one scan input", f"{name}/QN loads "
                             + (", ".join(end_text(load) for load in loads[:4]) or "nothing"))

    def is_scan_input(self, load):
        return (load["kind"] == "port" and load["port"].startswith("scan_out")) \
            or (load["kind"] == "inst" and load["pin"] == "SI" and self.is_scan_flop(load["inst"]))

    def is_scan_flop(self, inst):
        return inst in self.register_names or (inst in self.parsed and self.parsed[inst][2] == "flop")

    def check_gate(self, name, island, domain, stem, listed=False):
        clk, ena, se, gclk = (self.pin(name, pin) for pin in ("CLK", "ENA", "SE", "GCLK"))
        port = f"clk_{domain}"
        if not self.source_is(clk, port=port, parity=0):
            self.checks.fail("gate CLK does not reach its clock port", f"{name}/CLK is on "
                             f"{source_text(clk) if clk else 'no pin'}, not on {port}")
        source = self.sources.get((island, domain))
        if source and not listed and not self.source_is(ena, source, "QN", parity=0):
            self.checks.fail("gate ENA not on in_reset", f"{name}/ENA is on {source_text(ena) if ena else 'no pin'}, "
                             f"not on the in_reset polarity (even inversions) of {source}/QN")
        if not self.source_is(se, port="scan_enable", parity=0):
            self.checks.fail("gate SE not on scan_enable", f"{name}/SE is on {source_text(se) if se else 'no pin'}")
        flops = {f"{stem}_flop_{index}" for index in range(self.mix["flop"]["count"])}
        loads = gclk["resolved_loads"] if gclk else []
        reached = {load["inst"] for load in loads if load["kind"] == "inst" and load["pin"] == "CLK"
                   and load["inversions"] % 2 == 0}
        if listed:
            if not flops <= reached:
                self.checks.fail("used gate GCLK no longer clocks its flops", f"{name}/GCLK does not reach "
                                 + ", ".join(f"{flop}/CLK" for flop in sorted(flops - reached)))
        elif reached != flops or len(loads) != len(flops):
            self.checks.fail("gate GCLK loads other than its flops' CLK", f"{name}/GCLK loads "
                             + (", ".join(end_text(load) for load in loads[:4]) or "nothing"))

    # USED SPARES
    # A used tie may drive cells of the base, but a spare that is not listed may take it only
    # on an input that the mix ties to it.
    def check_used_tie(self, pin, island, kind):
        for load in pin["loads"]:
            if load["kind"] != "inst" or load["inst"] not in self.spares or load["inst"] in self.used:
                continue
            parsed = self.parsed.get(load["inst"])
            own = parsed is not None and parsed[0] == island and (
                (self.mix[parsed[2]]["role"] == "free" and self.mix[parsed[2]]["inputs"] == kind)
                or (parsed[2] == "reset_and" and load["pin"] == "B" and kind == "tie_low"))
            if not own:
                self.checks.fail("used tie drives a spare input not tied to it",
                                 f"{pin['net']} drives {end_text(load)}, which is not listed")

    def check_used(self):
        for name, entry in sorted(self.used.items()):
            spare = self.spares.get(name)
            if spare is None:
                if name.startswith("spare_"):
                    self.checks.fail("used spare not in the database", f"{name} ({entry['function']}) is listed, "
                                     f"but the database has no such cell")
                else:
                    self.checks.fail("used cell is no spare", f"{name} ({entry['function']}) is not a spare "
                                     f"cell of {self.name}")
                continue
            if name not in self.parsed:
                continue  # reported as a name not of the mix
            if entry["master"] != spare["master"]:
                self.checks.fail("used spare master differs from the list", f"{name} is {spare['master']}, "
                                 f"the list gives {entry['master']}")
            base = self.base.get(name)
            if base is None:
                self.checks.fail("used spare not in the base", f"{name} is not a spare of the base database")
                continue
            if base["master"] != spare["master"]:
                self.checks.fail("used spare master changed", f"{name} is {spare['master']}, "
                                 f"{base['master']} in the base")
            if (spare["x"], spare["y"], spare["bbox"], spare.get("orient")) \
                    != (base["x"], base["y"], base["bbox"], base.get("orient")) or "orient" not in spare:
                self.checks.fail("used spare moved", f"{name} is at {place_text(spare)}, "
                                 f"at {place_text(base)} in the base")
            if self.parsed[name][2] == "flop":
                self.check_chain_place(name, spare, base)

    # The chain place is the scan source on SI and the one scan input that QN reaches.
    def check_chain_place(self, name, spare, base):
        si, base_si = spare["pins"].get("SI"), base["pins"].get("SI")
        if si is None or base_si is None or si["net"] is None or base_si["net"] is None \
                or end_key(si["source"]) != end_key(base_si["source"]):
            self.checks.fail("used flop left its chain place", f"{name}/SI is on "
                             f"{source_text(si) if si else 'no pin'}, in the base on "
                             f"{source_text(base_si) if base_si else 'no pin'}")
        qn, base_qn = spare["pins"].get("QN"), base["pins"].get("QN")
        scan = sorted(end_key(load) for load in (qn["resolved_loads"] if qn else []) if self.is_scan_input(load))
        base_scan = sorted(end_key(load) for load in (base_qn["resolved_loads"] if base_qn else [])
                           if self.is_scan_input(load))
        if scan != base_scan or len(scan) != 1:
            shown = lambda keys: ", ".join(f"{inst}/{pin}" if kind == "inst" else f"port {inst}"
                                           for kind, inst, pin in keys) or "none"
            self.checks.fail("used flop left its chain place", f"{name}/QN reaches scan input {shown(scan)}, "
                             f"in the base {shown(base_scan)}")

    # Cells and used cells by island, then by kind (with the pair's domain) and master
    def used_by_island(self):
        order = list(self.mix)
        table = {}
        for name, (island, domain, kind, index) in sorted(self.parsed.items(),
                                                          key=lambda item: (order.index(item[1][2]), item[0])):
            counts = table.setdefault(island, {}).setdefault((f"{domain} {kind}" if domain else kind,
                                                              self.spares[name]["master"]), [0, 0])
            counts[0] += 1
            counts[1] += name in self.used
        return table

    # Islands: box over their cells, domains of the pairs present, hold cells on their pins
    def island_table(self):
        table = {}
        for island in self.islands:
            names = [name for name in self.by_island.get(island, []) if name in self.parsed]
            if not names:
                continue
            boxes = [self.spares[name]["bbox"] for name in names]
            x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
            x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
            domains = sorted({self.parsed[name][1] for name in names if self.parsed[name][1]})
            delay = sum(1 for name in names if DELAY_MASTER_RE.match(self.spares[name]["master"]))
            hold = set()
            for name in names:
                for pin in self.spares[name]["pins"].values():
                    ends = [pin["source"]] if pin["dir"] == "input" else pin.get("resolved_loads", [])
                    for end in ends:
                        for cell in end.get("via", []):
                            if HOLD_RE.match(cell["inst"]) or DELAY_MASTER_RE.match(cell["master"]):
                                hold.add(cell["inst"])
            table[island] = {"x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "box": (x0, y0, x1, y1), "domains": domains,
                             "cells": len(names), "delay": delay, "hold": len(hold)}
        return table

    def distances(self, table):
        worst = {}
        counts = Counter()
        far = defaultdict(list)
        for register in self.registers:
            port = register["domain"]
            if not port:
                self.checks.fail("register without a clock domain", f"{register['name']} reaches no clock port")
                continue
            domain = port[4:] if port.startswith("clk_") else port
            counts[domain] += 1
            best = (math.inf, None)
            for island, entry in table.items():
                if domain in entry["domains"]:
                    distance = abs(register["x"] - entry["x"]) + abs(register["y"] - entry["y"])
                    best = min(best, (distance, island))
            if domain not in worst or best[0] > worst[domain][0]:
                worst[domain] = (best[0], register["name"], best[1])
            if best[0] > self.limit_um:
                far[domain].append((best[0], register["name"], best[1]))
        for domain, entries in sorted(far.items()):
            for distance, register, island in sorted(entries, reverse=True):
                self.checks.fail(f"register farther than {self.limit_um:g} um from an island of its domain",
                                 f"{register} ({domain}) is {distance:.1f} um from island {island}" if island
                                 else f"{register} ({domain}): no island has a {domain} pair")
        return worst, counts


# REPORT
def rst_table(headers, rows):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells]
    out.append(rule)
    return out


def percent(part, whole):
    if whole <= 0:
        return "-"
    share = 100 * part / whole
    return f"{share:.2f}" if share >= 0.01 or share == 0 else f"{share:.2g}"


def title(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="the level's name for the report (dcg_tile, tieke_dcg)")
    parser.add_argument("--dump", required=True, help="output of flow/common/spare_dump.tcl")
    parser.add_argument("--mix", required=True, help="flow/common/spare_mix.csv")
    parser.add_argument("--islands", required=True, help="the level's spare_islands.csv")
    parser.add_argument("--power", help="sign-off's power/instances.tsv of the same database")
    parser.add_argument("--no-power", action="store_true", help="leave the power share out")
    parser.add_argument("--limit-um", type=float, default=30.0, help="register to island distance (Manhattan)")
    parser.add_argument("--used", help="the spares that an ECO uses (instance,master,function)")
    parser.add_argument("--base", help="the dump of the database that the ECO was made on (with --used)")
    parser.add_argument("--out", help="the report (reStructuredText)")
    args = parser.parse_args()
    if not args.no_power and not args.power:
        parser.error("give --power or --no-power")
    if bool(args.used) != bool(args.base):
        parser.error("--used and --base go together")

    out = Path(args.out) if args.out else None
    if out and out.exists():
        out.unlink()
    try:
        mix = read_mix(args.mix)
        islands = read_islands(args.islands)
        header, spares, registers, cells = read_dump(args.dump)
        power = None if args.no_power else read_power(args.power)
        used, base = None, None
        if args.used:
            used = read_used(args.used)
            base_header, base, _, _ = read_dump(args.base)
            if base_header["block"] != header["block"]:
                raise InputError(f"the base {args.base} is block {base_header['block']}, not {header['block']}")
    except InputError as error:
        print(f"spare report: FAIL {args.level}: input: {error}")
        return 2

    checks = Checks(args.level)
    level = Level(args.level, mix, islands, spares, registers, checks, args.limit_um, used, base)
    level.parse_names()
    level.check_mix()
    level.find_sources()
    level.check_pins()
    if used is not None:
        level.check_used()
    table = level.island_table()
    worst, counts = level.distances(table)

    # Power
    spare_power = None
    if power is not None:
        absent = sorted(name for name in spares if name not in power)
        for name in absent:
            checks.fail("spare absent from the power file", f"{name} is not in {args.power}")
        for name in sorted(set(spares) & set(power)):
            if power[name][0] != spares[name]["master"]:
                checks.fail("power file of another database", f"{name} is {power[name][0]} in {args.power}, "
                            f"{spares[name]['master']} in the database")
        total_w = sum(row[4] for row in power.values())
        leakage_w = sum(row[3] for row in power.values())
        spare_w = sum(power[name][4] for name in spares if name in power)
        spare_leak_w = sum(power[name][3] for name in spares if name in power)
        spare_power = (spare_w, total_w, spare_leak_w, leakage_w)

    # Tables
    lines = title(f"Spare cells of {args.level}", "=")
    lines += [f"Database ``{header['db']}`` (block ``{header['block']}``), "
              f"{len(spares)} spares in {len(table)} islands, {len(registers)} registers.", ""]
    if used is not None:
        lines[-1:] = [f"The database is an ECO with {len(used)} spares used (``{args.used}``), made on the base "
                      f"``{base_header['db']}``.", ""]
    lines += title("Spares by cell", "-")
    by_master = Counter(spare["master"] for spare in spares.values())
    kinds = defaultdict(set)
    for name, parsed in level.parsed.items():
        kinds[spares[name]["master"]].add(parsed[2])
    lines += rst_table(["master", "kinds", "count"],
                       [(master, " ".join(sorted(kinds[master])) or "-", count) for master, count in sorted(by_master.items())]
                       + [("total", "", len(spares))])
    lines.append("")
    lines += title("Spares by island", "-")
    lines += rst_table(["island", "centre x um", "centre y um", "domains", "cells", "delay cells", "hold buffers on pins"],
                       [(island, f"{entry['x']:.2f}", f"{entry['y']:.2f}", " ".join(entry["domains"]), entry["cells"],
                         entry["delay"], entry["hold"]) for island, entry in table.items()])
    lines += ["", "Delay cells are the island's spare HB cells; hold buffers are the hold cells that the walks from "
              "the island's pins passed.", ""]
    if used is not None:
        lines += title("Spares used", "-")
        rows = [(name, entry["master"], level.parsed[name][0] if name in level.parsed else "-", entry["function"])
                for name, entry in sorted(used.items())]
        lines += rst_table(["instance", "master", "island", "function"], rows or [("none", "", "", "")])
        lines += ["", "A used spare keeps its master, place and orientation of the base, and a used flop its scan "
                  "chain place (the scan source on SI and the one scan input that QN reaches), its scan enable "
                  "and its gate's clock. The rules on tie and reset inputs, on loads and on gate enables are not "
                  "applied to used spares. A used tie may drive cells of the base.", ""]
        lines += title("Spares used and left by island", "-")
        by_island = level.used_by_island()
        totals = {island: [sum(column) for column in zip(*by_island[island].values())]
                  for island in islands if island in by_island}
        lines += rst_table(["island", "cells", "used", "left"],
                           [(island, total, taken, total - taken) for island, (total, taken) in totals.items()])
        lines.append("")
        for island, (total, taken) in totals.items():
            if not taken:
                continue
            lines += title(f"Island {island}", "~")
            lines += rst_table(["kind", "master", "cells", "used", "left"],
                               [(label, master, count, used_count, count - used_count)
                                for (label, master), (count, used_count) in by_island[island].items()])
            lines.append("")
        idle = sum(1 for total, taken in totals.values() if not taken)
        if idle:
            lines += [f"The other {idle} islands have no spare used.", ""]
    lines += title("Register to island distance", "-")
    rows = []
    for domain in sorted(worst):
        distance, register, island = worst[domain]
        rows.append((domain, counts[domain], "-" if math.isinf(distance) else f"{distance:.1f}", register, island or "-"))
    lines += rst_table(["domain", "registers", "largest um", "register", "nearest island"], rows)
    lines += ["", f"Manhattan distance from a register's centre to the centre of the nearest island with a pair of its "
              f"domain; the limit is {args.limit_um:g} um.", ""]
    lines += title("Share of the level", "-")
    spare_area = sum(spare["area"] for spare in spares.values())
    share = [("cells", len(spares), cells["count"], percent(len(spares), cells["count"])),
             ("area um2", f"{spare_area:.2f}", f"{cells['area_um2']:.2f}", percent(spare_area, cells["area_um2"]))]
    if spare_power:
        spare_w, total_w, spare_leak_w, leakage_w = spare_power
        share.append(("power uW", f"{1e6 * spare_w:.3f}", f"{1e6 * total_w:.3f}", percent(spare_w, total_w)))
        share.append(("leakage uW", f"{1e6 * spare_leak_w:.3f}", f"{1e6 * leakage_w:.3f}",
                      percent(spare_leak_w, leakage_w)))
    lines += rst_table(["measure", "spares", "level", "share %"], share)
    lines.append("")
    lines.append("Cells and area count standard cells without fill, decap and tap cells (and no macros).")
    if spare_power:
        lines.append(f"Power is sign-off's instance table {args.power}, summed over all its rows.")
    else:
        lines.append("Power was not measured (--no-power).")
    lines.append("")

    failures = checks.lines()
    verdict = (f"spare report: FAIL {args.level}: {checks.count()} broken rules" if failures
               else f"spare report: pass")
    text = "\n".join(lines)
    print(text)
    if not spare_power:
        print("spare report: power was not measured")
    for line in failures:
        print(line)
    print(verdict)
    if out:
        failed = (title("Failures", "-") + ["- " + line for line in failures] + [""]) if failures else []
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join([text] + failed + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
