# ------------------------------------------------------------------
# lane_latency.tcl
# Lane internal clock latency at one corner and mode
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/lane_settings.tcl
source flow/clock_latency.tcl

set corner [string tolower $::env(CORNER)]
set mode   $::env(MODE)
if {$corner ni {ss tt ff} || $mode ni {func shift}} {
  error "no lane latency for corner '$corner' in mode '$mode'"
}

# One corner a session, as for the lane's views
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach tag $flavour_tags {
  foreach file [liberty_files $tag [string toupper $corner]] {
    read_liberty $file
  }
}
read_db $::env(LANE_CLOCK_DB)

if {$::env(LANE_CLOCK_SPEF) ne ""} {
  read_spef $::env(LANE_CLOCK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/lane_$mode.sdc
set_propagated_clock [all_clocks]

# ==================================================================
# Latency behind each clock port
# ==================================================================

# Counted from the arrival at the port itself, so that the driving
# cell of the lane's SDC stays out and the top adds its own arrival
set channel [open $::env(LANE_LATENCY_FILE) w]
puts $channel "# Lane clock latency, [string toupper $corner] $mode, from $::env(LANE_CLOCK_DB) [expr {$::env(LANE_CLOCK_SPEF) eq "" ? "with placement parasitics" : "and $::env(LANE_CLOCK_SPEF)"}]"
puts $channel [format "%-8s %6s %9s %9s %9s" branch sinks min_ps mean_ps max_ps]
foreach branch {clk_dp clk_acc} {
  set port  [clock_arrival_ps [sta::get_port_pin [get_ports $branch]]]
  set sinks [all_registers -clock $branch -clock_pins]
  if {[llength $sinks] == 0} {
    error "no register of the lane is clocked by $branch"
  }
  set times [lmap time [arrivals_ps $sinks] {expr {$time - $port}}]
  lassign [spread $times] low mean high
  puts $channel [format "%-8s %6d %9.1f %9.1f %9.1f" $branch [llength $times] $low $mean $high]
}
close $channel
puts [exec cat $::env(LANE_LATENCY_FILE)]
