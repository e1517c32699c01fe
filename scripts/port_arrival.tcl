# ------------------------------------------------------------------
# port_arrival.tcl
# Clock arrival at the port registers, one corner
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/clock_latency.tcl

set step   $::env(PORT_STEP)
set corner [string tolower $::env(CORNER)]
if {$corner ni {ss tt ff} || $step ni {lane top}} {
  error "no port arrival step '$step' at corner '$corner'"
}
foreach name {PORT_DB PORT_SPEF PORT_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(PORT_DB) $::env(PORT_SPEF)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

# Paths as stored, with a linked file resolved to its target
proc source_path {file} {
  set path [file normalize $file]
  if {[file type $path] eq "link"} {
    set path [file normalize [file join [file dirname $path] [file readlink $path]]]
  }
  return $path
}

# The lane's latency table is read first, so that a bad one fails fast
if {$step eq "top"} {
  set channel [open $::env(PORT_LANE)]
  set lane [string trim [read $channel]]
  close $channel
  foreach key {corner db spef adc} {
    if {[catch {dict exists $lane $key} found] || !$found} {
      error "$::env(PORT_LANE) has no $key"
    }
  }
  if {[dict get $lane corner] ne $corner} {
    error "$::env(PORT_LANE) is the lane at [dict get $lane corner], not $corner"
  }
  if {[llength [dict get $lane adc]] != 4} {
    error "$::env(PORT_LANE) has no adc latency"
  }
  lassign [dict get $lane adc] count low mean high
}

# Clock pins of the registers that start or end a port group's paths.
# A port or a lane pin among them is an error, because the bank would
# then not be made of top registers alone.
proc port_registers {pins clock} {
  set registers {}
  foreach pin $pins {
    if {[sta::object_type $pin] ne "Pin"} {
      error "port [get_full_name $pin] reaches the bank without a register"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      error "[get_full_name $pin] is a block pin, not a register"
    }
    set clocks [lmap each [get_property $pin clocks] {get_name $each}]
    if {$clocks ne $clock} {
      error "[get_full_name $pin] is clocked by '$clocks', not $clock"
    }
    lappend registers $pin
  }
  if {[llength $registers] == 0} {
    error "no register is clocked by $clock at these ports"
  }
  return $registers
}

# ==================================================================
# Session at one corner
# ==================================================================

source flow/${step}_settings.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach tag $flavour_tags {
  foreach file [liberty_files $tag [string toupper $corner]] {
    read_liberty $file
  }
}
if {$step eq "top"} {
  foreach file [block_liberty $corner] {
    read_liberty $file
  }
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# ==================================================================
# Lane: adc input registers behind clk_dp
# ==================================================================

# Counted from the clk_dp pin itself, so that the top adds its own
# arrival at each lane's pin and the lane SDC's driving cell stays out
if {$step eq "lane"} {
  set cells {}
  foreach pin [get_fanout -from [get_ports {adc[*]}] -endpoints_only -flat] {
    if {[sta::object_type $pin] eq "Pin"} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set launch {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend launch $pin
    }
  }
  set launch [port_registers $launch clk_dp]
  puts "adc registers: [lsort [lmap pin $launch {get_full_name $pin}]]"
  set port   [clock_arrival_ps [sta::get_port_pin [get_ports clk_dp]]]
  set times  [lmap time [arrivals_ps $launch] {expr {$time - $port}}]

  set channel [open $::env(PORT_RESULT) w]
  puts $channel [list corner $corner db $::env(PORT_DB) spef $::env(PORT_SPEF) \
    adc [list [llength $times] {*}[spread $times]]]
  close $channel
  puts [exec cat $::env(PORT_RESULT)]
  exit 0
}

# ==================================================================
# Top: lane pins, lane latency and the ddc_data bank
# ==================================================================

set block  [ord::get_db_block]
set origin [clock_arrival_ps [sta::get_port_pin [get_ports clk_smp]]]

# Every lane instance has the same adc registers, so each adds its pin
# arrival to the one latency table
set launch_rows {}
for {set index 0} {$index < 8} {incr index} {
  set instance [$block findInst u_lane_$index]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $lane_master} {
    error "$::env(PORT_DB) has no lane u_lane_$index"
  }
  set pin_clock [lmap each [get_property [get_pins u_lane_$index/clk_dp] clocks] {get_name $each}]
  if {$pin_clock ne "clk_smp"} {
    error "u_lane_$index/clk_dp is clocked by '$pin_clock', not clk_smp"
  }
  set pin [expr {[clock_arrival_ps [get_pins u_lane_$index/clk_dp]] - $origin}]
  lappend launch_rows [list $index $pin [expr {$pin + $low}] [expr {$pin + $mean}] [expr {$pin + $high}]]
}
set launch_low  [tcl::mathfunc::min {*}[lmap row $launch_rows {lindex $row 2}]]
set launch_mean [expr {[tcl::mathop::+ {*}[lmap row $launch_rows {lindex $row 3}]] / 8.0}]
set launch_high [tcl::mathfunc::max {*}[lmap row $launch_rows {lindex $row 4}]]

set capture [port_registers [get_fanin -to [get_ports {ddc_data[*]}] -startpoints_only -flat] clk_smp]
set capture_times [lmap time [arrivals_ps $capture] {expr {$time - $origin}}]
lassign [spread $capture_times] capture_low capture_mean capture_high
puts "ddc_data registers: [lsort [lmap pin $capture {get_full_name $pin}]]"

# Report
set channel [open $::env(PORT_RESULT) w]
puts $channel "# Port register clock arrival, [string toupper $corner], functional mode"
puts $channel "# Top [source_path $::env(PORT_DB)] with [source_path $::env(PORT_SPEF)]"
puts $channel "# Lane [source_path [dict get $lane db]] with [source_path [dict get $lane spef]]"
puts $channel "# Times in ps from the clk_smp pin, midway between early and late arrival"
puts $channel [format "%-10s %-22s %9s %9s %9s %9s" bank registers count min_ps mean_ps max_ps]
puts $channel [format "%-10s %-22s %9d %9.1f %9.1f %9.1f" adc_data "lane adc inputs" \
  [expr {8 * $count}] $launch_low $launch_mean $launch_high]
puts $channel [format "%-10s %-22s %9d %9.1f %9.1f %9.1f" ddc_data "top output bank" \
  [llength $capture] $capture_low $capture_mean $capture_high]
puts $channel ""
puts $channel [format "%-10s %9s %9s %9s %9s" lane clk_dp_ps min_ps mean_ps max_ps]
foreach row $launch_rows {
  puts $channel [format "u_lane_%-3d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts $channel [format "%-10s %9s %9.1f %9.1f %9.1f   %d registers behind clk_dp" latency "" $low $mean $high $count]
close $channel
puts [exec cat $::env(PORT_RESULT)]
