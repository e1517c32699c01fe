# ------------------------------------------------------------------
# clock_report.tcl
# Insertion and skew per lane at SS
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/top_settings.tcl
source flow/clock_latency.tcl

set insertion_limit 600.0
set skew_limit      100.0

# One corner a session, so that no arrival mixes SS and FF
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach tag $flavour_tags {
  foreach file [liberty_files $tag SS] {
    read_liberty $file
  }
}
foreach file [block_liberty ss] {
  read_liberty $file
}
read_db $::env(CLOCK_DB)

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ==================================================================
# Lane latency
# ==================================================================

set lane_latency {}
set table [open $::env(LANE_LATENCY_FILE)]
foreach line [split [read $table] \n] {
  if {[regexp {^(clk_dp|clk_acc)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> branch count low mean high]} {
    dict set lane_latency $branch [list $low $mean $high]
    dict set lane_sinks $branch $count
  }
}
close $table
foreach branch {clk_dp clk_acc} {
  if {![dict exists $lane_latency $branch]} {
    error "$::env(LANE_LATENCY_FILE) has no $branch latency"
  }
}

# ==================================================================
# Lanes and their macros
# ==================================================================

# Figures count from the pin, so the SDC's driving cell stays out
set origin [clock_arrival_ps [sta::get_port_pin [get_ports clk_smp]]]
set hclk_origin [clock_arrival_ps [sta::get_port_pin [get_ports hclk]]]

proc from_pin {times {origin ""}} {
  if {$origin eq ""} {
    set origin $::origin
  }
  return [lmap time $times {expr {$time - $origin}}]
}

set failures {}
set rows     {}

proc check_insertion {name high} {
  if {$high > $::insertion_limit} {
    lappend ::failures [format "%s reaches %.1f ps, over %.0f ps" $name $high $::insertion_limit]
  }
}

for {set lane 0} {$lane < 8} {incr lane} {
  set all {}
  foreach branch {clk_dp clk_acc} {
    set pin [from_pin [clock_arrival_ps [get_pins u_lane_$lane/$branch]]]
    set times [lmap offset [dict get $lane_latency $branch] {expr {$pin + $offset}}]
    lappend rows [list $lane $branch {*}$times]
    lappend all {*}$times
    check_insertion "u_lane_$lane $branch" [lindex $times 2]
  }

  set macros {}
  foreach memory {am0 am1 cm0 cm1} {
    foreach clock {rclk wclk} {
      lappend macros {*}[get_pins u_mem_${memory}_$lane.*.u_macro/$clock]
    }
  }
  if {[llength $macros] != 8} {
    error "lane $lane has [llength $macros] macro clock pins, not 8"
  }
  set times [spread [from_pin [arrivals_ps $macros]]]
  lappend rows [list $lane macros {*}$times]
  lappend all {*}$times
  check_insertion "lane $lane macros" [lindex $times 2]

  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  lappend rows [list $lane skew $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "lane %d skew %.1f ps, over %.0f ps" $lane $skew $skew_limit]
  }
}

# ==================================================================
# Top registers
# ==================================================================

set sample_pins {}
set bus_pins    {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  if {[get_name [lindex $clocks 0]] eq "clk_smp"} {
    lappend sample_pins $pin
  } else {
    lappend bus_pins $pin
  }
}
set sample [spread [from_pin [arrivals_ps $sample_pins]]]
set bus    [spread [from_pin [arrivals_ps $bus_pins] $hclk_origin]]
check_insertion "top registers" [lindex $sample 2]

# ==================================================================
# Table
# ==================================================================

set channel [open $::env(CLOCK_REPORT) w]
puts $channel "Clock arrival at SS in ps from the clk_smp pin, midway between early and late"
puts $channel "Database $::env(CLOCK_DB), lane latency [string trimleft [lindex [split [exec head -n 1 $::env(LANE_LATENCY_FILE)] ,] 1]]"
puts $channel ""
puts $channel [format "%-5s %-14s %6s %9s %9s %9s" lane sinks count min_ps mean_ps max_ps]
foreach row $rows {
  lassign $row lane kind low mean high
  if {$kind eq "skew"} {
    puts $channel [format "%-5d %-14s %6s %9s %9s %9.1f   skew" $lane across "" "" "" $low]
    continue
  }
  set count [expr {$kind eq "macros" ? 8 : [dict get $lane_sinks $kind]}]
  puts $channel [format "%-5d %-14s %6d %9.1f %9.1f %9.1f" $lane $kind $count $low $mean $high]
}
puts $channel [format "%-5s %-14s %6d %9.1f %9.1f %9.1f" top clk_smp [llength $sample_pins] {*}$sample]
puts $channel [format "%-5s %-14s %6d %9.1f %9.1f %9.1f" top hclk [llength $bus_pins] {*}$bus]
puts $channel ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
} else {
  puts $channel [format "PASS insertion within %.0f ps, skew per lane within %.0f ps" $insertion_limit $skew_limit]
}
close $channel
puts [exec cat $::env(CLOCK_REPORT)]

if {[llength $failures]} {
  exit 1
}
