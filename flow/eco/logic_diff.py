#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

EQUIV_SCRIPT = """read_rtlil {gold}
read_rtlil -overwrite {gate}
blackbox A:liberty_cell
equiv_make gold gate eq
hierarchy -top eq
equiv_simple -seq 1
equiv_status
"""
UNPROVEN = re.compile(r"Unproven \$equiv \S+ \\(\S+)_gold \[(\d+)\] \\\S+_gate \[\d+\]")
REGISTER = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\\?(\S+)\s*\(", re.M)


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"logic diff: yosys failed, see {log}")


def flatten(rtlil, name, out_dir):
    template = (Path(__file__).parent / "flatten.ys").read_text()
    output = out_dir / f"{name}.il"
    script = template.format(input=rtlil, name=name, output=output).replace("\n", "; ")
    run_yosys(script, out_dir / f"flatten_{name}.log")
    return output


def registers(netlist):
    return {match.group(2) for match in REGISTER.finditer(Path(netlist).read_text())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-rtlil", required=True)
    parser.add_argument("--new-rtlil", required=True)
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # CHANGED FUNCTIONS
    # equiv_simple takes every other matched signal as equal, so what stays unproven is
    # the frontier of the change: the first named signals whose function differs.
    gold = flatten(args.old_rtlil, "gold", out_dir)
    gate = flatten(args.new_rtlil, "gate", out_dir)
    log = out_dir / "equiv.log"
    run_yosys(EQUIV_SCRIPT.format(gold=gold, gate=gate).replace("\n", "; "), log)
    text = log.read_text()
    if "Executing EQUIV_STATUS pass" not in text:
        sys.exit("logic diff: equiv_status did not run")
    changed = {}
    for signal, bit in UNPROVEN.findall(text):
        changed.setdefault(signal, set()).add(int(bit))
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not status or int(status.group(2)) != sum(len(bits) for bits in changed.values()):
        sys.exit("logic diff: could not read every unproven point from equiv_status")

    # NEW AND REMOVED REGISTERS
    old_registers = registers(args.old_netlist)
    new_registers = registers(args.new_netlist)
    if not old_registers or not new_registers:
        sys.exit("logic diff: no registers read from a netlist")
    strip = lambda name: re.sub(r"\$_\w+_$", "", name)
    old_bases = {strip(name) for name in old_registers}
    new_bases = {strip(name) for name in new_registers}

    lines = [f"proven {status.group(1)}", f"unproven {status.group(2)}"]
    for signal in sorted(changed):
        bits = sorted(changed[signal])
        lines.append(f"changed {signal} {' '.join(str(bit) for bit in bits)}")
    for name in sorted(new_registers):
        if strip(name) not in old_bases:
            lines.append(f"added_register {name}")
    for name in sorted(old_registers):
        if strip(name) not in new_bases:
            lines.append(f"removed_register {name}")
    (out_dir / "difference.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
