#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("FLAT_PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
TILE_RESULTS = ROOT / "build/flow/results/asap7/dcg_tile/base"
# FLAT_TOP_RESULTS points the dev netlist at another build of the top.
TOP_RESULTS = Path(os.environ.get("FLAT_TOP_RESULTS", ROOT / "build/flow_top/results/asap7/tieke_dcg/base"))
TILE_VIEW_LIBS = [ROOT / "build/flow/views/dcg_tile_ss.lib", ROOT / "build/flow_top/tile_views/dcg_tile_ss.lib"]
DEV_DIR = ROOT / "build/flat_timing/dev"
TCL = Path(__file__).resolve().parent / "flat_timing.tcl"

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
TILE_COPIES = 8
SRAM_INSTANCES = 8

# REQUIREMENT
LATENCY_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
SETUP_SLACK_PS = 0.0
HOLD_SLACK_PS = 0.0
CLOCK_SLEW_LIMIT_PS = 60.0

UNMATCHED = re.compile(r"(Warning|Error).*(not found|no valid objects|matches no)")


def final_inputs(mode):
    return {
        "tile_netlist": TILE_RESULTS / "6_final.v",
        "tile_spef": TILE_RESULTS / "6_final.spef",
        "top_netlist": TOP_RESULTS / "6_final.v",
        "top_spef": TOP_RESULTS / "6_final.spef",
        "sdc": ROOT / f"constraints/tieke_dcg/{mode}.sdc",
    }


def session_inputs(mode, args):
    inputs = final_inputs(mode)
    label = "final"
    if args.dev:
        inputs["top_netlist"] = DEV_DIR / "tieke_dcg_dev.v"
        inputs["top_spef"] = DEV_DIR / "tieke_dcg_dev.spef"
        label = "development"
    for key in inputs:
        override = getattr(args, key)
        if override:
            inputs[key] = Path(override).absolute()
            if inputs[key] != final_inputs(mode)[key] and label == "final":
                label = "custom"
    return inputs, label


# STA SESSION
def run_session(mode, corner, inputs, label, run_dir, timeout):
    run_dir.mkdir(parents=True, exist_ok=True)
    for stale in run_dir.iterdir():
        if stale.is_file():
            stale.unlink()
    env = dict(os.environ)
    env.update({
        "FLAT_RUN_DIR": str(run_dir),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_INPUT": label,
        "FLAT_PLATFORM_DIR": str(PLATFORM_DIR),
        "FLAT_TOP": "tieke_dcg",
        "FLAT_TILE": "dcg_tile",
        "FLAT_TILE_NETLIST": str(inputs["tile_netlist"]),
        "FLAT_TILE_SPEF": str(inputs["tile_spef"]),
        "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
        "FLAT_TOP_SPEF": str(inputs["top_spef"]),
        "FLAT_SDC": str(inputs["sdc"]),
    })
    command = [shutil.which("sta") or "sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
    start = time.time()
    timed_out = 0
    with open(run_dir / "sta.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = -1
            timed_out = 1
        except OSError as error:
            log.write(f"cannot start sta: {error}\n")
            status = 127
    with open(run_dir / "session.txt", "w") as session:
        session.write(f"exit_status {status}\n")
        session.write(f"timed_out {timed_out}\n")
        session.write(f"elapsed_s {time.time() - start:.0f}\n")


# JUDGEMENT
def read_figures(path):
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words:
                figures.setdefault(words[0], words[1:])
    return figures


def number(words):
    try:
        value = float(words[0])
    except (IndexError, TypeError, ValueError):
        return None
    return value if abs(value) < 1e12 else None


# Names that match nothing, between the session's markers around one step.
def unmatched(log_path, step):
    if not log_path.exists():
        return None
    inside = False
    found = 0
    began = False
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith(f"FLAT {step} BEGIN"):
            inside = True
            began = True
        elif line.startswith(f"FLAT {step} END"):
            inside = False
        elif inside and UNMATCHED.search(line):
            found += 1
    return found if began else None


def limits_looser(limits):
    return (limits.latency_limit > LATENCY_LIMIT_PS or limits.skew_limit > SKEW_LIMIT_PS
            or limits.setup_slack < SETUP_SLACK_PS or limits.hold_slack < HOLD_SLACK_PS
            or limits.clock_slew_limit > CLOCK_SLEW_LIMIT_PS)


def judge(run_dir, limits):
    figures = read_figures(run_dir / "figures.txt")
    session = read_figures(run_dir / "session.txt")
    for step in ("SPEF", "SDC"):
        found = unmatched(run_dir / "sta.log", step)
        figures[f"{step.lower()}_unmatched"] = [] if found is None else [str(found)]
    lines = []
    failing = []

    def check(name, words, rule, passes):
        words = words or []
        value = number(words)
        shown = " ".join(words[:1]) if words else "missing"
        ok = value is not None and passes(value)
        lines.append(f"{name} {shown} ({rule} {'pass' if ok else 'FAIL'}) {' '.join(words[1:])}".rstrip())
        if not ok:
            failing.append(name)

    def info(name):
        if name in figures:
            lines.append(" ".join([name] + figures[name]))

    for name in ("mode", "corner", "input", "top_netlist", "top_spef", "tile_netlist", "tile_spef", "sdc"):
        info(name)
    for name in ("exit_status", "timed_out"):
        check(name, session.get(name), "== 0", lambda value: value == 0)
    info_elapsed = session.get("elapsed_s")
    if info_elapsed:
        lines.append(f"elapsed_s {info_elapsed[0]}")
    check("complete", figures.get("complete"), "== 1", lambda value: value == 1)
    raw = (run_dir / "figures.txt").read_text().splitlines() if (run_dir / "figures.txt").exists() else []
    lines += [line for line in raw if line.startswith("missing_file ")]
    for name in ("missing_files", "unlinked_instances", "spef_unmatched", "unannotated_drivers",
                 "partially_annotated_drivers", "sdc_unmatched", "held_gate_enables", "unconstrained_endpoints", "unclocked_sinks"):
        check(name, figures.get(name), "== 0", lambda value: value == 0)
    check("tile_copies", figures.get("tile_copies"), f"== {TILE_COPIES}", lambda value: value == TILE_COPIES)
    check("sram_instances", figures.get("sram_instances"), f"== {SRAM_INSTANCES}", lambda value: value == SRAM_INSTANCES)
    check("sram_sinks", figures.get("sram_sinks"), f"== {SRAM_INSTANCES}", lambda value: value == SRAM_INSTANCES)
    for name in ("leaf_instances", "unloaded_drivers", "untimed_gate_enables", "register_sinks", "multiple_clock_sinks"):
        info(name)
    lines += [line for line in raw if line.startswith("port_reference ")]

    check("setup_wns_ps", figures.get("setup_wns_ps"), f">= {limits.setup_slack:g}", lambda value: value >= limits.setup_slack)
    info("setup_tns_ps")
    info("setup_violations")
    info("setup_wns_in_tiles_ps")
    check("hold_wns_ps", figures.get("hold_wns_ps"), f">= {limits.hold_slack:g}", lambda value: value >= limits.hold_slack)
    info("hold_tns_ps")
    info("hold_violations")
    info("hold_wns_in_tiles_ps")

    sdc_clocks = figures.get("sdc_clocks", [])[1:]
    clocks = figures.get("clocks", [])[1:]
    if not sdc_clocks:
        lines.append("sdc_clocks missing (FAIL)")
        failing.append("sdc_clocks")
    for clock in sdc_clocks:
        if clock not in clocks:
            lines.append(f"{clock}.sinks 0 (> 0 FAIL)")
            failing.append(f"{clock}.sinks")
            continue
        info(f"{clock}.sinks")
        check(f"{clock}.latency_max_ps", figures.get(f"{clock}.latency_max_ps"), f"<= {limits.latency_limit:g}",
              lambda value: value <= limits.latency_limit)
        info(f"{clock}.latency_min_ps")
        check(f"{clock}.skew_ps", figures.get(f"{clock}.skew_ps"), f"<= {limits.skew_limit:g}",
              lambda value: value <= limits.skew_limit)
        for part in ("tiles", "top"):
            for figure in ("latency_max_ps", "latency_min_ps", "skew_ps"):
                info(f"{clock}.{part}.{figure}")
        info(f"{clock}.early_min_ps")

    check("clock_pins_read", figures.get("clock_pins_read"), "> 0", lambda value: value > 0)
    check("clock_pins_unread", figures.get("clock_pins_unread"), "== 0", lambda value: value == 0)
    check("clock_pin_slew_max_ps", figures.get("clock_pin_slew_max_ps"), f"<= {limits.clock_slew_limit:g}",
          lambda value: value <= limits.clock_slew_limit)
    for part in ("tiles", "top", "sram"):
        info(f"clock_pin_slew_{part}_max_ps")

    info("output_ports")
    info("output_ports_without_register")
    lines += [line for line in raw if line.startswith(("setup_path ", "hold_path "))]

    label = figures.get("input", ["missing"])[0]
    if failing:
        lines.append("failing: " + " ".join(failing))
    if label == "development":
        verdict = "FLAT TIMING FAIL (development input: unrouted top with estimated parasitics, not a sign-off figure)"
    elif label != "final":
        verdict = "FLAT TIMING FAIL (inputs other than the final netlists and SPEFs, not a sign-off figure)"
    elif limits_looser(limits):
        verdict = "FLAT TIMING FAIL (limits looser than the requirement)"
    else:
        verdict = "FLAT TIMING FAIL" if failing else "FLAT TIMING PASS"
    lines.append(verdict)
    (run_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    return verdict


# OUTPUT PORT REGISTERS
def port_report(out_dir, limits):
    lines = []
    failing = []
    tables = {}
    labels = set()
    for corner in CORNERS:
        run_dir = out_dir / f"func_{corner}"
        figures = read_figures(run_dir / "figures.txt")
        labels.add(figures.get("input", ["missing"])[0])
        table = run_dir / "port_registers.csv"
        if figures.get("complete") != ["1"] or not table.exists():
            failing.append(f"func_{corner} table missing or incomplete")
            continue
        with open(table) as handle:
            tables[corner] = list(csv.DictReader(handle))

    ports = {}
    for corner, rows in tables.items():
        for row in rows:
            entry = ports.setdefault(row["port"], {"group": row["group"], "registers": {}, "other": set()})
            if row["kind"] == "register":
                register = entry["registers"].setdefault(row["startpoint"], {"cell": row["cell"], "clock": row["clock"]})
                register[corner] = (row["late_ps"], row["early_ps"])
            elif row["kind"] != "none":
                entry["other"].add(f"{row['kind']}:{row['startpoint']}")

    merged = out_dir / "port_insertion.csv"
    groups = {}
    over = {}
    with open(merged, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "group", "register", "cell", "clock", "ss_late_ps", "ff_late_ps", "ss_early_ps", "ff_early_ps"])
        for port in sorted(ports, key=port_key):
            entry = ports[port]
            group = groups.setdefault(entry["group"], {"ports": 0, "registers": set(), "several": 0, **{c: [] for c in CORNERS}})
            group["ports"] += 1
            if not entry["registers"]:
                failing.append(f"{port} has no launching register")
            if len(entry["registers"]) > 1:
                group["several"] += 1
            for name in entry["other"]:
                failing.append(f"{port} is also reached from {name}")
            for register, values in sorted(entry["registers"].items()):
                group["registers"].add(register)
                row = [port, entry["group"], register, values["cell"], values["clock"]]
                lates = []
                earlies = []
                for corner in CORNERS:
                    late, early = values.get(corner, ("", ""))
                    lates.append(late)
                    earlies.append(early)
                    value = number([late])
                    if value is None:
                        failing.append(f"{port} {register} has no {corner} figure")
                        continue
                    group[corner].append((value, register))
                    if value > limits.latency_limit:
                        over[(entry["group"], corner)] = over.get((entry["group"], corner), 0) + 1
                writer.writerow(row + lates + earlies)

    lines.append(f"{'group':<12} {'ports':>5} {'registers':>9}  {'ss min':>8} {'ss max':>8}  {'ff min':>8} {'ff max':>8}")
    for name, group in sorted(groups.items()):
        figures = []
        for corner in CORNERS:
            values = sorted(group[corner])
            figures += [f"{values[0][0]:.1f}", f"{values[-1][0]:.1f}"] if values else ["-", "-"]
        lines.append(f"{name:<12} {group['ports']:>5} {len(group['registers']):>9}  {figures[0]:>8} {figures[1]:>8}  {figures[2]:>8} {figures[3]:>8}")
    lines.append("")
    for name, group in sorted(groups.items()):
        for corner in CORNERS:
            values = sorted(group[corner])
            if values:
                lines.append(f"{name}.{corner}.min_ps {values[0][0]:.1f} {values[0][1]}")
                lines.append(f"{name}.{corner}.max_ps {values[-1][0]:.1f} {values[-1][1]}")
        if group["several"]:
            lines.append(f"{name}.ports_with_several_registers {group['several']}")
    lines.append(f"limit: late insertion at most {limits.latency_limit:g} ps at both corners, mode func")
    lines.append(f"table: {merged}")
    if not ports:
        failing.append("no output ports")
    for (group, corner), count in sorted(over.items()):
        failing.append(f"{group} {corner}: {count} registers above {limits.latency_limit:g} ps")
    for reason in failing[:20]:
        lines.append(f"failing: {reason}")
    if len(failing) > 20:
        lines.append(f"failing: {len(failing) - 20} more")
    if "development" in labels:
        verdict = "PORT INSERTION FAIL (development input: unrouted top with estimated parasitics, not a sign-off figure)"
    elif labels != {"final"}:
        verdict = "PORT INSERTION FAIL (inputs other than the final netlists and SPEFs, not a sign-off figure)"
    elif limits_looser(limits):
        verdict = "PORT INSERTION FAIL (limits looser than the requirement)"
    else:
        verdict = "PORT INSERTION FAIL" if failing else "PORT INSERTION PASS"
    lines.append(verdict)
    (out_dir / "port_insertion.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


def port_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# DEVELOPMENT NETLIST
DEV_SCRIPT = """\
set lib_dir {platform}/lib/NLDM
foreach vt {{L R SL}} {{
  foreach kind [list AO_${{vt}}VT_SS_nldm_211120.lib.gz INVBUF_${{vt}}VT_SS_nldm_220122.lib.gz OA_${{vt}}VT_SS_nldm_211120.lib.gz SEQ_${{vt}}VT_SS_nldm_220123.lib SIMPLE_${{vt}}VT_SS_nldm_211120.lib.gz] {{
    read_liberty $lib_dir/asap7sc7p5t_$kind
  }}
}}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty {tile_lib}
read_db {odb}
source {platform}/setRC.tcl
# As in the flow, clock wires are estimated on M5, where the trees are routed.
set_wire_rc -clock -layer M5
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} || [string match ENDCAP* [$master getType]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {out}/tieke_dcg_dev.v
estimate_parasitics -placement -spef_file {out}/tieke_dcg_dev.spef
"""


# The newest unrouted database of the top, estimated from placement.
def dev_netlist(out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    databases = [TOP_RESULTS / name for name in ("5_1_grt.odb", "4_cts.odb", "3_place.odb")]
    source = next((database for database in databases if database.exists()), None)
    tile_lib = next((library for library in TILE_VIEW_LIBS if library.exists()), None)
    if source is None or tile_lib is None:
        print(f"missing {TOP_RESULTS / '3_place.odb' if source is None else TILE_VIEW_LIBS[0]}")
        return 1
    outputs = [out_dir / "tieke_dcg_dev.v", out_dir / "tieke_dcg_dev.spef"]
    for stale in outputs:
        stale.unlink(missing_ok=True)
    script = out_dir / "write_dev_top.tcl"
    script.write_text(DEV_SCRIPT.format(platform=PLATFORM_DIR, tile_lib=tile_lib, odb=source, out=out_dir))
    with open(out_dir / "write_dev_top.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    written = status == 0 and all(path.exists() and path.stat().st_size > 0 for path in outputs)
    (out_dir / "source.txt").write_text(f"{source}\n")
    print(f"top written from {source}: {'done' if written else 'FAILED'}")
    return 0 if written else 1


# COMMANDS
def run_all(pairs, args):
    def one(pair):
        mode, corner = pair
        inputs, label = session_inputs(mode, args)
        run_dir = args.out / f"{mode}_{corner}"
        run_session(mode, corner, inputs, label, run_dir, args.timeout)
        return pair, judge(run_dir, args)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = dict(pool.map(one, pairs))
    for mode, corner in pairs:
        print(f"== {mode} {corner}")
        print((args.out / f"{mode}_{corner}" / "summary.txt").read_text(), end="")
    return results


def main():
    parser = argparse.ArgumentParser(description="Flat timing of tieke_dcg across the tile hierarchy")
    parser.add_argument("command", choices=("run", "judge", "ports", "port-report", "all", "dev-netlist"))
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--dev", action="store_true", help="newest unrouted top with estimated parasitics, never a sign-off figure")
    for key in ("tile_netlist", "tile_spef", "top_netlist", "top_spef", "sdc"):
        parser.add_argument("--" + key.replace("_", "-"), dest=key)
    parser.add_argument("--latency-limit", type=float, default=LATENCY_LIMIT_PS)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--setup-slack", type=float, default=SETUP_SLACK_PS)
    parser.add_argument("--hold-slack", type=float, default=HOLD_SLACK_PS)
    parser.add_argument("--clock-slew-limit", type=float, default=CLOCK_SLEW_LIMIT_PS)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.out = args.out.absolute()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.command == "dev-netlist":
        return dev_netlist(DEV_DIR)

    if args.command == "judge":
        verdicts = []
        for mode in args.mode or MODES:
            for corner in args.corner or CORNERS:
                run_dir = args.out / f"{mode}_{corner}"
                verdicts.append(judge(run_dir, args))
                print(f"== {mode} {corner}")
                print((run_dir / "summary.txt").read_text(), end="")
        return 0 if all(verdict == "FLAT TIMING PASS" for verdict in verdicts) else 1

    if args.command == "port-report":
        return 0 if port_report(args.out, args) == "PORT INSERTION PASS" else 1

    if args.command == "ports":
        run_all([("func", corner) for corner in CORNERS], args)
        print("== output port registers")
        return 0 if port_report(args.out, args) == "PORT INSERTION PASS" else 1

    if args.command == "run":
        pairs = [(mode, corner) for mode in args.mode or MODES for corner in args.corner or CORNERS]
        results = run_all(pairs, args)
        return 0 if all(verdict == "FLAT TIMING PASS" for verdict in results.values()) else 1

    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = run_all(pairs, args)
    print("== output port registers")
    ports = port_report(args.out, args)
    lines = [f"{mode} {corner}: {results[(mode, corner)]}" for mode, corner in pairs]
    lines.append(f"output port registers: {ports}")
    passed = all(verdict == "FLAT TIMING PASS" for verdict in results.values()) and ports == "PORT INSERTION PASS"
    lines.append("FLAT TIMING PASS" if passed else "FLAT TIMING FAIL")
    (args.out / "verdict.txt").write_text("\n".join(lines) + "\n")
    print("== verdict")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
