#!/bin/bash
# Usage: thermometer_line_proof.sh LINE FOLDER
# Exit 0 when dcg_thermometer's lines are proved unchanged with bit 0 of count_low held
# at 0 in the comparison with LINE, exit 1 when they differ or the proof does not finish.
set -euo pipefail
line=$1
out=$2
mkdir -p "$out"

# HELD COPY
sed -e 's/^module dcg_thermometer\b/module dcg_thermometer_held/' \
    -e "s/(count_low > LOW_WIDTH'(line))/(((line == $line) ? {count_low[LOW_WIDTH-1:1], 1'b0} : count_low) > LOW_WIDTH'(line))/" \
    rtl/tile/dcg_thermometer.sv > "$out/dcg_thermometer_held.sv"
if ! grep -q "line == $line" "$out/dcg_thermometer_held.sv"; then
  echo "PROOF FAIL: the comparison line of rtl/tile/dcg_thermometer.sv was not found"
  exit 1
fi

# PROOF
# The miter's assertion fails for any count that lights a different line.
if timeout 300 yosys -q -l "$out/proof_$line.log" -p "
    read_slang rtl/common/dcg_pkg.sv rtl/tile/dcg_thermometer.sv $out/dcg_thermometer_held.sv \
      --top dcg_thermometer --top dcg_thermometer_held
    proc
    miter -equiv -flatten -make_assert dcg_thermometer dcg_thermometer_held miter
    hierarchy -top miter
    sat -verify -prove-asserts -show-inputs miter" > /dev/null 2>&1; then
  if grep -q "SUCCESS" "$out/proof_$line.log"; then
    echo "PROOF PASS: line $line unchanged with count_low[0] held at 0 ($out/proof_$line.log)"
    exit 0
  fi
fi
echo "PROOF FAIL: line $line differs or the proof did not finish ($out/proof_$line.log)"
exit 1
