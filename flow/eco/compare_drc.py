#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"violation type: (.+?)\n\s*srcs:(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_report(path):
    text = Path(path).read_text()
    entries = ENTRY.findall(text)
    if text.count("violation type") != len(entries):
        sys.exit(f"splice drc: could not read every violation of {path}")
    return [(kind, sources.split(), tuple(float(v) for v in box), layer)
            for kind, sources, *box, layer in [(e[0], e[1], e[2], e[3], e[4], e[5], e[6]) for e in entries]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--spliced", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--released", required=True)
    args = parser.parse_args()
    routed = {line.strip() for line in open(args.routed) if line.strip()}
    baseline = {(kind, box, layer) for kind, _, box, layer in read_report(args.baseline)}
    new = [entry for entry in read_report(args.spliced) if (entry[0], entry[2], entry[3]) not in baseline]
    held = set()
    for kind, sources, box, layer in new:
        print(f"splice drc: new {kind} on {layer} at {box[0]:.3f} {box[1]:.3f} um: {' '.join(sources)}")
        for source in sources:
            if source.startswith("net:") and source[4:] not in routed:
                held.add(source[4:])
    print(f"splice drc: {len(new)} violations not in the base, {len(held)} held nets named by them")
    if not new:
        print("splice drc: pass")
        return
    if not held:
        sys.exit("splice drc: FAIL new violations between routed nets and new cells only")
    released = [line.strip() for line in open(args.released) if line.strip()] if Path(args.released).exists() else []
    with open(args.released, "w") as out:
        out.write("\n".join(sorted(set(released) | held)) + "\n")
    print(f"splice drc: release {' '.join(sorted(held))} and route again")
    sys.exit(3)


if __name__ == "__main__":
    main()
