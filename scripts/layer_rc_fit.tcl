# ------------------------------------------------------------------
# layer_rc_fit.tcl
# Routed-estimate layer values fitted to an extraction
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl

set global_db [file normalize $::env(FIT_GLOBAL_DB)]
set segments  [expr {[info exists ::env(FIT_SEGMENTS)] ? [file normalize $::env(FIT_SEGMENTS)] : ""}]
set routed_db [file normalize $::env(FIT_ROUTED_DB)]
set spef      [file normalize $::env(FIT_SPEF)]
set out       $::env(FIT_OUT)
set source    $::env(FIT_SOURCE)
set work      [file rootname $out].work

foreach file [list $global_db $routed_db $spef {*}$segments] {
  if {![file exists $file]} {
    error "no $file"
  }
}
file mkdir $work

# ==================================================================
# Estimate
# ==================================================================

set build_dir [file dirname $global_db]
open_tree_checkpoint [file rootname [file tail $global_db]]
if {$segments ne ""} {
  read_global_route_segments $segments
}
estimate_parasitics -global_routing -spef_file $work/estimate.spef
if {![grt::have_routes]} {
  error "$global_db has no global routes"
}
set estimate_spef $work/estimate_ss.spef

set scene [sta::find_scene ss]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set layers {M2 M3 M4 M5 M6 M7}

# Values per um and per cut of the estimate as it stands
set values [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1} {
    dict set values [$layer getName] [list [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
                                           [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  } elseif {[$layer getType] eq "CUT"} {
    dict set values [$layer getName] [list [est::layer_resistance $layer $scene] 0.0]
  }
}

# Global route of every signal net, by layer
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend nets $net
}
grt::create_wl_report_file $work/global.txt 1
foreach net $nets {
  grt::report_net_wire_length $net 1 0 1 $work/global.txt
}

set channel [open $work/global.txt]
gets $channel header
set columns [lmap field [lrange [regexp -inline -all {\S+} $header] 5 end] {regsub {_wl$} $field ""}]
set global [dict create]
while {[gets $channel line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[lindex $fields 0] ne "grt:"} continue
  set lengths [dict create]
  foreach column $columns value [lrange $fields 5 end] {
    dict set lengths $column $value
  }
  dict set global [string map {\\ ""} [lindex $fields 1]] [list [lindex $fields 4] $lengths]
}
close $channel
if {![dict size $global]} {
  error "no global route lengths in $work/global.txt"
}

# ==================================================================
# Routed vias
# ==================================================================

set routed [odb::dbDatabase_create]
odb::read_db $routed $routed_db
set routed_block [[$routed getChip] getBlock]
set routed_vias [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$routed_block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set count 0
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_VIA || $step == $odb::dbWireDecoder_TECH_VIA} {
      incr count
    }
  }
  dict set routed_vias [$net getName] $count
}
if {![dict size $routed_vias]} {
  error "$routed_db has no routed signal wires"
}

# ==================================================================
# SPEF totals
# ==================================================================

# Total capacitance (fF) and the sum of the resistors (ohm) per net
proc spef_totals {file} {
  array unset ::name_map
  set c_scale 1.0
  set r_scale 1.0
  set result  [dict create]
  set section none
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [regexp -inline -all {\S+} $line]
      switch -- [lindex $fields 0] {
        *C_UNIT {
          set c_scale [expr {[lindex $fields 1] * [dict get {PF 1000.0 FF 1.0} [lindex $fields 2]]}]
          continue
        }
        *R_UNIT {
          set r_scale [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $fields 2]]}]
          continue
        }
        *NAME_MAP {
          set section map
          continue
        }
        *PORTS {
          set section ports
          continue
        }
        *D_NET {
          set token [lindex $fields 1]
          if {[info exists ::name_map($token)]} {
            set token $::name_map($token)
          }
          set name [string map {\\ ""} $token]
          set total [expr {[lindex $fields 2] * $c_scale}]
          set resistance 0.0
          set section net
          continue
        }
        *RES {
          set section res
          continue
        }
        *CONN -
        *CAP {
          set section other
          continue
        }
        *END {
          dict set result $name [list $total $resistance]
          set section none
          continue
        }
      }
      if {$section eq "map"} {
        set ::name_map([lindex $fields 0]) [lindex $fields 1]
        continue
      }
    }
    if {$section eq "res"} {
      set fields [regexp -inline -all {\S+} $line]
      if {[llength $fields] >= 4} {
        set resistance [expr {$resistance + [lindex $fields 3] * $r_scale}]
      }
    }
  }
  close $channel
  return $result
}

set estimate  [spef_totals $estimate_spef]
set extracted [spef_totals $spef]
if {![dict size $estimate] || ![dict size $extracted]} {
  error "no nets read from $estimate_spef or $spef"
}

# ==================================================================
# Fit
# ==================================================================

# Normal equations solved by Gauss-Jordan elimination with pivoting
proc least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set m($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      set ri [lindex $row $i]
      if {$ri == 0} continue
      for {set j 0} {$j < $size} {incr j} {
        set m($i,$j) [expr {$m($i,$j) + $ri * [lindex $row $j]}]
      }
      set m($i,$size) [expr {$m($i,$size) + $ri * $target}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs($m($k,$i)) > abs($m($pivot,$i))} {
        set pivot $k
      }
    }
    if {abs($m($pivot,$i)) < 1e-12} {
      error "fit has no solution for column $i"
    }
    for {set j 0} {$j <= $size} {incr j} {
      lassign [list $m($i,$j) $m($pivot,$j)] a b
      set m($i,$j) $b
      set m($pivot,$j) $a
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {$m($k,$i) / $m($i,$i)}]
      for {set j $i} {$j <= $size} {incr j} {
        set m($k,$j) [expr {$m($k,$j) - $factor * $m($i,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$m($i,$size) / $m($i,$i)}]
  }
  return $solution
}

# Capacitance: one factor per layer, each net's estimate split by the
# share of its layers. Resistance: one factor for the wire and one for
# the vias.
set via_ohm [expr {([lindex [dict get $values V2] 0] + [lindex [dict get $values V4] 0] + \
                    [lindex [dict get $values V6] 0]) / 3.0}]
set c_rows    {}
set c_targets {}
set r_rows    {}
set r_targets {}
set planned_vias 0
set routed_total 0
dict for {name route} $global {
  if {![dict exists $estimate $name] || ![dict exists $extracted $name] || ![dict exists $routed_vias $name]} continue
  lassign $route vias lengths
  set model  0.0
  set wire_r 0.0
  foreach layer $layers {
    lassign [dict get $values $layer] resistance capacitance
    set model  [expr {$model + $capacitance * [dict get $lengths $layer]}]
    set wire_r [expr {$wire_r + $resistance * [dict get $lengths $layer]}]
  }
  if {$model <= 0} continue
  set estimated_c [lindex [dict get $estimate $name] 0]
  set row {}
  foreach layer $layers {
    lappend row [expr {$estimated_c * [lindex [dict get $values $layer] 1] * [dict get $lengths $layer] / $model}]
  }
  lappend c_rows $row
  lappend c_targets [lindex [dict get $extracted $name] 0]
  lappend r_rows [list $wire_r [expr {$vias * $via_ohm}]]
  lappend r_targets [lindex [dict get $extracted $name] 1]
  incr planned_vias $vias
  incr routed_total [dict get $routed_vias $name]
}
if {[llength $c_rows] < 1000} {
  error "only [llength $c_rows] nets to fit"
}
set c_factors [least_squares $c_rows $c_targets]
lassign [least_squares $r_rows $r_targets] r_factor via_factor
set fitted $c_rows

# ==================================================================
# Result
# ==================================================================

set channel [open $out w]
puts $channel "# ------------------------------------------------------------------"
puts $channel "# [file tail $out]"
puts $channel "# Layer values of the top's routed estimate"
puts $channel "# ------------------------------------------------------------------"
puts $channel ""
puts $channel "# Generated by scripts/layer_rc_fit.tcl from $source ([llength $fitted] nets)."
puts $channel [format "# Vias routed %d against %d planned. Do not edit." $routed_total $planned_vias]
foreach layer $layers factor $c_factors {
  lassign [dict get $values $layer] resistance capacitance
  puts $channel [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" \
    $layer [expr {$resistance * $r_factor / 1000.0}] [expr {$capacitance * $factor}]]
}
foreach cut [lsort [dict keys $values]] {
  if {![regexp {^V[1-8]$} $cut]} continue
  puts $channel [format "set_layer_rc -via %-3s -resistance %.5e" $cut \
    [expr {[lindex [dict get $values $cut] 0] * $via_factor / 1000.0}]]
}
close $channel

puts [format "fit: %d nets, wire resistance x%.3f, vias x%.3f" [llength $fitted] $r_factor $via_factor]
foreach layer $layers factor $c_factors {
  puts [format "fit: %s capacitance x%.3f" $layer $factor]
}

# The fitted values on the same route, against the extraction's worst slack
source $out
estimate_parasitics -global_routing
puts [format "fit: estimated WNS at ss %.1f ps with the fitted values" \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
