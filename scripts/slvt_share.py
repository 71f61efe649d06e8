#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE_NETLIST = ROOT / "build/flow/results/asap7/dcg_tile/base/6_final.v"
TOP_NETLIST = ROOT / "build/flow_top/results/asap7/tieke_dcg/base/6_final.v"
FINAL_TOP_NETLISTS = [TOP_NETLIST]
DEV_TOP_NETLIST = ROOT / "build/flat_timing/dev/tieke_dcg_dev.v"
TILE = "dcg_tile"
TOP = "tieke_dcg"
TILE_COPIES = 8
LIMIT_PCT = 25.0

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)


def read_modules(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            current = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current is not None and words[0] not in KEYWORDS:
            match = INSTANCE.match(statement)
            if match:
                modules[current].append(match.group(1))
    return modules


# Leaf cell types below a module, with submodules of the same file expanded.
def leaf_cells(modules, name, seen=()):
    cells = Counter()
    for cell in modules.get(name, []):
        if cell in modules and cell not in seen:
            cells += leaf_cells(modules, cell, seen + (name,))
        else:
            cells[cell] += 1
    return cells


def classify(cells):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    copies = 0
    for cell, count in cells.items():
        match = FLAVOUR.search(cell)
        if PHYSICAL.match(cell):
            physical[cell] += count
        elif match:
            flavours[match.group(1)] += count
        elif cell == TILE:
            copies += count
        else:
            macros[cell] += count
    return flavours, physical, macros, copies


def share(flavours):
    total = sum(flavours.values())
    return (100.0 * flavours["SL"] / total) if total else None


def row(name, flavours):
    value = share(flavours)
    shown = f"{value:.2f}" if value is not None else "-"
    return f"{name:<18} {flavours['L']:>9} {flavours['R']:>9} {flavours['SL']:>9} {flavours['SRAM']:>9} {sum(flavours.values()):>9} {shown:>7}"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in the final netlists")
    parser.add_argument("--tile", type=Path, default=TILE_NETLIST)
    parser.add_argument("--top", type=Path)
    parser.add_argument("--dev", action="store_true", help="unrouted top netlist, never a sign-off figure")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    top_path = args.top or (DEV_TOP_NETLIST if args.dev else TOP_NETLIST)

    lines = [f"tile netlist: {args.tile}", f"top netlist: {top_path}"]
    failing = []
    levels = {}
    excluded = {}
    copies = 0
    for level, path, module in (("tile", args.tile, TILE), ("top", top_path, TOP)):
        if not path.exists():
            failing.append(f"{level} netlist missing")
            continue
        modules = read_modules(path)
        if module not in modules:
            failing.append(f"module {module} not found in {path}")
            continue
        flavours, physical, macros, found = classify(leaf_cells(modules, module))
        levels[level] = flavours
        excluded[level] = (physical, macros)
        if level == "top":
            copies = found
        if not sum(flavours.values()):
            failing.append(f"no standard cells in the {level}")

    if "top" in levels and copies != TILE_COPIES:
        failing.append(f"{copies} copies of {TILE} in the top, not {TILE_COPIES}")
    if len(levels) == 2:
        everything = Counter(levels["top"])
        for flavour, count in levels["tile"].items():
            everything[flavour] += count * copies
        levels[f"all (tile x{copies})"] = everything

    lines.append("")
    lines.append(f"{'level':<18} {'L':>9} {'R':>9} {'SL':>9} {'SRAM':>9} {'cells':>9} {'SL %':>7}")
    for name, flavours in levels.items():
        lines.append(row(name, flavours))
        value = share(flavours)
        if value is not None and value > args.limit:
            failing.append(f"{name} SLVT share {value:.2f}% above {args.limit:g}%")
    lines.append("")
    lines.append("Cells are counted by the Vt suffix of their name (_ASAP7_75t_L, _R, _SL, _SRAM).")
    lines.append("Excluded: physical-only cells (TAPCELL*, FILLER*, DECAP*), macros, and the tile instances at the top.")
    for level, (physical, macros) in excluded.items():
        for kind, counter in (("physical-only", physical), ("macros", macros)):
            listed = ", ".join(f"{cell} x{count}" for cell, count in sorted(counter.items())) or "none"
            lines.append(f"{level} {kind}: {listed}")
    if "top" in levels:
        lines.append(f"top {TILE} copies: {copies}")
    lines.append(f"limit: SLVT at most {args.limit:g}% of the standard cells at the tile, at the top and in all")
    for reason in failing:
        lines.append(f"failing: {reason}")

    final_tops = [path.resolve() for path in FINAL_TOP_NETLISTS]
    if args.dev or top_path.resolve() not in final_tops or args.tile.resolve() != TILE_NETLIST.resolve():
        verdict = "SLVT SHARE FAIL (netlists other than the final ones, not a sign-off figure)"
    elif args.limit > LIMIT_PCT:
        verdict = "SLVT SHARE FAIL (limit looser than the requirement)"
    else:
        verdict = "SLVT SHARE FAIL" if failing else "SLVT SHARE PASS"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    return 0 if verdict == "SLVT SHARE PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
