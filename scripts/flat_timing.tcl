# ------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with every lane netlist
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/top_settings.tcl

sta::set_thread_count 4
sta::suppress_msg_id 1212

set start  [clock milliseconds]
set mode   $::env(MODE)
set corner [string toupper $::env(CORNER)]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "MODE must be func or shift and CORNER ss or ff, not '$mode' and '$::env(CORNER)'"
}
set run [string tolower ${mode}_$corner]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_netlist  [setting TOP_NETLIST  build/craterellus/6_final.v]
set top_spef     [setting TOP_SPEF     build/craterellus/6_final.spef]
set lane_netlist [setting LANE_NETLIST build/lane/6_final.v]
set lane_spef    [setting LANE_SPEF    build/lane/6_final.spef]
set report_dir   [setting FLAT_REPORT_DIR build/craterellus/reports/flat_timing]
set mode_sdc     constraints/${design}_$mode.sdc
set lanes        [lmap index {0 1 2 3 4 5 6 7} {string cat u_lane_ $index}]

foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $mode_sdc] {
  if {![file exists $file]} {
    error "no $file"
  }
}
file mkdir $report_dir
set base $report_dir/$run

# ==================================================================
# Netlists and parasitics
# ==================================================================

foreach tag $flavour_tags {
  foreach file [liberty_files $tag $corner] {
    read_liberty $file
  }
}
foreach file $macro_liberty {
  read_liberty $file
}

read_verilog $top_netlist
read_verilog $lane_netlist
link_design $design

# The top goes first. A net that crosses into a lane is then joined
# to the lane's part at the pin, whereas a top SPEF read last would
# replace the lane's part of every such net.
read_spef $top_spef
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# ==================================================================
# Constraints
# ==================================================================

# The port budgets take their reference pins from the built tree,
# which here includes every lane's registers
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# For a fault run, the wire from the top's driver to the loads behind
# one lane clock pin is given a fixed delay (LATE_CLOCK_PIN and
# LATE_CLOCK_PS). Loads of the same net in the top keep their own.
if {[setting LATE_CLOCK_PIN ""] ne ""} {
  set late_pin [get_pins $::env(LATE_CLOCK_PIN)]
  set late_ps  [setting LATE_CLOCK_PS 150]
  set inside   [get_full_name [$late_pin instance]]/*
  set driver   {}
  set loads    {}
  set pins [$late_pin connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} continue
    if {[$pin is_driver]} {
      lappend driver $pin
    } elseif {[$pin is_load] && [string match $inside [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  $pins finish
  set_assigned_delay -net -from $driver -to $loads $late_ps
  puts "fault: [get_full_name $driver] to [llength $loads] loads behind [get_full_name $late_pin] takes $late_ps ps"
}

# ==================================================================
# Annotation
# ==================================================================

# Drivers whose net has loads that no SPEF reaches, for the top and
# each lane. Outputs left open (the tree's dummy loads) have nothing
# to annotate and are skipped. A clock net must be annotated in full,
# because its wire sets the skew between the levels.
set annotation_limit_pct 1.0

proc has_loads {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated_text [sta::redirect_string_end]

set missing [dict create top 0]
foreach lane $lanes {
  dict set missing $lane 0
}
set clock_missing {}
foreach line [split $unannotated_text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {![has_loads $pin]} continue
  set part [lindex [split $name /] 0]
  dict incr missing [expr {$part in $lanes ? $part : "top"}]
  if {[sta::is_clock $pin]} {
    lappend clock_missing $name
  }
}

set failures {}
set annotation_rows {}
set worst_annotation 0.0
dict for {part count} $missing {
  if {$part eq "top"} {
    set cells [get_cells * -filter "ref_name != $lane_master"]
  } else {
    set cells [get_cells $part/*]
  }
  set drivers [llength [get_pins -of_objects $cells -filter "direction == output"]]
  set share   [expr {100.0 * $count / max(1, $drivers)}]
  set worst_annotation [expr {max($worst_annotation, $share)}]
  lappend annotation_rows [format "%-9s %8d %8d %7.2f" $part $drivers $count $share]
  if {$share > $annotation_limit_pct} {
    lappend failures [format "%s has %.1f%% of its drivers without parasitics, limit %.1f%%" $part $share $annotation_limit_pct]
  }
}
if {[llength $clock_missing]} {
  lappend failures "[llength $clock_missing] clock drivers without full parasitics [lrange $clock_missing 0 3]"
}

# ==================================================================
# Slack
# ==================================================================

# Worst slack in ps, or "none" where no path is timed
proc slack_ps {side} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    return none
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}

set setup_wns [slack_ps max]
set setup_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_wns  [slack_ps min]
set hold_tns  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Clock paths are expanded, so that a path between levels shows both trees
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $base.$check.rpt
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 > $base.${check}_endpoints.rpt
}

check_setup -verbose -unconstrained_endpoints > $base.unconstrained.rpt
set channel [open $base.unconstrained.rpt]
set unconstrained 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+\S+$} $line]} {
    incr unconstrained
  }
}
close $channel

# ==================================================================
# Result
# ==================================================================

# An endpoint left unconstrained fails too, because a lane clock pin
# that lost its clock would otherwise pass with no path timed
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints"
}
foreach {check worst} [list setup $setup_wns hold $hold_wns] {
  if {$worst eq "none"} {
    lappend failures "no $check path timed"
  } elseif {$worst < 0} {
    lappend failures "$check slack $worst ps"
  }
}

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $channel] -> peak_kb
close $channel

puts ""
puts "Endpoints, setup"
puts [exec cat $base.setup_endpoints.rpt]
puts "Endpoints, hold"
puts [exec cat $base.hold_endpoints.rpt]
puts [format "%-9s %8s %8s %7s" part drivers missing pct]
puts [join $annotation_rows \n]

set line [format "%-5s %-6s %9s %10s %9s %10s %13d %15.2f %7.0f %7.0f  %s" \
  $mode [string tolower $corner] $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained \
  $worst_annotation $seconds [expr {$peak_kb / 1024.0}] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
set channel [open $base.result w]
puts $channel $line
close $channel
puts $line
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
