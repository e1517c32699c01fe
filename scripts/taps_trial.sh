#!/usr/bin/env bash
# ------------------------------------------------------------------
# taps_trial.sh
# Lane cell counts for each Farrow window size
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
trial=build/taps_trial
mkdir -p $trial

rtl="rtl/lane/lane_farrow_pkg.sv $(ls rtl/lane/*.sv | grep -v lane_farrow_pkg.sv | tr '\n' ' ')"

# Each run uses the lane's own synthesis script and settings, with the
# window passed to the elaborator and the outputs kept apart
for taps in "$@"; do
  dir=$trial/taps_$taps
  mkdir -p $dir/reports
  sed -e "s|set build_dir .*|set build_dir $dir|" flow/lane_settings.tcl > $dir/lane_settings.tcl
  sed -e "s|source flow/\$::env(LEVEL)_settings.tcl|source $dir/lane_settings.tcl|" \
      -e "s|read_slang {\*}\$rtl_files --top \$design|read_slang {*}\$rtl_files --top \$design -G TAPS=$taps|" \
      flow/synth.tcl > $dir/synth.tcl
  ( LEVEL=lane RTL_FILES="$rtl" yosys -q -l $dir/synth.log -c $dir/synth.tcl > /dev/null ) &
done
wait

printf '%-6s %-8s %-10s %-8s\n' taps cells area_um2 flops
for taps in "$@"; do
  stat=$trial/taps_$taps/reports/1_synth_stat.txt
  cells=$(awk '/ cells$/ {print $1; exit}' $stat)
  area=$(awk -F: '/Chip area/ {gsub(/ /,"",$2); print $2; exit}' $stat)
  flops=$(grep -E 'DFF|SDF' $stat | awk '{n += $1} END {print n}')
  printf '%-6s %-8s %-10.1f %-8s\n' $taps $cells $area $flops
done
