#!/usr/bin/env bash
# ------------------------------------------------------------------
# flat_timing.sh
# Flat timing in both modes at both corners
# ------------------------------------------------------------------

set -u

report_dir=${FLAT_REPORT_DIR:-build/craterellus/reports/flat_timing}
summary=$report_dir/summary.txt
mkdir -p "$report_dir"
export FLAT_REPORT_DIR=$report_dir

# A run that writes no result line has failed, so stale lines go first
rm -f "$report_dir"/*.result

failed=0
for mode in func shift; do
  for corner in ss ff; do
    log=$report_dir/${mode}_$corner.log
    echo "flat timing $mode $corner"
    if ! MODE=$mode CORNER=$corner ${STA:-sta} -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1; then
      failed=1
      grep '^FAIL\|^Error' "$log" || tail -n 5 "$log"
    fi
    if [ ! -s "$report_dir/${mode}_$corner.result" ]; then
      failed=1
      printf '%-5s %-6s %s\n' "$mode" "$corner" "no result, see $log" > "$report_dir/${mode}_$corner.result"
    fi
  done
done

{
  echo "# flat_timing.sh, flat timing of craterellus with every lane, times in ps"
  printf '%-5s %-6s %9s %10s %9s %10s %13s %15s %7s %7s  %s\n' mode corner setup_wns setup_tns \
    hold_wns hold_tns unconstrained unannotated_pct seconds peak_mb result
  cat "$report_dir"/func_ss.result "$report_dir"/func_ff.result \
      "$report_dir"/shift_ss.result "$report_dir"/shift_ff.result
} > "$summary"
cat "$summary"

exit $failed
