# ------------------------------------------------------------------
# clock_report.tcl
# Clock insertion, skew and gate enables per corner and mode
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/top_settings.tcl
source flow/clock_latency.tcl

set corners         {ss tt ff}
set modes           {func shift}
set insertion_limit 600.0
set skew_limit      100.0
set gates           {u_gate_acc_0 u_gate_acc_1 u_gate_acc_2 u_gate_acc_3
                     u_gate_acc_4 u_gate_acc_5 u_gate_acc_6 u_gate_acc_7 u_gate_sol}

# Trunk and H-tree nets as the tree's builder names them, and clk_root
# from the clock mux to the root buffer
set trunk_patterns  {clock_trunk_* clock_h0* clock_h1* clock_h2* clock_root* clk_root}

set mode_pins  {func clk_smp shift scan_clk}
set mode_names {func functional shift {scan shift}}

# ==================================================================
# Helpers
# ==================================================================

# Copy of a SPEF with every coupling capacitance of the named nets
# doubled, and their totals raised to match. Returns their ground and
# their coupling capacitance in fF before doubling. Each named net is
# held until its END, because its total comes first.
proc double_net_coupling {source target names} {
  set in  [open $source]
  set out [open $target w]
  fconfigure $in  -buffersize 1048576
  fconfigure $out -buffersize 1048576
  set wanted  {}
  set ids     {}
  set scale   ""
  set section ""
  set inside  0
  set held    {}
  set doubled {}
  set ground   0.0
  set coupling 0.0
  foreach name $names {
    dict set wanted $name 1
  }
  # Split on white space, because names may hold braces or backslashes
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[string index $line 0] eq "*"} {
      switch -- [lindex $words 0] {
        *C_UNIT {
          set scale [dict get {PF 1000.0 FF 1.0} [string toupper [lindex $words 2]]]
          set scale [expr {$scale * [lindex $words 1]}]
        }
        *D_NET {
          set net [lindex $words 1]
          if {[dict exists $ids $net]} {
            set net [dict get $ids $net]
          }
          set inside [dict exists $wanted $net]
          if {$inside} {
            if {$net in $doubled} {
              error "$source has two D_NETs for $net"
            }
            lappend doubled $net
            set net_name  [lindex $words 1]
            set net_total [lindex $words 2]
            set net_added 0.0
            set held {}
            continue
          }
        }
        *END {
          if {$inside} {
            puts $out [format "*D_NET %s %.9g" $net_name [expr {$net_total + $net_added}]]
            foreach held_line $held {
              puts $out $held_line
            }
            set inside 0
          }
        }
        default {
          if {[regexp {^\*(NAME_MAP|CAP|RES|CONN|PORTS)$} [lindex $words 0] -> section]} {
          } elseif {$section eq "NAME_MAP" && [dict exists $wanted [lindex $words 1]]} {
            dict set ids [lindex $words 0] [lindex $words 1]
          }
        }
      }
    } elseif {$inside && $section eq "CAP" && [llength $words] in {3 4}} {
      set value [lindex $words end]
      if {[llength $words] == 3} {
        set ground [expr {$ground + $value}]
      } else {
        set coupling  [expr {$coupling + $value}]
        set net_added [expr {$net_added + $value}]
        set line "[join [lrange $words 0 end-1]] [format %.9g [expr {2 * $value}]]"
      }
    }
    if {$inside} {
      lappend held $line
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$scale eq ""} {
    error "$source gives no capacitance unit"
  }
  foreach name $names {
    if {$name ni $doubled} {
      error "$source has no D_NET for $name"
    }
  }
  return [list [expr {$ground * $scale}] [expr {$coupling * $scale}]]
}

proc from_pin {times origin} {
  return [lmap time $times {expr {$time - $origin}}]
}

# Input pins at the ends of a buffer tree, by odb iterm id
proc tree_sinks {driver} {
  set sinks {}
  set nets  [list [$driver getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        dict set sinks [$iterm getId] 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# ==================================================================
# Report
# ==================================================================

proc read_result {file corner mode} {
  set channel [open $file]
  set result [dict create {*}[read $channel]]
  close $channel
  foreach key {corner mode db spef origin bus_origin allowance lanes registers bus gates} {
    if {![dict exists $result $key]} {
      error "$file has no $key"
    }
  }
  if {[dict get $result corner] ne $corner || [dict get $result mode] ne $mode} {
    error "$file is not of $corner in mode $mode"
  }
  if {[dict size [dict get $result lanes]] != 8 || [dict size [dict get $result gates]] != [llength $::gates]} {
    error "$file lacks a lane or a gate"
  }
  return $result
}

proc read_lane_latency {file corner mode} {
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set title [lindex $lines 0]
  set prefix "# Lane clock latency, [string toupper $corner] $mode, "
  if {![string match "$prefix*" $title]} {
    error "$file is not the lane latency at [string toupper $corner] in mode $mode"
  }
  if {![string match "branch *" [lindex $lines 1]]} {
    error "$file has no column heads"
  }
  set number {(-?[0-9]+(?:\.[0-9]*)?)}
  set table  {}
  foreach line [lrange $lines 2 end] {
    if {![regexp "^(clk_dp|clk_acc)\\s+(\\d+)\\s+$number\\s+$number\\s+$number\$" $line -> branch count low mean high]} {
      error "$file: cannot read '$line'"
    }
    dict set table $branch [list $count $low $mean $high]
  }
  foreach branch {clk_dp clk_acc} {
    if {![dict exists $table $branch]} {
      error "$file has no $branch latency"
    }
  }
  return [dict create source [string range $title [string length $prefix] end] branches $table]
}

# Sinks of each lane with their insertion, and the skew across them
proc lane_rows {result latency} {
  set rows {}
  dict for {lane pins} [dict get $result lanes] {
    set all {}
    foreach branch {clk_dp clk_acc} {
      set pin [dict get $pins $branch]
      lassign [dict get $latency branches $branch] count low mean high
      set times [list [expr {$pin + $low}] [expr {$pin + $mean}] [expr {$pin + $high}]]
      lappend rows [list $lane $branch $count $pin {*}$times]
      lappend all {*}$times
    }
    lassign [dict get $pins macros] count low mean high
    lappend rows [list $lane macros $count "" $low $mean $high]
    lappend all $low $high
    lappend rows [list $lane skew "" "" "" "" "" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
  return $rows
}

proc latest {rows lane} {
  set times {}
  foreach row $rows {
    if {[lindex $row 0] == $lane && [lindex $row 1] ne "skew"} {
      lappend times [lindex $row 6]
    }
  }
  return [tcl::mathfunc::max {*}$times]
}

proc skew {rows lane} {
  foreach row $rows {
    if {[lindex $row 0] == $lane && [lindex $row 1] eq "skew"} {
      return [lindex $row 7]
    }
  }
}

proc number {value} {
  return [expr {$value eq "" ? "" : [format %.1f $value]}]
}

# Table of one session with its lane latency
proc detail {channel title result rows source} {
  puts $channel ""
  puts $channel "$title, from the [dict get $result origin] pin, lane latency $source:"
  puts $channel [format "%-5s %-14s %6s %9s %9s %9s %9s %9s" lane sinks count pin_ps min_ps mean_ps max_ps skew_ps]
  foreach row $rows {
    lassign $row lane kind count pin low mean high skew
    puts $channel [string trimright [format "%-5d %-14s %6s %9s %9s %9s %9s %9s" $lane $kind $count \
      [number $pin] [number $low] [number $mean] [number $high] [number $skew]]]
  }
  lassign [dict get $result registers] count low mean high
  puts $channel [format "%-5s %-14s %6d %9s %9.1f %9.1f %9.1f" top registers $count "" $low $mean $high]
  lassign [dict get $result bus] count low mean high
  puts $channel [format "%-5s %-14s %6d %9s %9.1f %9.1f %9.1f %9s   from the %s pin" top bus_registers \
    $count "" $low $mean $high "" [dict get $result bus_origin]]
}

proc report {} {
  set results {}
  set latencies {}
  foreach corner $::corners {
    foreach mode $::modes {
      dict set results $corner $mode [read_result $::env(CLOCK_RESULT_DIR)/${corner}_$mode.tcl $corner $mode]
      dict set latencies $corner $mode \
        [read_lane_latency $::env(LANE_LATENCY_DIR)/lane_latency_${corner}_$mode.txt $corner $mode]
    }
  }
  set trunk [read_result $::env(CLOCK_RESULT_DIR)/ss_func_trunk.tcl ss func]
  if {[dict get $trunk allowance] eq ""} {
    error "ss_func_trunk.tcl was not read with the trunk allowance"
  }
  set ss [dict get $results ss func]
  set sessions [list $trunk]
  foreach corner $::corners {
    foreach mode $::modes {
      lappend sessions [dict get $results $corner $mode]
    }
  }
  foreach result $sessions {
    if {[dict get $result db] ne [dict get $ss db]} {
      error "results of [dict get $ss db] and [dict get $result db] are mixed"
    }
  }

  set rows {}
  foreach corner $::corners {
    foreach mode $::modes {
      dict set rows $corner $mode [lane_rows [dict get $results $corner $mode] [dict get $latencies $corner $mode]]
    }
  }
  set trunk_rows [lane_rows $trunk [dict get $latencies ss func]]

  # Checks at SS
  set failures {}
  foreach {label mode lane_table result} [list \
      "ss func" func [dict get $rows ss func] [dict get $results ss func] \
      "ss func with trunk allowance" func $trunk_rows $trunk \
      "ss shift" shift [dict get $rows ss shift] [dict get $results ss shift]] {
    foreach row $lane_table {
      lassign $row lane kind count pin low mean high
      if {$mode eq "func" && $kind ne "skew" && $high > $::insertion_limit} {
        lappend failures [format "%s u_lane_%d %s insertion %.1f ps, over %.0f ps" $label $lane $kind $high $::insertion_limit]
      }
      if {$kind eq "skew" && $label ne "ss func with trunk allowance" && [lindex $row 7] > $::skew_limit} {
        lappend failures [format "%s u_lane_%d skew %.1f ps, over %.0f ps" $label $lane [lindex $row 7] $::skew_limit]
      }
    }
    set high [lindex [dict get $result registers] 3]
    if {$mode eq "func" && $high > $::insertion_limit} {
      lappend failures [format "%s top registers insertion %.1f ps, over %.0f ps" $label $high $::insertion_limit]
    }
    if {$label ne "ss func with trunk allowance"} {
      dict for {gate slack} [dict get $result gates] {
        if {$slack < 0} {
          lappend failures [format "%s %s enable setup slack %.1f ps" $label $gate $slack]
        }
      }
    }
  }

  set channel [open $::env(CLOCK_REPORT) w]
  puts $channel "Clock report of $::design"
  puts $channel "Database [dict get $ss db], [expr {[dict get $ss spef] eq "" ? "placement parasitics" : "parasitics [dict get $ss spef]"}]"
  puts $channel ""
  puts $channel "Each corner and mode was timed in an OpenSTA session of its own. Times are in ps, midway between"
  puts $channel "early and late arrival of the rising edge, from the clk_smp pin in functional mode and from the"
  puts $channel "scan_clk pin in scan shift mode. A lane's clk_dp and clk_acc sinks are its pin arrival plus its"
  puts $channel "own latency table at the same corner and mode. Skew spans clk_dp, clk_acc and the lane's macros."
  puts $channel [format "Checked at SS: insertion within %.0f ps in functional mode, also with the trunk allowance," $::insertion_limit]
  puts $channel [format "skew per lane within %.0f ps in both modes, and setup met at every regional gate's enable in" $::skew_limit]
  puts $channel "both modes. The TT and FF figures, shift-mode insertion and the skew with the trunk allowance are"
  puts $channel "reported only."

  # Summary per lane
  foreach mode $::modes {
    puts $channel ""
    puts $channel "Latest sink and skew per lane, [dict get $::mode_names $mode] mode:"
    puts $channel [format "%-5s %9s %9s %9s %9s %9s %9s" lane ss_max ss_skew tt_max tt_skew ff_max ff_skew]
    for {set lane 0} {$lane < 8} {incr lane} {
      set line [format "%-5d" $lane]
      foreach corner $::corners {
        set table [dict get $rows $corner $mode]
        append line [format " %9.1f %9.1f" [latest $table $lane] [skew $table $lane]]
      }
      puts $channel $line
    }
    set line [format "%-5s" top]
    foreach corner $::corners {
      append line [format " %9.1f %9s" [lindex [dict get $results $corner $mode registers] 3] ""]
    }
    puts $channel [string trimright $line]
  }

  # Gate enables
  puts $channel ""
  puts $channel "Setup slack at each regional gate's enable pin (ENA):"
  set line [format "%-14s" gate]
  foreach corner $::corners {
    foreach mode $::modes {
      append line [format " %9s" ${corner}_$mode]
    }
  }
  puts $channel $line
  foreach gate $::gates {
    set line [format "%-14s" $gate]
    foreach corner $::corners {
      foreach mode $::modes {
        append line [format " %9.1f" [dict get $results $corner $mode gates $gate]]
      }
    }
    puts $channel $line
  }

  # Trunk allowance
  set allowance [dict get $trunk allowance]
  set ground    [dict get $allowance ground]
  set coupling  [dict get $allowance coupling]
  puts $channel ""
  puts $channel "Trunk crosstalk allowance at SS, functional mode:"
  puts $channel "Each coupling capacitance of the trunk and H-tree nets listed below is doubled in a copy of the"
  puts $channel [format "SPEF: %.1f fF to ground and %.1f fF of coupling, %.1f fF in all, are read as %.1f fF, which" \
    $ground $coupling [expr {$ground + $coupling}] [expr {$ground + 2 * $coupling}]]
  puts $channel "counts the coupling twice, as for neighbours switching against the clock edge."
  set nets [dict get $allowance nets]
  for {set index 0} {$index < [llength $nets]} {incr index 5} {
    puts $channel "  [join [lrange $nets $index [expr {$index + 4}]] {, }]"
  }
  puts $channel [format "%-5s %9s %9s %9s %9s" lane max_ps doubled_ps added_ps skew_ps]
  set ss_rows [dict get $rows ss func]
  for {set lane 0} {$lane < 8} {incr lane} {
    set before [latest $ss_rows $lane]
    set after  [latest $trunk_rows $lane]
    puts $channel [format "%-5d %9.1f %9.1f %9.1f %9.1f" $lane $before $after [expr {$after - $before}] [skew $trunk_rows $lane]]
  }
  set before [lindex [dict get $ss registers] 3]
  set after  [lindex [dict get $trunk registers] 3]
  puts $channel [format "%-5s %9.1f %9.1f %9.1f" top $before $after [expr {$after - $before}]]

  # Detail per corner and mode
  foreach corner $::corners {
    foreach mode $::modes {
      set title [format "%s, %s mode" [string toupper $corner] [dict get $::mode_names $mode]]
      detail $channel $title [dict get $results $corner $mode] [dict get $rows $corner $mode] \
        [dict get $latencies $corner $mode source]
    }
  }
  detail $channel "SS, functional mode, with the trunk allowance" $trunk $trunk_rows \
    [dict get $latencies ss func source]

  puts $channel ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts $channel "FAIL $failure"
    }
  } else {
    puts $channel [format "PASS at SS: insertion within %.0f ps with and without the trunk allowance, skew per lane within %.0f ps, every gate enable meets setup" \
      $::insertion_limit $::skew_limit]
  }
  close $channel
  puts [exec cat $::env(CLOCK_REPORT)]
  return [llength $failures]
}

# ==================================================================
# Measurement
# ==================================================================

# The report step only reads the sessions' results
if {$::env(CLOCK_STEP) eq "report"} {
  exit [expr {[report] ? 1 : 0}]
} elseif {$::env(CLOCK_STEP) ne "measure"} {
  error "CLOCK_STEP must be measure or report"
}

set corner [string tolower $::env(CORNER)]
set mode   $::env(MODE)
if {$corner ni $corners || $mode ni $modes} {
  error "no clock report for corner '$corner' in mode '$mode'"
}

# One corner a session, so that no arrival mixes SS and FF
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach tag $flavour_tags {
  foreach file [liberty_files $tag [string toupper $corner]] {
    read_liberty $file
  }
}
foreach file [block_liberty $corner] {
  read_liberty $file
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Trunk allowance: the trunk and H-tree nets are read from a copy of
# the SPEF with their coupling capacitance doubled, a Miller factor of
# two for neighbours that switch against the clock edge
set spef      $::env(CLOCK_SPEF)
set allowance {}
if {$::env(TRUNK_SPEF) ne ""} {
  if {$spef eq ""} {
    error "the trunk allowance needs extracted parasitics"
  }
  set trunk {}
  foreach net [$block getNets] {
    foreach pattern $trunk_patterns {
      if {[string match $pattern [$net getName]]} {
        lappend trunk [$net getName]
        break
      }
    }
  }
  if {[llength $trunk] == 0} {
    error "no trunk or H-tree net in $::env(CLOCK_DB)"
  }
  lassign [double_net_coupling $spef $::env(TRUNK_SPEF) [lsort $trunk]] ground coupling
  set allowance [list nets [lsort $trunk] ground $ground coupling $coupling]
  set spef $::env(TRUNK_SPEF)
}

if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/craterellus_$mode.sdc
set_propagated_clock [all_clocks]

# Figures count from the pin, so the SDC's driving cell stays out
set origin_pin [dict get $mode_pins $mode]
set origin [clock_arrival_ps [sta::get_port_pin [get_ports $origin_pin]]]
if {$mode eq "func"} {
  set bus_pin    hclk
  set bus_origin [clock_arrival_ps [sta::get_port_pin [get_ports hclk]]]
} else {
  set bus_pin    $origin_pin
  set bus_origin $origin
}

# Lane pins and macros
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach branch {clk_dp clk_acc} {
    set time [clock_arrival_ps [get_pins u_lane_$lane/$branch]]
    dict set lanes $lane $branch [expr {$time - $origin}]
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
  set times [from_pin [arrivals_ps $macros] $origin]
  dict set lanes $lane macros [list 8 {*}[spread $times]]
}

# Top registers, split by the bus mux's tree in either mode
set bus_sinks [tree_sinks [[$block findInst u_mux_ahb.u_ao] findITerm Y]]
set sample_pins {}
set bus_pins    {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] has [llength $clocks] clocks"
  }
  if {[dict exists $bus_sinks [$iterm getId]]} {
    lappend bus_pins $pin
    set expected $bus_pin
  } else {
    lappend sample_pins $pin
    set expected $origin_pin
  }
  if {$clocks ne $expected} {
    error "[get_full_name $pin] is clocked by $clocks, not $expected"
  }
}
foreach group {sample_pins bus_pins} {
  if {[llength [set $group]] == 0} {
    error "no top register in $group"
  }
}
set registers [list [llength $sample_pins] {*}[spread [from_pin [arrivals_ps $sample_pins] $origin]]]
set bus       [list [llength $bus_pins] {*}[spread [from_pin [arrivals_ps $bus_pins] $bus_origin]]]

# Setup slack of each regional gate's enable
set slacks {}
foreach gate $gates {
  set slack [get_property [get_pins $gate.u_icg/ENA] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$gate.u_icg/ENA has no setup check ($slack)"
  }
  dict set slacks $gate $slack
}

set result [dict create corner $corner mode $mode db $::env(CLOCK_DB) spef $spef \
  origin $origin_pin bus_origin $bus_pin allowance $allowance \
  lanes $lanes registers $registers bus $bus gates $slacks]
set channel [open $::env(CLOCK_RESULT) w]
dict for {key value} $result {
  puts $channel [list $key $value]
}
close $channel
