#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh
# Four-state reset check of the top in Icarus
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p $out

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
iverilog -g2012 -o $out/sim.vvp -s xcheck_tb \
  tests/xcheck/cells.v tests/xcheck/xcheck_tb.sv $rtl rtl/macros/*.sv \
  2> $out/compile.log || { cat $out/compile.log; exit 1; }

timeout 600 vvp -n $out/sim.vvp > $out/sim.log
cat $out/sim.log | grep -E '^XCHECK|passed'

# The run must end with a clean verdict line
tail -n 5 $out/sim.log | grep -qx '1 passed, 0 failed'
