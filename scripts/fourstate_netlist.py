#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import scan_shift
from scan_shift import ScanFail as CheckFail
from scan_shift import Tee, kit_models, project_models, read_modules, run_step

ROOT = scan_shift.ROOT
TOP_NETLIST = scan_shift.TOP_NETLIST
TILE_NETLIST = scan_shift.TILE_NETLIST
OUT_ROOT = ROOT / "build/fourstate_netlist"
TESTBENCH = ROOT / "tb/fourstate_tb.sv"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x64.sv"
MONITOR = "fourstate_spares"

SPARE = re.compile(r"^\\?spare_([a-z0-9]+)_(?:([a-z]+)_)?(flop|gate)_(\d+)$")
USED_HEADER = "instance,master,function"
SHOWN = 12


# SPARES IN THE NETLISTS
def spare_cells(instances, level):
    flops = []
    gates = []
    for instance in instances:
        match = SPARE.match(instance["name"])
        if not match:
            continue
        stem = instance["name"][:match.start(3) - 1]
        if match.group(3) == "flop":
            if not instance["cell"].startswith("SDFH"):
                raise CheckFail(f"{level}: spare flop {instance['name']} is a {instance['cell']}, not a scan flop")
            flops.append((stem, instance["name"]))
        else:
            if not instance["cell"].startswith("ICG"):
                raise CheckFail(f"{level}: spare gate {instance['name']} is a {instance['cell']}, not a clock gate")
            gates.append((stem, instance["name"]))
    return flops, gates


# USED SPARES
# The list of an ECO's used spares names cells of the top, each with its master.
def read_used(path, top):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckFail(f"cannot read the used spare list {path}: {error.strerror}")
    if not lines or lines[0] != USED_HEADER:
        raise CheckFail(f"{path}: the header is not {USED_HEADER}")
    cells = {instance["name"]: instance["cell"] for instance in top}
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 3 or not all(fields) or fields[0] in used:
            raise CheckFail(f"{path}: line {number} ({line!r}): cannot read")
        name, master, function = fields
        if not name.startswith("spare_"):
            raise CheckFail(f"{path}: line {number}: {name} is not a spare cell")
        if name not in cells:
            raise CheckFail(f"{path}: line {number}: the top netlist has no cell {name}")
        if cells[name] != master:
            raise CheckFail(f"{path}: line {number}: {name} is a {cells[name]} in the top netlist, not a {master}")
        used[name] = function
    return used


def show_used(used, watched, path):
    kinds = {name: SPARE.match(name).group(3) for name in sorted(used) if name in watched}
    print(f"fourstate netlist: {len(used)} spares used ({path}), {len(kinds)} of them watched "
          f"({list(kinds.values()).count('flop')} flops, {list(kinds.values()).count('gate')} gates)")
    for function in sorted({used[name] for name in kinds}):
        names = [f"{name} ({kind})" for name, kind in kinds.items() if used[name] == function]
        print(f"fourstate netlist:     {function}: {', '.join(names)}")


# Every register pair has one gate and two flops, and the level's islands file gives one
# pair for each island and domain.
def expected_pairs(level):
    path = ROOT / "flow" / level / "spare_islands.csv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckFail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != "island,domains,reset_sources":
        raise CheckFail(f"{path}: unexpected header")
    pairs = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 3 or not fields[1].split():
            raise CheckFail(f"{path}: line {number} ({line!r}): cannot read")
        pairs += len(fields[1].split())
    return pairs


def check_pairs(level, flops, gates, allow_none):
    if not flops and not gates:
        if allow_none:
            print(f"fourstate netlist: {level} has no spares (allowed)")
            return
        raise CheckFail(f"{level} netlist has no spare flops or gates, but release 1.3 netlists must have them "
                        "(--allow-no-spares for older netlists)")
    stems = {stem for stem, _ in gates}
    if len(stems) != len(gates):
        raise CheckFail(f"{level}: more than one spare gate in a register pair")
    for stem in sorted(stems):
        found = sorted(name for flop_stem, name in flops if flop_stem == stem)
        if len(found) != 2:
            raise CheckFail(f"{level}: register pair {stem} has {len(found)} flops, not 2")
    strays = sorted(name for stem, name in flops if stem not in stems)
    if strays:
        raise CheckFail(f"{level}: spare flops without a gate: {' '.join(strays[:4])}")
    pairs = expected_pairs(level)
    if len(gates) != pairs:
        raise CheckFail(f"{level}: {len(gates)} register pairs in the netlist, "
                        f"flow/{level}/spare_islands.csv calls for {pairs}")
    print(f"fourstate netlist: {level} has {len(flops)} spare flops and {len(gates)} spare gates "
          f"in {pairs} register pairs")


def hierarchical(path, name):
    return f"{path}.{name} " if name.startswith("\\") else f"{path}.{name}"


# Instance lines in the netlist text, as a count apart from the parsed statements
def declared(text, kind):
    return len(re.findall(rf"^\s*\w+\s+\\?spare_\w+_{kind}_\d+\s*\(", text, re.M))


def find_spares(top_text, top_modules, tile_text, tile_modules, allow_none):
    top = top_modules["tieke_dcg"]
    top_flops, top_gates = spare_cells(top, "tieke_dcg")
    check_pairs("tieke_dcg", top_flops, top_gates, allow_none)
    tile_flops, tile_gates = spare_cells(tile_modules["dcg_tile"], "dcg_tile")
    check_pairs("dcg_tile", tile_flops, tile_gates, allow_none)

    tiles = [f"u_tile_{index}" for index in range(8)]
    placed = sorted((instance["name"] for instance in top if instance["cell"] == "dcg_tile"),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if placed != tiles:
        raise CheckFail(f"the top netlist holds tiles {' '.join(placed)}, not u_tile_0 to u_tile_7")

    flops = [hierarchical("fourstate_tb.dut", name) for _, name in top_flops]
    gates = [hierarchical("fourstate_tb.dut", name) for _, name in top_gates]
    top_names = {name for _, name in top_flops + top_gates}
    for tile in tiles:
        flops += [hierarchical(f"fourstate_tb.dut.{tile}", name) for _, name in tile_flops]
        gates += [hierarchical(f"fourstate_tb.dut.{tile}", name) for _, name in tile_gates]
    expected_flops = declared(top_text, "flop") + len(tiles) * declared(tile_text, "flop")
    expected_gates = declared(top_text, "gate") + len(tiles) * declared(tile_text, "gate")
    if len(flops) != expected_flops or len(gates) != expected_gates:
        raise CheckFail(f"{len(flops)} spare flops and {len(gates)} gates to watch, but the netlists "
                        f"declare {expected_flops} and {expected_gates}")
    return flops, gates, top_names


# MONITOR
def short_name(path):
    return path.replace("fourstate_tb.dut.", "").replace("\\", "").replace(" ", "")


def name_function(function, paths):
    lines = [f"  function automatic string {function}(input int index);", "    case (index)"]
    lines += [f'      {index}: return "{short_name(path)}";' for index, path in enumerate(paths)]
    lines += ['      default: return "?";', "    endcase", "  endfunction"]
    return lines


# A core gate's GCLK falls in the same time step as the negedge that checks it, so the
# check takes GCLK's level only for X. An open gate shows by its rising edges. Each
# vector has one constant bit above the spares, to stay legal on netlists without any.
# A used spare serves the ECO, so its flop may hold 1 and its gate may open, but both
# must stay known.
def mask(paths, used):
    bits = sum(1 << index for index, path in enumerate(paths) if path in used)
    return f"{len(paths) + 1}'h{bits:x}"


def used_text(flop_count, gate_count):
    return f", {flop_count} flops {gate_count} gates used" if flop_count or gate_count else ""


def write_monitor(path, flops, gates, used_paths=()):
    used_flops = sum(1 for flop in flops if flop in used_paths)
    used_gates = sum(1 for gate in gates if gate in used_paths)
    lines = [
        "// Generated by scripts/fourstate_netlist.py",
        "`timescale 1ns/1ps",
        "",
        f"module {MONITOR};",
        "",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int GATES = {len(gates)};",
        "",
        f"  localparam bit [FLOPS:0] FLOP_USED = {mask(flops, used_paths)};",
        f"  localparam bit [GATES:0] GATE_USED = {mask(gates, used_paths)};",
        "",
        "  wire [FLOPS:0] flop_qn;",
        "  wire [GATES:0] gate_clock;",
        "  reg [GATES:0] gate_rose = '0;",
        "  reg [FLOPS:0] flop_shown = '0;",
        "  reg [GATES:0] gate_shown = '0;",
        "  int flop_failures = 0;",
        "  int gate_failures = 0;",
        "  int shown = 0;",
        "  int checks = 0;",
        "",
        "  // SPARE FLOPS",
        "  assign flop_qn[FLOPS] = 1'b1;",
    ]
    lines += [f"  assign flop_qn[{index}] = {path}.QN;" for index, path in enumerate(flops)]
    lines += ["", "  // SPARE GATES", "  assign gate_clock[GATES] = 1'b0;"]
    lines += [f"  assign gate_clock[{index}] = {path}.GCLK;" for index, path in enumerate(gates)]
    lines += [""]
    lines += name_function("flop_name", flops)
    lines += [""]
    lines += name_function("gate_name", gates)
    lines += [
        "",
        "  // RESET WINDOWS",
        "  // A spare gate is open while its domain is in reset, by design, so its edges count only",
        "  // from RESET_SETTLE_NS after both resets are high: the synchronizers take three",
        "  // clk_csr edges (12 ns) to leave reset.",
        "  localparam real RESET_SETTLE_NS = 20.0;",
        "  realtime released = 0.0;",
        "  always @(posedge fourstate_tb.rst_core_n or posedge fourstate_tb.rst_csr_n) begin",
        "    released = $realtime;",
        "  end",
        "",
        "  // CLOCK EDGES",
        "  for (genvar index = 0; index < GATES; index++) begin : edges",
        "    always @(posedge gate_clock[index]) begin",
        "      if (fourstate_tb.watching && fourstate_tb.rst_core_n === 1'b1 && fourstate_tb.rst_csr_n === 1'b1",
        "          && $realtime - released >= RESET_SETTLE_NS) begin",
        "        gate_rose[index] = 1'b1;",
        "      end",
        "    end",
        "  end",
        "",
        "  // CHECKS",
        "  always @(negedge fourstate_tb.clk_core) begin",
        "    if (fourstate_tb.watching) begin",
        "      checks++;",
        "      for (int index = 0; index < FLOPS; index++) begin",
        "        if (FLOP_USED[index] ? $isunknown(flop_qn[index]) : flop_qn[index] !== 1'b1) begin",
        "          flop_failures++;",
        f"          if (!flop_shown[index] && shown < {SHOWN}) begin",
        "            if (FLOP_USED[index]) begin",
        "              $display(\"spares: %0.3f ns: used flop %s QN is %b\", $realtime, flop_name(index), flop_qn[index]);",
        "            end else begin",
        "              $display(\"spares: %0.3f ns: flop %s QN is %b, not 1\", $realtime, flop_name(index), flop_qn[index]);",
        "            end",
        "            flop_shown[index] = 1'b1;",
        "            shown++;",
        "          end",
        "        end",
        "      end",
        "      for (int index = 0; index < GATES; index++) begin",
        "        if ((gate_rose[index] && !GATE_USED[index]) || $isunknown(gate_clock[index])) begin",
        "          gate_failures++;",
        f"          if (!gate_shown[index] && shown < {SHOWN}) begin",
        "            if (gate_rose[index] && !GATE_USED[index]) begin",
        "              $display(\"spares: %0.3f ns: gate %s GCLK rose\", $realtime, gate_name(index));",
        "            end else begin",
        "              $display(\"spares: %0.3f ns: gate %s GCLK is %b\", $realtime, gate_name(index), gate_clock[index]);",
        "            end",
        "            gate_shown[index] = 1'b1;",
        "            shown++;",
        "          end",
        "        end",
        "      end",
        "      gate_rose = '0;",
        "    end",
        "  end",
        "",
        "  // Edges after the last negedge are counted too.",
        "  final begin",
        "    for (int index = 0; index < GATES; index++) begin",
        "      if (gate_rose[index] && !GATE_USED[index]) begin",
        "        gate_failures++;",
        "      end",
        "    end",
        "    if (checks == 0) begin",
        "      $display(\"SPARES FAIL no cycle was checked\");",
        "    end else if (flop_failures == 0 && gate_failures == 0) begin",
        f"      $display(\"SPARES PASS %0d flops %0d gates{used_text(used_flops, used_gates)}\", FLOPS, GATES);",
        "    end else begin",
        "      $display(\"SPARES FAIL %0d flop and %0d gate failures in %0d cycles, %0d flops %0d gates\",",
        "               flop_failures, gate_failures, checks, FLOPS, GATES);",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# MODELS
# scan_shift.kit_models keeps only the scan flops of the sequential file. The spare
# gates need the kit's clock gates as well, except those with a project model.
def clock_gate_models(out_dir):
    source = scan_shift.KIT_MODELS / scan_shift.SEQUENTIAL_FILE
    if not source.is_file():
        raise CheckFail(f"missing cell models {source}")
    own = set()
    for model in project_models():
        own.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
    gates = []
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", source.read_text(), re.M | re.S):
        if match.group(1).startswith("ICG"):
            gates.append((match.group(1), match.group(0)))
    if not gates:
        raise CheckFail(f"no clock gate models in {source}")
    text = ["`timescale 1ns/10ps"]
    for name, body in gates:
        for renamed, vt_body in ((name, body), (re.sub(r"_R$", "_L", name), re.sub(r"_R\b", "_L", body, count=1))):
            if renamed not in own:
                text += ["`celldefine", vt_body, "`endcelldefine"]
    path = out_dir / "kit" / "clock_gates.v"
    path.write_text("\n".join(text) + "\n")
    return path


# RUN
def simulate(top_netlist, tile_netlist, out_dir, timeout, allow_none, testbench=TESTBENCH, used_list=None):
    for path in [testbench, SRAM_MODEL, top_netlist, tile_netlist]:
        if not path.is_file():
            raise CheckFail(f"missing file {path}")
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("fourstate.vvp", "compile.log", "simulate.log", f"{MONITOR}.sv"):
        (out_dir / stale).unlink(missing_ok=True)

    top_text, top_modules = read_modules(top_netlist)
    tile_text, tile_modules = read_modules(tile_netlist)
    if "tieke_dcg" not in top_modules:
        raise CheckFail(f"no module tieke_dcg in {top_netlist}")
    if "dcg_tile" not in tile_modules:
        raise CheckFail(f"no module dcg_tile in {tile_netlist}")
    print(f"fourstate netlist: top {top_netlist}")
    print(f"fourstate netlist: tile {tile_netlist}")
    print(f"fourstate netlist: testbench {testbench}")
    flops, gates, top_spares = find_spares(top_text, top_modules, tile_text, tile_modules, allow_none)
    used_paths = set()
    if used_list is not None:
        used = read_used(used_list, top_modules["tieke_dcg"])
        show_used(used, top_spares, used_list)
        used_paths = {hierarchical("fourstate_tb.dut", name) for name in used if name in top_spares}
    monitor = out_dir / f"{MONITOR}.sv"
    write_monitor(monitor, flops, gates, used_paths)

    models = project_models() + kit_models(out_dir) + [clock_gate_models(out_dir)]
    sources = [top_netlist, tile_netlist] + models + [testbench, monitor]
    vvp = out_dir / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-s", MONITOR, "-o", str(vvp)]
    try:
        seconds = run_step(command + [str(path) for path in sources], out_dir / "compile.log", timeout)
    except CheckFail as failure:
        errors = [line for line in (out_dir / "compile.log").read_text().splitlines() if "error" in line]
        raise CheckFail("; ".join([str(failure)] + errors[:3]))
    print(f"fourstate netlist: compiled in {seconds:.0f} s")

    log = out_dir / "simulate.log"
    seconds = run_step(["vvp", "-n", str(vvp)], log, timeout)
    print(f"fourstate netlist: simulated in {seconds:.0f} s")
    used_flops = sum(1 for flop in flops if flop in used_paths)
    return len(flops), len(gates), used_text(used_flops, len(used_paths) - used_flops), log.read_text()


# VERDICT
def judge(flops, gates, used, log):
    reasons = []
    for line in log.splitlines():
        if re.match(r"^(spares: |\d[\d.]* ns: |only \d+ cycles|FOURSTATE |SPARES )", line):
            print(f"    {line}")
    if not re.search(r"^FOURSTATE PASS$", log, re.M):
        found = re.search(r"^FOURSTATE FAIL.*$", log, re.M)
        reasons.append(found.group(0) if found else "no FOURSTATE verdict in the log")
    found = re.search(r"^SPARES (PASS|FAIL)(.*)$", log, re.M)
    if not found:
        reasons.append("no SPARES verdict in the log")
    elif found.group(1) == "FAIL":
        reasons.append(found.group(0))
    elif found.group(2) != f" {flops} flops {gates} gates{used}":
        reasons.append(f"the monitor watched{found.group(2)}, the netlists hold {flops} flops {gates} gates{used}")
    return reasons


def check(top_netlist, tile_netlist, out_dir, timeout, allow_none, testbench=TESTBENCH, used_list=None):
    started = time.monotonic()
    try:
        reasons = judge(*simulate(top_netlist, tile_netlist, out_dir, timeout, allow_none, testbench, used_list))
    except CheckFail as failure:
        reasons = [str(failure)]
    except Exception as error:
        reasons = [f"the check stopped: {error!r}"]
    for reason in reasons:
        print(f"fourstate netlist: {reason}")
    print(f"fourstate netlist: {time.monotonic() - started:.0f} s in all")
    print("FOURSTATE NETLIST FAIL" if reasons else "FOURSTATE NETLIST PASS")
    sys.stdout.flush()
    return reasons


# SELF TEST
# Both faults go into a copy of the tile netlist, so that every tile instance shows them.
# A control run on the unbroken netlists must pass. With a used spare list, a spare flop of
# the top that the ECO leaves alone is listed as used as well and takes an undriven D. The
# ECO's own used flops are not broken, because their X reaches the register port, where
# every access then runs to its time-out and the run takes about ten times as long.
def break_pin(text, instance, pin, net):
    start, end = instance["span"]
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(\s*[^)]*?\s*\)", f".{pin}({net})", statement)
    if count != 1:
        raise CheckFail(f"cannot rewire {instance['name']}/{pin}")
    if not net.startswith("1'"):
        changed = f"\n wire {net};" + changed
    return text[:start] + changed + text[end:]


def spares_of_kind(instances, kind):
    return [instance for instance in instances
            if SPARE.match(instance["name"]) and SPARE.match(instance["name"]).group(3) == kind]


def mutants(netlist):
    text, modules = read_modules(netlist)
    if "dcg_tile" not in modules:
        raise CheckFail(f"no module dcg_tile in {netlist}")
    gates = spares_of_kind(modules["dcg_tile"], "gate")
    flops = spares_of_kind(modules["dcg_tile"], "flop")
    if not gates or not flops:
        raise CheckFail(f"no spare gate or flop in {netlist}")
    gate = gates[0]
    flop = flops[-1]
    return {
        "gate_open": {"tile": break_pin(text, gate, "ENA", "1'b1"),
                      "description": f"{gate['name']} has ENA tied high",
                      "expected": rf"^spares: .* ns: gate u_tile_\d\.{re.escape(gate['name'])} GCLK rose$"},
        "flop_x": {"tile": break_pin(text, flop, "D", "selftest_undriven"),
                   "description": f"{flop['name']} takes D from an undriven net",
                   "expected": rf"^spares: .* ns: flop u_tile_\d\.{re.escape(flop['name'])} QN is [xz], not 1$"},
    }


def used_mutant(netlist, used_list):
    text, modules = read_modules(netlist)
    if "tieke_dcg" not in modules:
        raise CheckFail(f"no module tieke_dcg in {netlist}")
    used = read_used(used_list, modules["tieke_dcg"])
    flops = [instance for instance in spares_of_kind(modules["tieke_dcg"], "flop") if instance["name"] not in used]
    if not flops:
        raise CheckFail(f"every spare flop of {netlist} is in {used_list}")
    flop = min(flops, key=lambda instance: instance["name"])
    listed = used_list.read_text() + f"{flop['name']},{flop['cell']},selftest\n"
    return {"used_x": {"top": break_pin(text, flop, "D", "selftest_undriven"), "used": listed,
                       "description": f"{flop['name']} is listed as used and takes D from an undriven net",
                       "expected": rf"^spares: .* ns: used flop {re.escape(flop['name'])} QN is [xz]$"}}


def selftest(top_netlist, tile_netlist, out_dir, timeout, allow_none, testbench=TESTBENCH, used_list=None):
    failures = []
    cases = {"good": {"description": "the netlists as they are"}}
    try:
        for path in [top_netlist, tile_netlist]:
            if not path.is_file():
                raise CheckFail(f"missing netlist {path}")
        cases.update(mutants(tile_netlist))
        if used_list is not None:
            cases.update(used_mutant(top_netlist, used_list))
    except (CheckFail, KeyError) as error:
        failures.append(f"no broken copies made: {error}")
        cases = {}
    for name, case in cases.items():
        case_dir = out_dir / name
        case_dir.mkdir(parents=True, exist_ok=True)
        case_top, case_tile = top_netlist, tile_netlist
        if "top" in case:
            case_top = case_dir / "tieke_dcg.v"
            case_top.write_text(case["top"])
        if "tile" in case:
            case_tile = case_dir / "dcg_tile.v"
            case_tile.write_text(case["tile"])
        case_used = used_list
        if "used" in case:
            case_used = case_dir / "used_spares.csv"
            case_used.write_text(case["used"])
        print(f"=== {name}: {case['description']}")
        reasons = check(case_top, case_tile, case_dir, timeout, allow_none, testbench, case_used)
        log_path = case_dir / "simulate.log"
        log = log_path.read_text() if log_path.is_file() else ""
        expected = case.get("expected")
        if expected is None:
            if reasons:
                failures.append(f"{name} failed")
        elif not reasons:
            failures.append(f"{name} passed")
        elif not re.search(expected, log, re.M):
            failures.append(f"{name} failed without a line matching '{expected}'")
        elif any(not reason.startswith("SPARES FAIL") for reason in reasons):
            failures.append(f"{name} failed for another reason as well")
    for failure in failures:
        print(f"selftest: {failure}")
    print("FOURSTATE NETLIST SELFTEST FAIL" if failures else "FOURSTATE NETLIST SELFTEST PASS")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state testbench on the final netlists, spare registers watched.")
    parser.add_argument("mode", nargs="?", choices=["block", "selftest"], default="block")
    parser.add_argument("--top-netlist", type=Path, default=TOP_NETLIST)
    parser.add_argument("--tile-netlist", type=Path, default=TILE_NETLIST)
    parser.add_argument("--allow-no-spares", action="store_true", help="for netlists older than release 1.3")
    parser.add_argument("--testbench", type=Path, default=TESTBENCH, help="the four-state testbench")
    parser.add_argument("--used", type=Path, default=None, help="the spares that an ECO uses (instance,master,function)")
    parser.add_argument("--out", type=Path, default=None)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the compile and for the run")
    args = parser.parse_args()

    out_dir = args.out or (OUT_ROOT if args.mode == "block" else OUT_ROOT / "selftest")
    out_dir.mkdir(parents=True, exist_ok=True)
    sys.stdout = Tee(sys.__stdout__, open(out_dir / "report.txt", "w"))
    if args.mode == "block":
        failed = check(args.top_netlist, args.tile_netlist, out_dir, args.timeout, args.allow_no_spares,
                       args.testbench, args.used)
    else:
        failed = selftest(args.top_netlist, args.tile_netlist, out_dir, args.timeout, args.allow_no_spares,
                          args.testbench, args.used)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
