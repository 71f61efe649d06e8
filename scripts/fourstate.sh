#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/fourstate}
shift || true
mkdir -p "$out"

if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tieke_dcg.json"))["files"]))')
fi

testbench=${FOURSTATE_TB:-tb/fourstate_tb.sv}
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  "${rtl[@]}" tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv "$testbench" \
  2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/fourstate.vvp" | tee "$out/run.log"

grep -q '^FOURSTATE PASS$' "$out/run.log"
