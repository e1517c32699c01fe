#!/usr/bin/env bash
# ------------------------------------------------------------------
# equiv_change.sh
# Sequential equivalence of one RTL module across a change
# ------------------------------------------------------------------
# Usage: scripts/equiv_change.sh FILE COMMIT [PATCH]
# FILE as at COMMIT is the reference, FILE in the work tree the revised
# module. A PATCH is applied to the revised copy, to plant a fault.
set -euo pipefail
cd "$(dirname "$0")/.."

file=$1
commit=$2
patch=${3:-}
module=$(basename "$file" .sv)
out=build/equiv/$module
rm -rf $out
mkdir -p $out

git show "$commit:$file" | sed -E "s/^module $module( |#|\()/module gold\1/" > $out/gold.sv
sed -E "s/^module $module( |#|\()/module gate\1/" "$file" > $out/gate.sv
if [ -n "$patch" ]; then
  patch -s $out/gate.sv < "$patch"
fi

# Each side is read alone, since read_slang elaborates one top per call
for side in gold gate; do
  yosys -q -p "read_slang $out/$side.sv; proc; write_rtlil $out/$side.il" > $out/$side.log 2>&1 \
    || { cat $out/$side.log; exit 1; }
done

# Registers are paired by name. The copies that the revision adds have
# no partner, so the proof runs over five cycles and by induction.
cat > $out/equiv.ys <<EOF
read_rtlil $out/gold.il
read_rtlil $out/gate.il
opt_clean
memory -nomap
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
EOF

if yosys -q -l $out/equiv.log $out/equiv.ys > /dev/null 2>&1; then
  grep -E 'Of those cells' $out/equiv.log | tail -n 1
  echo "EQUIV PASS $module against $commit"
else
  grep -E 'Of those cells|unproven' $out/equiv.log | tail -n 2
  echo "EQUIV FAIL $module against $commit"
  exit 1
fi
