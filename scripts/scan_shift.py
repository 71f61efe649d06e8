#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

TILE_NETLIST = ROOT / "build/flow/results/asap7/dcg_tile/base/6_final.v"
TOP_NETLIST = ROOT / "build/flow_top/results/asap7/tieke_dcg/base/6_final.v"
OUT_ROOT = ROOT / "build/scan_shift"

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class ScanFail(Exception):
    pass


# NETLIST READING
def read_modules(path):
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        name = match.group(1)
        body_start = match.start(2)
        instances = []
        position = body_start
        for statement in match.group(2).split(";"):
            start = position
            position += len(statement) + 1
            found = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not found or found.group(1) in KEYWORDS:
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", found.group(3), re.S):
                pins[pin] = net.strip()
            instances.append({
                "cell": found.group(1),
                "name": found.group(2).strip(),
                "pins": pins,
                "span": (start, position - 1),
            })
        modules[name] = instances
    return text, modules


def count_registers(modules, name):
    registers = 0
    scan_flops = 0
    for instance in modules[name]:
        cell = instance["cell"]
        if cell in modules:
            child = count_registers(modules, cell)
            registers += child[0]
            scan_flops += child[1]
        elif REGISTER.match(cell):
            registers += 1
            if SCAN_FLOP.match(cell):
                scan_flops += 1
    return registers, scan_flops


# MODELS
# The kit's models carry the RVT names only, so the LVT cells get renamed copies in the
# build folder. From the sequential file only the scan flops and their UDPs are taken,
# because the clock gate has a model of our own. Any other register stops the compile.
def kit_models(out_dir):
    files = []
    model_dir = out_dir / "kit"
    model_dir.mkdir(parents=True, exist_ok=True)
    for name in KIT_FILES:
        source = KIT_MODELS / name
        if not source.is_file():
            raise ScanFail(f"missing cell models {source}")
        text = source.read_text()
        if name == SEQUENTIAL_FILE:
            text = re.sub(r"^module\s+(\w+).*?^endmodule",
                          lambda module: module.group(0) if module.group(1).startswith("SDFH") else "",
                          text, flags=re.M | re.S)
            if "module SDFH" not in text:
                raise ScanFail(f"no scan flop models in {source}")
            scan_flops = model_dir / f"rvt_{name}"
            scan_flops.write_text(text)
            files.append(scan_flops)
        else:
            files.append(source)
        renamed = model_dir / f"lvt_{name}"
        renamed.write_text(re.sub(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_L", text, flags=re.M))
        files.append(renamed)
    return files


def project_models(out_dir=None):
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    if not models:
        raise ScanFail("missing tb/models")
    if out_dir is not None:
        models.append(spare_gate_model(out_dir))
    return models


# The spare islands' clock gate is the one-times LVT cell, which the project's gate model
# serves under its own name.
def spare_gate_model(out_dir):
    source = ROOT / "tb/models/ICGx2_ASAP7_75t_R.sv"
    if not source.is_file():
        raise ScanFail(f"missing {source}")
    text, count = re.subn(r"\bmodule\s+ICGx2_ASAP7_75t_R\b", "module ICGx1_ASAP7_75t_L", source.read_text())
    if count != 1:
        raise ScanFail(f"no clock gate module in {source}")
    model = out_dir / "kit" / "ICGx1_ASAP7_75t_L.sv"
    model.parent.mkdir(parents=True, exist_ok=True)
    model.write_text(text)
    return model


# SIMULATION
def run_step(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanFail(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise ScanFail(f"{command[0]} did not start: {error}")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        raise ScanFail(f"{command[0]} exited with {result.returncode}, see {log}")
    return seconds


def simulate(level, netlists, out_dir, timeout, seed):
    top_name = "tieke_dcg" if level == "top" else "dcg_tile"
    for path in netlists:
        if not path.is_file():
            raise ScanFail(f"missing netlist {path}")
    out_dir.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in netlists:
        modules.update(read_modules(path)[1])
    if top_name not in modules:
        raise ScanFail(f"no module {top_name} in {' '.join(map(str, netlists))}")
    registers, scan_flops = count_registers(modules, top_name)
    chains = 9 if level == "top" else 8
    print(f"scan shift: {level} netlist {' '.join(map(str, netlists))}")
    print(f"scan shift: {registers} registers in the netlist, {scan_flops} of them scan flops")
    if registers == 0:
        raise ScanFail("no registers found in the netlist")
    if scan_flops != registers:
        raise ScanFail(f"{registers - scan_flops} registers are not scan flops")

    # A chain may be up to twice its even share before the measurement gives up.
    max_length = 2 * math.ceil(registers / chains) + 256

    testbench = ROOT / "tb/scan_shift_tb.sv"
    sources = [testbench] + project_models(out_dir) + kit_models(out_dir) + list(netlists)
    vvp = out_dir / "scan_shift.vvp"
    if vvp.exists():
        vvp.unlink()
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb",
                       "-P", f"scan_shift_tb.TOP={1 if level == 'top' else 0}",
                       "-o", str(vvp)] + [str(path) for path in sources]
    compile_seconds = run_step(compile_command, out_dir / "compile.log", timeout)
    print(f"scan shift: compiled in {compile_seconds:.0f} s")

    sim_log = out_dir / "simulate.log"
    sim_seconds = run_step(["vvp", "-n", str(vvp), f"+max_length={max_length}", f"+seed={seed}"],
                           sim_log, timeout)
    print(f"scan shift: simulated in {sim_seconds:.0f} s")
    return registers, chains, sim_log.read_text()


# VERDICT
def judge(registers, chains, log):
    reasons = []
    lengths = {}
    inversions = {}
    for chain, length, inversion in re.findall(r"^chain (\d+) length (\d+) inversion (\d+)$", log, re.M):
        lengths[int(chain)] = int(length)
        inversions[int(chain)] = int(inversion)
    for line in re.findall(r"^(?:chain \d+ |scan_shift_tb )FAIL .*$", log, re.M):
        reasons.append(line)
    if "scan_shift_tb done" not in log:
        reasons.append("the testbench did not finish")

    print("chain  length  inverted")
    for chain in range(chains):
        if chain in lengths:
            print(f"{chain:5d}  {lengths[chain]:6d}  {'yes' if inversions[chain] else 'no'}")
        else:
            print(f"{chain:5d}       -  -")
            if not any(reason.startswith(f"chain {chain} ") for reason in reasons):
                reasons.append(f"chain {chain} has no measured length")
    total = sum(lengths.values())
    print(f"total  {total:6d}")
    if total != registers:
        reasons.append(f"chains hold {total} flops but the netlist has {registers} registers")
    return reasons


def check(level, netlists, out_dir, timeout, seed):
    try:
        registers, chains, log = simulate(level, netlists, out_dir, timeout, seed)
        reasons = judge(registers, chains, log)
    except ScanFail as failure:
        reasons = [str(failure)]
    except Exception as error:
        reasons = [f"the check stopped: {error!r}"]
    for reason in reasons:
        print(f"scan shift: {reason}")
    print("SCAN SHIFT FAIL" if reasons else "SCAN SHIFT PASS")
    sys.stdout.flush()
    return reasons


# SELF TEST
# Each broken copy of the tile netlist must fail for its own reason.
def net_sinks(instances):
    sinks = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            sinks.setdefault(net, []).append((instance, pin))
    return sinks


def next_flop(sinks, net):
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks.get(net, []):
            if SCAN_FLOP.match(instance["cell"]) and pin == "SI":
                return instance
            if BUFFER.match(instance["cell"]) and pin == "A":
                pending.append(instance["pins"]["Y"])
    raise ScanFail(f"no scan flop follows net {net}")


def rewire(text, instance, new_net):
    start, end = instance["span"]
    statement = text[start:end]
    changed, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", f".SI({new_net})", statement)
    if count != 1:
        raise ScanFail(f"cannot rewire {instance['name']}")
    return text[:start] + changed + text[end:]


def mutants(netlist):
    text, modules = read_modules(netlist)
    instances = modules["dcg_tile"]
    sinks = net_sinks(instances)
    first = next_flop(sinks, "scan_in[0]")
    second = next_flop(sinks, first["pins"]["QN"])
    return {
        "skip": (rewire(text, second, first["pins"]["SI"]),
                 f"{second['name']} takes SI from the net ahead of {first['name']}",
                 r"chains hold \d+ flops but the netlist has \d+ registers"),
        "cross": (rewire(text, first, "scan_in[1]"),
                  f"{first['name']} takes SI from scan_in[1]",
                  r"chain 0 FAIL no shift delay"),
        "open": (rewire(text, second, ""),
                 f"{second['name']} has SI open",
                 r"chain 0 FAIL X on scan_out"),
    }


def selftest(netlist, out_dir, timeout, seed):
    failures = []
    cases = {"missing": (None, "the netlist is missing", r"missing netlist")}
    try:
        cases.update(mutants(netlist))
    except (ScanFail, KeyError) as error:
        failures.append(f"no broken copies made: {error}")
    for name, (text, description, expected) in cases.items():
        case_dir = out_dir / name
        case_dir.mkdir(parents=True, exist_ok=True)
        broken = case_dir / "dcg_tile.v"
        if broken.exists():
            broken.unlink()
        if text is not None:
            broken.write_text(text)
        print(f"=== {name}: {description}")
        reasons = check("tile", [broken], case_dir, timeout, seed)
        if not reasons:
            failures.append(f"{name} passed")
        elif not any(re.search(expected, reason) for reason in reasons):
            failures.append(f"{name} failed without '{expected}'")
    for failure in failures:
        print(f"selftest: {failure}")
    print("SCAN SHIFT SELFTEST FAIL" if failures else "SCAN SHIFT SELFTEST PASS")
    return failures


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("level", choices=["tile", "top", "selftest"])
    parser.add_argument("--netlist", type=Path, help="tile or top netlist")
    parser.add_argument("--tile-netlist", type=Path, default=TILE_NETLIST, help="tile netlist under the top")
    parser.add_argument("--out", type=Path, help="output folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out_dir = args.out or OUT_ROOT / args.level
    out_dir.mkdir(parents=True, exist_ok=True)
    sys.stdout = Tee(sys.__stdout__, open(out_dir / "report.txt", "w"))
    if args.level == "tile":
        failed = check("tile", [args.netlist or TILE_NETLIST], out_dir, args.timeout, args.seed)
    elif args.level == "top":
        failed = check("top", [args.netlist or TOP_NETLIST, args.tile_netlist], out_dir, args.timeout, args.seed)
    elif not (args.netlist or TILE_NETLIST).is_file():
        print(f"selftest: missing netlist {args.netlist or TILE_NETLIST}")
        print("SCAN SHIFT SELFTEST FAIL")
        failed = True
    else:
        failed = selftest(args.netlist or TILE_NETLIST, out_dir, args.timeout, args.seed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
