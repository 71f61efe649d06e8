#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT_ROOT = ROOT / "build/activity"
ICG_MODEL = "tb/models/ICGx2_ASAP7_75t_R.sv"
WRAPPER = "activity_trace"
WORKLOAD = "+test=workload"

LEVELS = {"tile": "dcg_tile", "top": "tieke_dcg"}

# UNITS
# Patterns name registers by their path below the design's top. '*' stands for any part
# of one name, so it never crosses a dot.
TILE_UNITS = [
    ("Reset register", ["reset_n"]),
    ("Stage run flags, edges 1 to 15", ["g_stage[*].u_clock.run"]),
    ("Input registers, edge 1 (g_carry[1])", ["g_carry[1].held"]),
    ("Sample carry, edges 2 to 4 (g_carry)", ["g_carry[2].held", "g_carry[3].held", "g_carry[4].held"]),
    ("Magnitudes, products and quadrant, edge 2 (u_address)",
     ["u_address.magnitude_*", "u_address.product_*", "u_address.quadrant", "u_address.on_axis"]),
    ("Table address, edge 3 (u_address)", ["u_address.table_address"]),
    ("Sector pipeline, edges 4 to 14 (g_sector)", ["g_sector[*].held"]),
    ("Coefficients, edge 5", ["coef"]),
    ("Samples, edge 5", ["sample_i_5", "sample_q_5"]),
    ("Booth rows, edge 6 (u_sum_a, u_sum_b)", ["u_sum_*.rows_*", "u_sum_*.negative_*"]),
    ("Compressed sum and carry, edge 7 (u_sum_a, u_sum_b)", ["u_sum_*.partial_*"]),
    ("Final add, edge 8 (u_sum_a, u_sum_b)", ["u_sum_*.rounded"]),
    ("Round and saturate, edge 9 (u_sum_a, u_sum_b)", ["u_sum_*.value"]),
    ("Value pipeline, edge 10 (g_value[10])", ["g_value[10].held"]),
    ("Value pipeline, edge 11 (g_value[11])", ["g_value[11].held"]),
    ("Value pipeline, edge 12 (g_value[12])", ["g_value[12].held"]),
    ("Thermometer lines, edge 13 (u_slot_a, u_slot_b)", ["u_slot_*.lines"]),
    ("Start pointers and LSBs, edge 13", ["u_slot_*.pointer", "u_slot_*.binary_13"]),
    ("Rotator levels 1 to 4, edge 14", ["u_slot_*.rotated"]),
    ("Pointer high bits and LSBs, edge 14", ["u_slot_*.pointer_high", "u_slot_*.binary_14"]),
    ("Unary output registers, edge 15", ["u_slot_*.unary"]),
    ("Binary output registers, edge 15", ["u_slot_*.binary"]),
    ("Phase registers, edge 15", ["phase_a", "phase_b"]),
]

TOP_UNITS = [
    ("Reset synchronizers, clk_core", ["u_core_reset_sync.*", "u_bridge_reset_sync.*"]),
    ("Reset synchronizer, clk_csr", ["u_csr_reset_sync.*"]),
    ("Tile reset registers", ["u_tile_reset_*"]),
    ("Feeders, samples, edge 0", ["u_feeder_*.sample_i", "u_feeder_*.sample_q"]),
    ("Feeders, live and run flags", ["u_feeder_*.sample_live", "u_feeder_*.sample_run"]),
    ("Mute and flush control", ["u_mute_control.*"]),
    ("DWA run flags", ["u_dwa.run_held"]),
    ("DWA counts, edge 10", ["u_dwa.u_slot_*.count_held"]),
    ("DWA prefix sums, edge 11", ["u_dwa.u_slot_*.prefix_held"]),
    ("DWA start pointers, edge 12", ["u_dwa.u_slot_*.lane_start"]),
    ("DWA running pointers, edge 12", ["u_dwa.u_slot_*.running_pointer"]),
    ("Table engine, sequence", ["u_table_engine.command_*", "u_table_engine.step", "u_table_engine.done"]),
    ("Table engine, fetched word", ["u_table_engine.fetched_word"]),
    ("CSR table address", ["u_csr_regs.table_addr"]),
    ("CSR write staging", ["u_csr_regs.staged_lo", "u_csr_regs.staged_hi"]),
    ("CSR read upper half", ["u_csr_regs.rdata_hi"]),
    ("CSR response", ["u_csr_regs.response_*"]),
    ("Bridge core half, request synchronizer", ["u_bridge_core.u_request_sync.*"]),
    ("Bridge core half, handshake", ["u_bridge_core.state", "u_bridge_core.access", "u_bridge_core.acknowledge_level"]),
    ("Bridge core half, held access", ["u_bridge_core.access_write", "u_bridge_core.access_addr",
                                       "u_bridge_core.access_wdata"]),
    ("Bridge core half, answer", ["u_bridge_core.acknowledge_error", "u_bridge_core.acknowledge_rdata"]),
    ("Bridge csr half, acknowledge synchronizer", ["u_bridge_csr.u_acknowledge_sync.*"]),
    ("Bridge csr half, handshake", ["u_bridge_csr.state", "u_bridge_csr.request_level", "u_bridge_csr.csr_ack"]),
    ("Bridge csr half, held request", ["u_bridge_csr.request_write", "u_bridge_csr.request_addr",
                                       "u_bridge_csr.request_wdata"]),
    ("Bridge csr half, answer", ["u_bridge_csr.csr_error", "u_bridge_csr.csr_rdata"]),
    ("SRAM wrappers, access flags", ["u_table_*.access_held", "u_table_*.write_held"]),
    ("SRAM wrappers, command", ["u_table_*.addr_held", "u_table_*.wdata_held"]),
] + [("Tiles, " + label[0].lower() + label[1:], ["u_tile_*." + pattern for pattern in patterns])
     for label, patterns in TILE_UNITS]

UNITS = {"tile": TILE_UNITS, "top": TOP_UNITS}

# Lane copies are folded together in the list of the largest wasted loads
LANE_INSTANCE = re.compile(r"\b(u_(?:tile|feeder|table))_\d+\b")


class ActivityFail(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode


# DESIGN AND BENCH
def read_design(level):
    design = json.loads((ROOT / "designs" / f"{LEVELS[level]}.json").read_text())
    bench = design["bench"]
    if WORKLOAD not in bench["plusargs"]:
        raise ActivityFail(f"designs/{LEVELS[level]}.json has no {WORKLOAD} run")
    return design


def macro_models(design):
    config = tomllib.loads((ROOT / "signoff" / f"{design['top']}.toml").read_text())
    models = []
    for macro in config.get("macro", []):
        models += macro.get("model", [])
    return models


def source_options(design):
    options = []
    for folder in design.get("inc", []) + design["bench"].get("inc", []):
        options.append(f"-I{folder}")
    for define in design.get("defines", []) + design["bench"].get("defines", []):
        options.append(f"+define+{define}")
    return options


# ELABORATION
def elaborate(level, design, out):
    folder = out / "elaboration"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["top"], "-Mdir", str(folder)]
    command += source_options(design) + design["files"] + [ICG_MODEL] + macro_models(design)
    if run(command, folder / "verilator.log") != 0:
        raise ActivityFail(f"elaboration failed, see {folder / 'verilator.log'}")
    tree = json.loads((folder / f"V{design['top']}.tree.json").read_text())
    meta = json.loads((folder / f"V{design['top']}.tree.meta.json").read_text())
    return tree, meta["files"]


def children(node):
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield child


def find_nodes(node, kind):
    if node.get("type") == kind:
        yield node
    for child in children(node):
        yield from find_nodes(child, kind)


def constant_value(text):
    found = re.fullmatch(r"(?:\d+)?'s?([hdbo])([0-9a-fA-F_]+)", text)
    if not found:
        raise ActivityFail(f"cannot read constant {text}")
    base = {"h": 16, "d": 10, "b": 2, "o": 8}[found.group(1)]
    return int(found.group(2).replace("_", ""), base)


def variable(reference, variables):
    if reference["varp"] not in variables:
        raise ActivityFail(f"{reference['name']} at {reference.get('loc')} is not a variable of its module")
    return variables[reference["varp"]]


def signal_of(node, variables):
    # A clock is a variable, or one bit of a vector picked by a constant after elaboration.
    if node["type"] == "VARREF":
        return variable(node, variables), None
    if node["type"] == "SEL" and node["fromp"][0]["type"] == "VARREF" and node["lsbp"][0]["type"] == "CONST":
        name = variable(node["fromp"][0], variables)
        offset = constant_value(node["lsbp"][0]["name"])
        high, low = (int(value) for value in re.fullmatch(r"\[(-?\d+):(-?\d+)\]", node["declRange"]).groups())
        if high < low:
            raise ActivityFail(f"ascending range on clock {name}")
        return name, low + offset
    raise ActivityFail(f"clock expression {node['type']} at {node.get('loc')} is not a signal")


def module_contents(module):
    # Generate blocks keep their own scope, which the trace shows under the same name.
    variables = {}
    cells = []
    blocks = []

    def visit(items, prefix):
        for item in items:
            kind = item.get("type")
            if kind == "VAR":
                variables[item["addr"]] = prefix + item["name"]
            elif kind == "GENBLOCK":
                visit(list(children(item)), prefix + item["name"] + ".")
            elif kind == "CELL":
                cells.append((prefix + item["name"], item["modp"]))
            elif kind == "ALWAYS" and item.get("keyword") == "always_ff":
                blocks.append(item)

    visit(list(children(module)), "")
    return variables, cells, blocks


def registers_of(tree, files, design):
    modules = {module["addr"]: module for module in tree["modulesp"] if module.get("type") == "MODULE"}
    top = [module for module in modules.values() if module["name"] == design["top"]]
    if len(top) != 1:
        raise ActivityFail(f"elaboration has no single module {design['top']}")
    design_files = set(design["files"])
    registers = []

    def visit(module, path):
        source = files[module["loc"].split(",")[0]]["filename"]
        variables, cells, blocks = module_contents(module)
        if source in design_files:
            for block in blocks:
                items = list(find_nodes(block["sentreep"][0], "SENITEM"))
                if len(items) != 1 or items[0].get("edgeType") != "POS":
                    raise ActivityFail(f"always_ff at {source} {block['loc']} is not on one rising edge")
                clock, clock_bit = signal_of(items[0]["sensp"][0], variables)
                targets = set()
                for assignment in find_nodes(block, "ASSIGNDLY"):
                    for reference in find_nodes(assignment["lhsp"][0], "VARREF"):
                        if reference.get("access") == "WR":
                            targets.add(variable(reference, variables))
                line = block["loc"].split(",")[1].split(":")[0]
                for target in sorted(targets):
                    registers.append({
                        "path": path + target,
                        "clock": path + clock,
                        "clock_bit": clock_bit,
                        "module": module["origName"],
                        "source": f"{source}:{line}",
                    })
        for name, address in cells:
            visit(modules[address], path + name + ".")

    visit(top[0], "")
    if not registers:
        raise ActivityFail("elaboration found no registers")
    return registers


# BUILD AND RUN
def wrapper_text(bench_top):
    return f"""// Trace wrapper around the unchanged {bench_top} testbench.
module {WRAPPER};

  {bench_top} bench ();

  string trace_file;

  initial begin
    if (!$value$plusargs("trace_file=%s", trace_file)) begin
      trace_file = "activity.vcd";
    end
    $dumpfile(trace_file);
    $dumpvars(0, bench);
  end

endmodule
"""


def build(level, design, out, jobs):
    wrapper = out / f"{WRAPPER}.sv"
    wrapper.write_text(wrapper_text(design["bench"]["top"]))

    # The top's model takes about 15 minutes to compile at Verilator's default
    # optimization and about one at -O0, with the same trace, so every level uses -O0.
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", WRAPPER, "-Mdir", str(out / "obj")]
    command += source_options(design) + design["files"] + design["bench"]["files"]
    command += [ICG_MODEL] + macro_models(design) + [str(wrapper)]
    print(f"register_activity: building the {level} bench", flush=True)
    if run(command, out / "build.log") != 0:
        raise ActivityFail(f"Verilator build failed, see {out / 'build.log'}")


def simulate(level, design, out):
    binary = out / "obj" / f"V{WRAPPER}"
    if not binary.exists():
        raise ActivityFail(f"{binary} missing, build first")
    trace = out / "trace.vcd"
    trace.unlink(missing_ok=True)
    period = design["clocks"][0]["period_ns"]
    command = [str(binary), f"+trace_file={trace}"] + WORKLOAD.split() + [f"+period_ns={period}"]
    print(f"register_activity: running the {level} bench with {WORKLOAD}", flush=True)
    status = run(command, out / "bench.log")
    lines = (out / "bench.log").read_text().splitlines()
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if status != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise ActivityFail(f"bench run failed, see {out / 'bench.log'}")


# TRACE
def read_figures(log):
    if not log.exists():
        raise ActivityFail(f"bench log {log} missing")
    figures = {}
    for line in log.read_text().splitlines():
        if line.startswith("FIGURE "):
            fields = line.split()
            if len(fields) != 3:
                raise ActivityFail(f"unreadable figure line '{line}' in {log}")
            try:
                value = float(fields[2])
            except ValueError:
                raise ActivityFail(f"unreadable figure line '{line}' in {log}") from None
            if fields[1] in figures:
                raise ActivityFail(f"figure {fields[1]} printed twice in {log}")
            figures[fields[1]] = value
    return figures


def figure(figures, name, log):
    if name not in figures:
        raise ActivityFail(f"figure {name} missing from {log}")
    return figures[name]


TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


def read_header(stream, trace):
    scopes = []
    signals = {}
    words = []
    unit_ps = None
    for line in stream:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        keyword = words[0]
        if keyword == "$scope":
            scopes.append(words[2])
        elif keyword == "$upscope":
            scopes.pop()
        elif keyword == "$var":
            # $var wire 15 t% stage_clk [15:1] $end
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) == 7:
                found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                if not found:
                    raise ActivityFail(f"unreadable range in '{' '.join(words)}'")
                low = int(found.group(2) if found.group(2) is not None else found.group(1))
            signals[".".join(scopes + [name])] = (code, width, low)
        elif keyword == "$timescale":
            found = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us|ms|s)", "".join(words[1:-1]))
            if not found:
                raise ActivityFail(f"unreadable timescale in {trace}")
            unit_ps = int(found.group(1)) * TIME_UNITS[found.group(2)]
        elif keyword == "$enddefinitions":
            if unit_ps is None:
                raise ActivityFail(f"{trace} has no timescale")
            return signals, unit_ps
        words = []
    raise ActivityFail(f"{trace} ends inside its header")


class Counter:
    # Per-bit toggle counts held as bit planes, so a change of any width costs a few
    # integer operations.
    __slots__ = ("planes",)

    def __init__(self):
        self.planes = []

    def add(self, mask):
        planes = self.planes
        for index, plane in enumerate(planes):
            planes[index] = plane ^ mask
            mask &= plane
            if not mask:
                return
        planes.append(mask)

    def per_bit(self, width):
        return [sum(((plane >> bit) & 1) << weight for weight, plane in enumerate(self.planes)) for bit in range(width)]


def scan_trace(trace, registers, clocks, reset, boundaries, unit_ps):
    """Streams the trace body and snapshots the counters at every boundary (in trace units).

    registers: list of (code, clock index); clocks: list of (code, bit); reset: (code, bit, active)
    or None. Returns snapshots by boundary name, the end time and the reset release time.
    """
    register_codes = {}
    for index, (code, _) in enumerate(registers):
        register_codes.setdefault(code, []).append(index)
    clock_codes = {}
    for index, (code, bit) in enumerate(clocks):
        clock_codes.setdefault(code, []).append((index, bit))
    watched = set(register_codes) | set(clock_codes)
    if reset:
        watched.add(reset[0])

    values = {}
    counters = [Counter() for _ in registers]
    edges = [0] * len(clocks)
    pending = {}
    snapshots = {}
    stray = []
    release = None
    time = None
    waiting = sorted(boundaries.items(), key=lambda item: item[1])

    def snapshot(name):
        snapshots[name] = ([list(counter.planes) for counter in counters], list(edges))

    def settle(now):
        nonlocal release
        rose = set()
        changed = []
        for code, text in pending.items():
            try:
                new = int(text, 2)
            except ValueError:
                raise ActivityFail(f"{trace}: value {text} at time {now} is not a binary number") from None
            old = values.get(code)
            values[code] = new
            if old is None or old == new:
                continue
            for index, bit in clock_codes.get(code, ()):
                if (new >> bit) & 1 and not (old >> bit) & 1:
                    edges[index] += 1
                    rose.add(index)
            if code in register_codes:
                changed.append((code, old ^ new))
            if reset and code == reset[0] and release is None:
                if ((old >> reset[1]) & 1) == reset[2] and ((new >> reset[1]) & 1) != reset[2]:
                    release = now
                    snapshot("reset_release")
        for code, mask in changed:
            for index in register_codes[code]:
                if registers[index][1] not in rose and len(stray) < 20:
                    stray.append((index, now))
                counters[index].add(mask)
        pending.clear()

    with open(trace, "rb") as raw:
        header = (line.decode("ascii", "replace") for line in raw)
        read_header(header, trace)
        for line in raw:
            if not line.endswith(b"\n"):
                raise ActivityFail(f"{trace} ends in the middle of a line, so it was cut short")
            first = line[:1]
            if first == b"#":
                if time is not None:
                    settle(time)
                try:
                    now = int(line[1:])
                except ValueError:
                    raise ActivityFail(f"{trace}: unreadable time line '{line.strip().decode()}'") from None
                while waiting and waiting[0][1] < now:
                    if time is None:
                        raise ActivityFail(f"{trace}: {waiting[0][0]} lies before the trace's first time")
                    snapshot(waiting.pop(0)[0])
                time = now
            elif first == b"b":
                space = line.find(b" ")
                code = line[space + 1:].strip().decode()
                if space < 2 or not code:
                    raise ActivityFail(f"{trace}: unreadable value line '{line.strip().decode()}'")
                if code in watched:
                    pending[code] = line[1:space].decode()
            elif first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                code = line[1:].strip().decode()
                if not code:
                    raise ActivityFail(f"{trace}: unreadable value line '{line.strip().decode()}'")
                if code in watched:
                    pending[code] = first.decode()
            elif first in (b"r", b"s"):
                if b" " not in line.strip():
                    raise ActivityFail(f"{trace}: unreadable value line '{line.strip().decode()}'")
            elif first == b"$" or not line.strip():
                continue
            else:
                raise ActivityFail(f"{trace}: unreadable line '{line.strip().decode(errors='replace')}'")
    if time is None:
        raise ActivityFail(f"{trace} has no value changes")
    settle(time)
    for name, boundary in waiting:
        if boundary > time:
            raise ActivityFail(f"{trace} ends at {time * unit_ps / 1000:.1f} ns, before {name} at "
                               f"{boundary * unit_ps / 1000:.1f} ns")
        snapshot(name)
    snapshot("end")
    return snapshots, time, release, stray, edges


# ANALYSIS
def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", r"[^.]*"))


def assign_units(level, registers):
    units = UNITS[level]
    compiled = [(label, [pattern_regex(pattern) for pattern in patterns]) for label, patterns in units]
    used = {label: 0 for label, _ in units}
    loose = []
    for register in registers:
        matches = [label for label, regexes in compiled if any(regex.fullmatch(register["path"]) for regex in regexes)]
        if len(matches) > 1:
            raise ActivityFail(f"register {register['path']} falls in several units: {', '.join(matches)}")
        if not matches:
            loose.append(register["path"])
            continue
        register["unit"] = matches[0]
        used[matches[0]] += 1
    if loose:
        raise ActivityFail(f"{len(loose)} registers fall in no unit: {', '.join(loose[:10])}")
    empty = [label for label, count in used.items() if count == 0]
    if empty:
        raise ActivityFail(f"units without registers: {', '.join(empty)}")


def window_counts(snapshots, start, end, registers, widths):
    start_planes, start_edges = snapshots[start]
    end_planes, end_edges = snapshots[end]
    results = []
    for index, register in enumerate(registers):
        width = widths[index]
        before = Counter()
        before.planes = start_planes[index]
        after = Counter()
        after.planes = end_planes[index]
        toggles = [late - early for late, early in zip(after.per_bit(width), before.per_bit(width))]
        clock_edges = end_edges[register["clock_index"]] - start_edges[register["clock_index"]]
        results.append((clock_edges, toggles))
    return results


def summarize(level, registers, widths, counts):
    rows = []
    bits = []
    for register, width, (clock_edges, toggles) in zip(registers, widths, counts):
        equal = [clock_edges - toggle for toggle in toggles]
        for bit, value in enumerate(equal):
            bits.append({"bit": f"{register['path']}[{bit}]", "unit": register["unit"],
                         "clock_edges": clock_edges, "equal_edges": value})
        rows.append({
            "path": register["path"],
            "unit": register["unit"],
            "module": register["module"],
            "source": register["source"],
            "clock": register["clock_name"],
            "bits": width,
            "clock_edges": clock_edges,
            "bit_edges": clock_edges * width,
            "equal_edges": sum(equal),
            "bits_over_half": sum(1 for value in equal if clock_edges and value * 2 > clock_edges),
            "bits_over_nine_tenths": sum(1 for value in equal if clock_edges and value * 10 > clock_edges * 9),
        })
    units = []
    for label, _ in UNITS[level]:
        members = [row for row in rows if row["unit"] == label]
        edge_counts = sorted({row["clock_edges"] for row in members})
        units.append({
            "unit": label,
            "registers": len(members),
            "bits": sum(row["bits"] for row in members),
            "clock_edges_low": edge_counts[0],
            "clock_edges_high": edge_counts[-1],
            "bit_edges": sum(row["bit_edges"] for row in members),
            "equal_edges": sum(row["equal_edges"] for row in members),
            "bits_over_half": sum(row["bits_over_half"] for row in members),
            "bits_over_nine_tenths": sum(row["bits_over_nine_tenths"] for row in members),
        })
    return rows, units, bits


def analyze(level, design, out, trace, log):
    tree, files = elaborate(level, design, out)
    registers = registers_of(tree, files, design)
    assign_units(level, registers)

    if not trace.exists() or trace.stat().st_size == 0:
        raise ActivityFail(f"trace {trace} missing or empty")
    with open(trace, "rb") as raw:
        signals, unit_ps = read_header((line.decode("ascii", "replace") for line in raw), trace)
    dut = f"{WRAPPER}.bench.dut."
    if not any(name.startswith(dut) for name in signals):
        raise ActivityFail(f"{trace} has no scope {dut[:-1]}")

    # Registers and their clocks in the trace
    missing = []
    clock_index = {}
    clocks = []
    entries = []
    widths = []
    for register in registers:
        found = signals.get(dut + register["path"])
        clock = signals.get(dut + register["clock"])
        if found is None:
            missing.append(register["path"])
            continue
        if clock is None:
            missing.append(f"{register['clock']} (clock of {register['path']})")
            continue
        bit = (register["clock_bit"] if register["clock_bit"] is not None else clock[2]) - clock[2]
        if not 0 <= bit < clock[1]:
            raise ActivityFail(f"clock bit {register['clock_bit']} outside {register['clock']} in {trace}")
        key = (clock[0], bit)
        if key not in clock_index:
            clock_index[key] = len(clocks)
            clocks.append(key)
        register["clock_index"] = clock_index[key]
        register["clock_name"] = register["clock"] + (f"[{register['clock_bit']}]" if register["clock_bit"] is not None else "")
        entries.append((found[0], clock_index[key]))
        widths.append(found[1])
    if missing:
        raise ActivityFail(f"{len(missing)} registers not found in {trace}: {', '.join(missing[:10])}")

    # Main clock, for the edge count and the window's cycles
    main_clock = signals.get(dut + design["clocks"][0]["port"])
    if main_clock is None:
        raise ActivityFail(f"clock port {design['clocks'][0]['port']} not found in {trace}")
    main_key = (main_clock[0], 0)
    if main_key not in clock_index:
        clock_index[main_key] = len(clocks)
        clocks.append(main_key)
    main_index = clock_index[main_key]

    # Windows
    figures = read_figures(log)
    cycles = figure(figures, "cycles", log)
    stream_start = figure(figures, "stream_start_ns", log)
    stream_end = figure(figures, "stream_end_ns", log)
    if not stream_start < stream_end:
        raise ActivityFail(f"stream window {stream_start} to {stream_end} ns in {log} is empty")
    to_trace = 1000.0 / unit_ps
    boundaries = {"stream_start": round(stream_start * to_trace), "stream_end": round(stream_end * to_trace)}
    reset = None
    if level == "tile":
        port = signals.get(dut + design["reset"]["port"])
        if port is None:
            raise ActivityFail(f"reset port {design['reset']['port']} not found in {trace}")
        reset = (port[0], 0, 0 if design["reset"]["active"] == "low" else 1)

    print(f"register_activity: reading {trace}", flush=True)
    snapshots, end_time, release, stray, edges = scan_trace(
        trace, entries, clocks, reset, boundaries, unit_ps)

    # Checks on the trace as a whole
    if edges[main_index] < cycles:
        raise ActivityFail(f"{trace} holds {edges[main_index]} edges of {design['clocks'][0]['port']}, "
                           f"fewer than the {cycles:.0f} cycles that the bench printed, so it was cut short")
    if stray:
        index, when = stray[0]
        raise ActivityFail(f"{registers[index]['path']} changed at {when * unit_ps / 1000:.3f} ns without a "
                           f"rising edge of {registers[index]['clock_name']} ({len(stray)} such changes shown)")
    windows = [("stream", "stream_start", "stream_end", stream_start, stream_end)]
    if level == "tile":
        if release is None:
            raise ActivityFail(f"reset port {design['reset']['port']} never released in {trace}")
        windows.insert(0, ("run", "reset_release", "end", release * unit_ps / 1000, end_time * unit_ps / 1000))

    summary = {"level": level, "top": design["top"], "trace": str(trace), "log": str(log),
               "registers": len(registers), "bits": sum(widths), "windows": []}
    for name, start, end, start_ns, end_ns in windows:
        counts = window_counts(snapshots, start, end, registers, widths)
        rows, units, bits = summarize(level, registers, widths, counts)
        main_edges = snapshots[end][1][main_index] - snapshots[start][1][main_index]
        if main_edges == 0:
            raise ActivityFail(f"window {name} holds no edge of {design['clocks'][0]['port']}")
        summary["windows"].append({"name": name, "start_ns": start_ns, "end_ns": end_ns,
                                   "core_edges": main_edges, "units": units, "registers": rows})
        with open(out / f"registers_{name}.csv", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            writer.writerows(rows)
        with open(out / f"bits_{name}.csv", "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(bits[0].keys()))
            writer.writeheader()
            writer.writerows(bits)
    (out / "summary.json").write_text(json.dumps(summary, indent=1))
    total = summary["windows"][0]["units"]
    share = sum(unit["equal_edges"] for unit in total) / sum(unit["bit_edges"] for unit in total)
    print(f"register_activity: {level}: {len(registers)} registers, {sum(widths)} bits, "
          f"{share:.1%} of bit edges with D = Q in window {windows[0][0]}")
    return summary


# REPORT
def share_text(equal, edges):
    return f"{100.0 * equal / edges:.1f}%" if edges else "no edges"


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def edges_text(low, high):
    return f"{low:,}" if low == high else f"{low:,} to {high:,}"


def unit_table(main, others):
    header = ["Unit", "Bits", "Clock edges", "Bit edges", "D = Q", "Bits over 50%", "Bits over 90%"]
    header += [f"D = Q, {window['name']} window" for window in others]
    rows = []
    for position, unit in enumerate(main["units"]):
        row = [unit["unit"], f"{unit['bits']:,}", edges_text(unit["clock_edges_low"], unit["clock_edges_high"]),
               f"{unit['bit_edges']:,}", share_text(unit["equal_edges"], unit["bit_edges"]),
               f"{unit['bits_over_half']:,}", f"{unit['bits_over_nine_tenths']:,}"]
        for window in others:
            other = window["units"][position]
            row.append(share_text(other["equal_edges"], other["bit_edges"]))
        rows.append(row)

    def total(units, key):
        return sum(unit[key] for unit in units)

    units = main["units"]
    row = ["All registers", f"{total(units, 'bits'):,}", "", f"{total(units, 'bit_edges'):,}",
           share_text(total(units, "equal_edges"), total(units, "bit_edges")),
           f"{total(units, 'bits_over_half'):,}", f"{total(units, 'bits_over_nine_tenths'):,}"]
    for window in others:
        row.append(share_text(total(window["units"], "equal_edges"), total(window["units"], "bit_edges")))
    return rst_table(header, rows + [row])


def wasted_table(main, count):
    folded = {}
    for row in main["registers"]:
        path = LANE_INSTANCE.sub(r"\1_*", row["path"])
        entry = folded.setdefault(path, {"bits": 0, "bit_edges": 0, "equal_edges": 0, "bits_over_half": 0,
                                         "bits_over_nine_tenths": 0, "edges": set()})
        for key in ("bits", "bit_edges", "equal_edges", "bits_over_half", "bits_over_nine_tenths"):
            entry[key] += row[key]
        entry["edges"].add(row["clock_edges"])
    ranked = sorted(folded.items(), key=lambda item: -item[1]["equal_edges"])[:count]
    header = ["Register", "Bits", "Clock edges", "Bit edges with D = Q", "D = Q", "Bits over 50%", "Bits over 90%"]
    rows = []
    for path, entry in ranked:
        rows.append([f"``{path}``", f"{entry['bits']:,}", edges_text(min(entry["edges"]), max(entry["edges"])),
                     f"{entry['equal_edges']:,}", share_text(entry["equal_edges"], entry["bit_edges"]),
                     f"{entry['bits_over_half']:,}", f"{entry['bits_over_nine_tenths']:,}"])
    return rst_table(header, rows)


def level_section(summary, title):
    main = summary["windows"][0]
    others = summary["windows"][1:]
    if main["name"] == "run":
        where = (f"the whole run after reset, {main['start_ns']:,.1f} to {main['end_ns']:,.1f} ns "
                 f"({main['core_edges']:,} core clock edges), the window of the tile's power figure")
    else:
        where = (f"the streaming window that the bench prints, {main['start_ns']:,.0f} to {main['end_ns']:,.0f} ns "
                 f"({main['core_edges']:,} core clock edges), the window of the top's power figure")
    lines = [title, "-" * len(title), ""]
    lines.append(f"{summary['registers']:,} registers with {summary['bits']:,} bits, counted over {where}.")
    for window in others:
        lines.append(f"The last column gives the share over the {window['name']} window, "
                     f"{window['start_ns']:,.0f} to {window['end_ns']:,.0f} ns ({window['core_edges']:,} core clock edges).")
    lines += ["", *unit_table(main, others), ""]
    lines += ["Registers with the most clock edges that load unchanged data. Lane copies are added together.", ""]
    lines += [*wasted_table(main, 15), ""]
    return lines


def report(out, output):
    summaries = {}
    for level in LEVELS:
        path = out / level / "summary.json"
        if not path.exists():
            raise ActivityFail(f"{path} missing, run the {level} level first")
        summaries[level] = json.loads(path.read_text())
    lines = ["Register loads without new data", "===============================", ""]
    lines += [
        "This table is generated by ``make register-activity`` (``scripts/register_activity.py``).",
        "Each level's locked testbench runs its workload on the RTL in Verilator with a trace. At every",
        "rising edge of a register's own gated clock, a bit whose value does not change had D equal",
        "to Q, so its clock power bought nothing. Bit edges are the register's clock edges times its",
        "bits, and the D = Q share is taken over them. A bit counts as over 50% when more than half",
        "of its own edges found D equal to Q. The SRAM macros are left out, since they are not RTL.",
        "",
    ]
    lines += level_section(summaries["tile"], "Tile (dcg_tile, own testbench)")
    lines += level_section(summaries["top"], "Top (tieke_dcg, tiles included)")
    output.write_text("\n".join(lines))
    print(f"register_activity: wrote {output}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Clock edges that load unchanged register data.")
    parser.add_argument("step", choices=["run", "build", "simulate", "analyze", "report"])
    parser.add_argument("level", nargs="?", choices=list(LEVELS))
    parser.add_argument("--out", type=Path, default=OUT_ROOT)
    parser.add_argument("--trace", type=Path, help="trace to analyze instead of OUT/LEVEL/trace.vcd")
    parser.add_argument("--log", type=Path, help="bench log to analyze instead of OUT/LEVEL/bench.log")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    try:
        if options.step == "report":
            report(options.out, options.out / "register_activity.rst")
            return 0
        if options.level is None:
            raise ActivityFail(f"step {options.step} needs a level")
        design = read_design(options.level)
        out = options.out / options.level
        out.mkdir(parents=True, exist_ok=True)
        if options.step in ("run", "build"):
            build(options.level, design, out, options.jobs)
        if options.step in ("run", "simulate"):
            simulate(options.level, design, out)
        if options.step in ("run", "analyze"):
            trace = options.trace or out / "trace.vcd"
            log = options.log or out / "bench.log"
            (out / "summary.json").unlink(missing_ok=True)
            analyze(options.level, design, out, trace, log)
    except ActivityFail as failure:
        print(f"register_activity: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
