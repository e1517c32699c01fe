# ------------------------------------------------------------------
# correlation.tcl
# Global-route estimate against extraction, net by net
# ------------------------------------------------------------------

source flow/common.tcl
source flow/tree_checkpoint.tcl

set_thread_count 4

set routed_db    $::env(CORR_DB)
set routed_spef  $::env(CORR_SPEF)
set global_stage [expr {[info exists ::env(CORR_GLOBAL)] ? $::env(CORR_GLOBAL) : "6_1_global_route"}]
set layer_rc     [expr {[info exists ::env(CORR_LAYER_RC)] ? $::env(CORR_LAYER_RC) : ""}]
set report_base  $::env(CORR_REPORT)
set path_count   100
set table_rows   30
set worst_nets   10

foreach file [list $routed_db $routed_spef $build_dir/$global_stage.odb {*}$layer_rc] {
  if {![file exists $file]} {
    error "no $file"
  }
}
file mkdir [file dirname $report_base]

# The routed database is read beside the timing session for its wires
set routed [odb::dbDatabase_create]
odb::read_db $routed $routed_db
set routed_block [[$routed getChip] getBlock]
set wired 0
foreach net [$routed_block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {!$wired} {
  error "$routed_db has no routed signal wires"
}

# ==================================================================
# SPEF reading
# ==================================================================

# Node names of either SPEF in the form inst:pin, net:node or port,
# with the name map resolved and escapes removed
proc spef_node {token} {
  if {[regexp {^(\*\d+)(:.*)?$} $token -> index rest]} {
    set token $::spef_map($index)$rest
  }
  return [string map {\\ ""} $token]
}

# Total, coupling and ground capacitance (fF) and resistors (ohm) of
# the nets named as keys of the dict wanted
proc read_spef_nets {file wanted} {
  array unset ::spef_map
  set c_scale  1.0
  set r_scale  1.0
  set nets     [dict create]
  set keep     0
  set section  header
  set channel  [open $file]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      switch -- $keyword {
        *C_UNIT {
          set c_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}]
          continue
        }
        *R_UNIT {
          set r_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $line 2]]}]
          continue
        }
        *NAME_MAP {
          set section map
          continue
        }
        *PORTS - *POWER_NETS - *GROUND_NETS {
          set section ports
          continue
        }
        *D_NET {
          set section net
          set name [spef_node [lindex $line 1]]
          set keep [dict exists $wanted $name]
          if {$keep} {
            set total [expr {[lindex $line 2] * $c_scale}]
            set coupling 0.0
            set ground   0.0
            set resistors {}
          }
          continue
        }
        *CAP - *RES - *CONN {
          set section [string tolower [string range $keyword 1 end]]
          continue
        }
        *END {
          if {$keep} {
            dict set nets $name [dict create total $total coupling $coupling ground $ground resistors $resistors]
            set keep 0
          }
          continue
        }
      }
      if {$section eq "map"} {
        set ::spef_map([lindex $line 0]) [lindex $line 1]
        continue
      }
    }
    if {!$keep} continue
    set fields [split [string trim $line]]
    if {$section eq "cap"} {
      if {[llength $fields] == 4} {
        set coupling [expr {$coupling + [lindex $fields 3] * $c_scale}]
      } elseif {[llength $fields] == 3} {
        set ground [expr {$ground + [lindex $fields 2] * $c_scale}]
      }
    } elseif {$section eq "res" && [llength $fields] >= 4} {
      lappend resistors [spef_node [lindex $fields 1]] [spef_node [lindex $fields 2]] [expr {[lindex $fields 3] * $r_scale}]
    }
  }
  close $channel
  return $nets
}

# Least resistance between two nodes of a resistor list
proc path_resistance {resistors from to} {
  foreach {a b r} $resistors {
    lappend links($a) $b $r
    lappend links($b) $a $r
  }
  if {![info exists links($from)] || ![info exists links($to)]} {
    return -1
  }
  set best($from) 0.0
  set queue [list $from]
  while {[llength $queue]} {
    set node  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach {next r} $links($node) {
      set value [expr {$best($node) + $r}]
      if {![info exists best($next)] || $value < $best($next) - 1e-9} {
        set best($next) $value
        lappend queue $next
      }
    }
  }
  return [expr {[info exists best($to)] ? $best($to) : -1}]
}

# SPEF node of a pin or port as STA names it
proc pin_node {pin_name} {
  if {[string first / $pin_name] < 0} {
    return $pin_name
  }
  return [regsub {/([^/]+)$} $pin_name {:\1}]
}

# ==================================================================
# Timing session
# ==================================================================

# The netlist of the global route is the routed one without fill, so
# the extracted parasitics annotate it net by net. The estimate is
# made on the global route itself because the tool estimates from no
# guides: read_guides refuses it (GRT-0008), and on a routed database
# the stored guides miss about a thousand pins (EST-0026).
open_tree_checkpoint $global_stage
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::find_scene ss]

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  error "$global_stage has no global route guides"
}

read_spef -corner ss $routed_spef
set extracted_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set extracted_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]

# ==================================================================
# Worst paths on the extraction
# ==================================================================

# Pins of a path with transition, arrival (ps) and direction
proc path_points {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![regexp {^\S+ \S+ ([v^])} [$point tag] -> edge]} {
      error "no transition in tag [$point tag]"
    }
    lappend points [list [get_full_name $pin] [dict get {^ rise v fall} $edge] \
      [get_property $point arrival] [get_property $pin direction]]
  }
  return $points
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

# Launch clock arrival at the register of a path's first pin, or
# nothing for an input port
proc launch_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter is_clock] {
    return [get_property $clock_pin arrival_max_rise]
  }
  return ""
}

# Stages of a path as driver pin, load pin, cell delay and wire delay
proc path_stages {points launch} {
  set stages {}
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    lassign [lindex $points $index] pin edge arrival direction
    if {$direction ne "output" && !($index == 0 && $direction eq "input")} continue
    lassign [lindex $points $index+1] load - load_arrival
    if {$index > 0} {
      set cell [expr {$arrival - [lindex $points $index-1 2]}]
    } elseif {$launch ne ""} {
      set cell [expr {$arrival - $launch}]
    } else {
      set cell 0.0
    }
    lappend stages [list $pin $load $cell [expr {$load_arrival - $arrival}]]
  }
  return $stages
}

set path_ends [lrange [find_timing_paths -path_delay max -scenes ss -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack] 0 $path_count-1]
if {[llength $path_ends] < $path_count} {
  error "only [llength $path_ends] setup paths at ss"
}

# Any other timing query drops the path objects of a search, so the
# launch arrivals are read once every path has been copied
set paths {}
foreach path_end $path_ends {
  lappend paths [dict create slack [get_property $path_end slack] points [path_points $path_end]]
}
set path_index 0
foreach path $paths {
  set points [dict get $path points]
  dict set path stages [path_stages $points [launch_arrival [lindex $points 0 0]]]
  lset paths $path_index $path
  incr path_index
}

# A net counts with the stage of the worst path through it
set nets [dict create]
foreach path $paths {
  foreach stage [dict get $path stages] {
    lassign $stage driver load
    set net [get_full_name [get_nets -of_objects [pin_object $driver]]]
    if {![dict exists $nets $net]} {
      dict set nets $net [dict create driver $driver load $load]
    }
  }
}

# ==================================================================
# Same paths on the estimate
# ==================================================================

if {$layer_rc ne ""} {
  source $layer_rc
}
set estimate_spef $report_base.estimate.spef
estimate_parasitics -global_routing -spef_file $estimate_spef
set estimate_spef [file rootname $estimate_spef]_ss.spef
set estimated_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set estimated_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
set worst_end [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack] 0]
set estimated_worst [list [get_full_name [get_property $worst_end endpoint]] [get_property $worst_end slack]]

# Every pin of a path is passed with its transition, so that the
# search returns the same path under the estimate
set path_index 0
foreach path $paths {
  set arguments {}
  set points [dict get $path points]
  foreach point [lrange $points 0 end-1] {
    lassign $point pin edge
    lappend arguments -${edge}_through [pin_object $pin]
  }
  lassign [lindex $points end] pin edge
  lappend arguments -${edge}_to [pin_object $pin]
  set found [find_timing_paths -path_delay max -scenes ss {*}$arguments]
  if {[llength $found] != 1} {
    error "[llength $found] estimated paths to $pin"
  }
  set estimated_slack [get_property [lindex $found 0] slack]
  set estimated [path_points [lindex $found 0]]
  if {[lmap point $estimated {lindex $point 0}] ne [lmap point $points {lindex $point 0}]} {
    error "the estimate takes another path to $pin"
  }
  dict set path estimated_slack $estimated_slack
  dict set path estimated_stages [path_stages $estimated [launch_arrival [lindex $estimated 0 0]]]
  lset paths $path_index $path
  incr path_index
}

# Stage delays of each net from its worst path
foreach path $paths {
  foreach stage [dict get $path stages] estimated [dict get $path estimated_stages] {
    lassign $stage driver load cell wire
    lassign $estimated - - estimated_cell estimated_wire
    set net [get_full_name [get_nets -of_objects [pin_object $driver]]]
    if {[dict get $nets $net driver] eq $driver && [dict get $nets $net load] eq $load \
          && ![dict exists $nets $net delay]} {
      dict set nets $net delay [expr {$cell + $wire}]
      dict set nets $net estimated_delay [expr {$estimated_cell + $estimated_wire}]
    }
  }
}

# Layer values of the estimate in ohm/um, fF/um and ohm a via
set layer_values [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1} {
    dict set layer_values [$layer getName] [list [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
      [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  } elseif {[$layer getType] eq "CUT"} {
    dict set layer_values [$layer getName] [list [est::layer_resistance $layer $scene] 0.0]
  }
}

# ==================================================================
# Parasitics
# ==================================================================

set extracted_rc [read_spef_nets $routed_spef $nets]
set estimated_rc [read_spef_nets $estimate_spef $nets]

dict for {net data} $nets {
  foreach {key rc_data} [list extracted $extracted_rc estimated $estimated_rc] {
    if {![dict exists $rc_data $net]} {
      error "net $net has no $key parasitics"
    }
    set rc [dict get $rc_data $net]
    set driver_node [pin_node [dict get $data driver]]
    set load_node   [pin_node [dict get $data load]]
    set resistance  [path_resistance [dict get $rc resistors] $driver_node $load_node]
    if {$resistance < 0} {
      error "no $key resistor path from $driver_node to $load_node"
    }
    dict set nets $net ${key}_r $resistance
    dict set nets $net ${key}_r_sum [tcl::mathop::+ 0.0 {*}[lmap {a b r} [dict get $rc resistors] {set r}]]
    foreach part {total coupling ground} {
      dict set nets $net ${key}_$part [dict get $rc $part]
    }
  }
}

# ==================================================================
# Wires
# ==================================================================

set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    lappend signal_layers [$layer getName]
  }
}

# Global route lengths per layer as the router reports them, and its
# vias from the guides, which hold a via as a box on two layers
set wire_file $report_base.global_wires.txt
report_wire_length -net [get_nets [dict keys $nets]] -global_route -verbose -file $wire_file
set channel [open $wire_file]
gets $channel header
set header_layers [lmap field [lrange [split [regsub -all {\s+} [string trim $header] " "]] 5 end] {regsub {_wl$} $field ""}]
if {$min_routing_layer ni $header_layers} {
  error "no length of $min_routing_layer in $wire_file"
}
set global_wires [dict create]
while {[gets $channel line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  if {[lindex $fields 0] ne "grt:"} continue
  dict set global_wires [lindex $fields 1] [lrange $fields 5 end]
}
close $channel

proc guide_vias {net} {
  set vias [dict create]
  foreach guide [$net getGuides] {
    set lower [[$guide getLayer] getRoutingLevel]
    set upper [[$guide getViaLayer] getRoutingLevel]
    if {$lower != $upper} {
      dict incr vias V[expr {min($lower, $upper)}]
    }
  }
  return $vias
}

# Detailed route from the wire of the routed database, lengths in dbu
proc routed_wires {net} {
  set lengths [dict create]
  set vias    [dict create]
  set wire    [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
      set layer [[$decoder getLayer] getName]
    } elseif {$step == $odb::dbWireDecoder_JUNCTION} {
      set last $points([$decoder getJunctionValue])
      set layer [[$decoder getLayer] getName]
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
      set points([$decoder getJunctionId]) $point
    } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict incr vias V[[$via getBottomLayer] getRoutingLevel]
      set layer [[$decoder getLayer] getName]
      set points([$decoder getJunctionId]) $last
    }
  }
  return [list $lengths $vias]
}

set unrouted {}
dict for {net data} $nets {
  set db_net [sta::sta_to_db_net [get_nets $net]]
  if {![dict exists $global_wires [$db_net getName]]} {
    error "no global route length of $net"
  }
  set lengths [dict create]
  foreach layer $header_layers value [dict get $global_wires [$db_net getName]] {
    if {$layer in $signal_layers} {
      dict set lengths $layer $value
    } elseif {$value > 0} {
      error "global route of $net on $layer"
    }
  }
  dict set nets $net global_lengths $lengths
  dict set nets $net global_vias [guide_vias $db_net]

  set routed_net [$routed_block findNet [$db_net getName]]
  if {$routed_net eq "NULL"} {
    error "net $net is not in $routed_db"
  }
  set wires [routed_wires $routed_net]
  if {$wires eq ""} {
    lappend unrouted $net
    continue
  }
  lassign $wires dbu_lengths vias
  set lengths [dict create]
  foreach layer $signal_layers {
    dict set lengths $layer [expr {[dict exists $dbu_lengths $layer] ? double([dict get $dbu_lengths $layer]) / $dbu : 0.0}]
  }
  dict for {layer value} $dbu_lengths {
    if {$layer ni $signal_layers && $layer ne "M1"} {
      error "routed wire of $net on $layer"
    }
  }
  dict set nets $net routed_lengths $lengths
  dict set nets $net routed_vias $vias
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets of the paths have no routed wire in $routed_db ([lrange $unrouted 0 2])"
}

# ==================================================================
# Causes per net
# ==================================================================

proc total {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

proc model_r {lengths} {
  return [total [lmap {layer length} $lengths {expr {$length * [lindex [dict get $::layer_values $layer] 0]}}]]
}

proc model_c {lengths} {
  return [total [lmap {layer length} $lengths {expr {$length * [lindex [dict get $::layer_values $layer] 1]}}]]
}

proc via_r {vias} {
  return [total [lmap {cut count} $vias {expr {$count * [lindex [dict get $::layer_values $cut] 0]}}]]
}

proc top_layer {lengths} {
  set top -
  foreach layer $::signal_layers {
    if {[dict exists $lengths $layer] && [dict get $lengths $layer] > 0.0} {
      set top $layer
    }
  }
  return $top
}

proc ratio {a b} {
  return [expr {$b != 0.0 ? double($a) / $b : 0.0}]
}

# Each cause is rated by the relative change it makes to the net's
# resistance and capacitance against the estimate, which is the first
# order change of its RC delay. Detour and layers compare the routed
# wires with the global route at the estimate's layer values, vias
# count at its via values, and the two per-um causes compare the
# extraction with those values on the routed wires.
set causes {detour layers vias cap_per_um res_per_um}
dict for {net data} $nets {
  dict with data {
    set global_length [total [dict values $global_lengths]]
    set routed_length [total [dict values $routed_lengths]]
    set global_r      [model_r $global_lengths]
    set routed_r      [model_r $routed_lengths]
    set global_c      [model_c $global_lengths]
    set routed_c      [model_c $routed_lengths]
    set stretch       [expr {$global_length > 0.0 ? $routed_length / $global_length - 1.0 : 0.0}]
    set base_r        [expr {max($global_r + [via_r $global_vias], 1.0)}]
    set base_c        [expr {max($estimated_total, 0.01)}]
    set rating [dict create \
      detour     [expr {2.0 * $stretch}] \
      layers     [expr {($routed_r - $global_r * (1.0 + $stretch)) / $base_r + ($routed_c - $global_c * (1.0 + $stretch)) / $base_c}] \
      vias       [expr {([via_r $routed_vias] - [via_r $global_vias]) / $base_r}] \
      cap_per_um [expr {($extracted_total - $routed_c) / $base_c}] \
      res_per_um [expr {($extracted_r_sum - $routed_r - [via_r $routed_vias]) / $base_r}]]
  }
  # A net under 10 um changes its stage with the driver's input slew
  # from the stage before, and hardly with its own wire
  set cause input_slew
  if {$routed_length >= 10.0} {
    set best 0.0
    dict for {name value} $rating {
      if {$value > $best} {
        set best  $value
        set cause $name
      }
    }
    if {$best == 0.0} {
      set cause none
    }
  }
  dict set nets $net global_length $global_length
  dict set nets $net routed_length $routed_length
  dict set nets $net delta [expr {[dict get $data delay] - [dict get $data estimated_delay]}]
  dict set nets $net rating $rating
  dict set nets $net cause $cause
}

set order [lsort -real -decreasing -index 1 [lmap net [dict keys $nets] {list $net [dict get $nets $net delta]}]]
set order [lmap item $order {lindex $item 0}]

# ==================================================================
# Report
# ==================================================================

set lines {}
proc line {args} {
  lappend ::lines [join $args ""]
}

line "Correlation of the global-route estimate with the extraction"
line [format "%-16s %s (estimate_parasitics -global_routing%s)" "Estimate" $build_dir/$global_stage.odb \
  [expr {$layer_rc eq "" ? "" : ", layer values of $layer_rc"}]]
line [format "%-16s %s with %s" "Extraction" $routed_db $routed_spef]
line [format "%-16s extracted WNS %.1f ps, TNS %.1f ps; estimated WNS %.1f ps, TNS %.1f ps" "Setup at ss" \
  $extracted_wns $extracted_tns $estimated_wns $estimated_tns]
line [format "%-16s extraction %s (%.1f ps), estimate %s (%.1f ps)" "Worst endpoint" \
  [lindex [dict get [lindex $paths 0] points] end 0] [dict get [lindex $paths 0] slack] {*}$estimated_worst]
line [format "%-16s %d worst endpoints at ss on the extraction, %d nets" "Paths" [llength $paths] [dict size $nets]]
line ""
line "Nets by stage delay difference (driver and wire to the load of the worst path through the net)"
line [format "%-26s %6s %6s %-5s %-5s %4s %4s %6s %6s %6s %6s %6s %6s %6s %6s  %s" \
  Net "L GR" "L DR" "Top" "" "V GR" "V DR" "R est" "R ext" "C est" "C ext" "Cc" "D est" "D ext" "Delta" Cause]
line [format "%-26s %6s %6s %-11s %9s %6s %6s %6s %6s %6s %6s %6s %6s" \
  "" um um "GR DR" "" ohm ohm fF fF fF ps ps ps]

proc net_row {net} {
  set data [dict get $::nets $net]
  dict with data {
    return [format "%-26s %6.1f %6.1f %-5s %-5s %4.0f %4.0f %6.0f %6.0f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f  %s" \
      $net $global_length $routed_length [top_layer $global_lengths] [top_layer $routed_lengths] \
      [total [dict values $global_vias]] [total [dict values $routed_vias]] $estimated_r $extracted_r \
      $estimated_total $extracted_total $extracted_coupling $estimated_delay $delay $delta $cause]
  }
}
foreach net [lrange $order 0 $table_rows-1] {
  line [net_row $net]
}
line [format "(%d more nets in the report file)" [expr {max(0, [dict size $nets] - $table_rows)}]]
line ""

# Sums and ratios
proc values {key} {
  return [lmap net [dict keys $::nets] {dict get $::nets $net $key}]
}

proc pearson {xs ys} {
  set count [llength $xs]
  set mean_x [expr {[total $xs] / $count}]
  set mean_y [expr {[total $ys] / $count}]
  set sxy 0.0
  set sxx 0.0
  set syy 0.0
  foreach x $xs y $ys {
    set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
    set syy [expr {$syy + ($y - $mean_y) ** 2}]
  }
  return [expr {$sxx > 0 && $syy > 0 ? $sxy / sqrt($sxx * $syy) : 0.0}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

line "Sums over the nets"
line [format "  %-30s %10s %10s %8s" "" "estimate" "routed" "ratio"]
foreach {label estimated_key extracted_key unit} {
  "wire length (um)"                global_length   routed_length     ""
  "R driver to load (ohm)"          estimated_r     extracted_r       ""
  "C total (fF)"                    estimated_total extracted_total   ""
  "stage delay (ps)"                estimated_delay delay             ""
} {
  set estimated [total [values $estimated_key]]
  set extracted [total [values $extracted_key]]
  line [format "  %-30s %10.1f %10.1f %8.3f" $label $estimated $extracted [ratio $extracted $estimated]]
}
set global_vias [total [lmap net [dict keys $nets] {total [dict values [dict get $nets $net global_vias]]}]]
set routed_vias [total [lmap net [dict keys $nets] {total [dict values [dict get $nets $net routed_vias]]}]]
set global_via_r [total [lmap net [dict keys $nets] {via_r [dict get $nets $net global_vias]}]]
set routed_via_r [total [lmap net [dict keys $nets] {via_r [dict get $nets $net routed_vias]}]]
line [format "  %-30s %10.0f %10.0f %8.3f" "vias" $global_vias $routed_vias [ratio $routed_vias $global_vias]]
line [format "  %-30s %10.0f %10.0f %8.3f" "via resistance, all vias (ohm)" $global_via_r $routed_via_r [ratio $routed_via_r $global_via_r]]
line [format "  %-30s %10s %10.1f %8.3f" "C coupling (fF)" - [total [values extracted_coupling]] \
  [ratio [total [values extracted_coupling]] [total [values extracted_total]]]]
foreach layer $signal_layers {
  set global [total [lmap net [dict keys $nets] {dict get $nets $net global_lengths $layer}]]
  set routed [total [lmap net [dict keys $nets] {dict get $nets $net routed_lengths $layer}]]
  if {$global == 0.0 && $routed == 0.0} continue
  line [format "  %-30s %10.1f %10.1f %8.3f" "wire on $layer (um)" $global $routed [ratio $routed $global]]
}
line ""

line "Correlation, extraction against estimate per net"
line [format "  %-16s %12s %12s %12s" "" "sum ratio" "median ratio" "Pearson r"]
foreach {label estimated_key extracted_key} {R estimated_r extracted_r C estimated_total extracted_total "stage delay" estimated_delay delay} {
  set estimated [values $estimated_key]
  set extracted [values $extracted_key]
  set ratios [lmap x $extracted y $estimated {ratio $x $y}]
  line [format "  %-16s %12.3f %12.3f %12.3f" $label [ratio [total $extracted] [total $estimated]] [median $ratios] [pearson $estimated $extracted]]
}
line ""

# Each net's delay difference is shared among its causes in proportion
# to their positive ratings
line "Delay difference by cause (nets by main cause, and the sum shared in proportion to each net's ratings)"
line [format "  %-12s %6s %12s %12s" Cause Nets "Main (ps)" "Shared (ps)"]
foreach cause [list {*}$causes input_slew none] {
  dict set counts $cause 0
  dict set main   $cause 0.0
  dict set shared $cause 0.0
}
dict for {net data} $nets {
  set cause [dict get $data cause]
  set delta [dict get $data delta]
  dict incr counts $cause
  dict set main $cause [expr {[dict get $main $cause] + $delta}]
  set positive [total [lmap {name value} [dict get $data rating] {expr {max($value, 0.0)}}]]
  if {$cause in {input_slew none} || $positive == 0.0} {
    dict set shared $cause [expr {[dict get $shared $cause] + $delta}]
    continue
  }
  dict for {name value} [dict get $data rating] {
    dict set shared $name [expr {[dict get $shared $name] + $delta * max($value, 0.0) / $positive}]
  }
}
foreach cause [list {*}$causes input_slew none] {
  line [format "  %-12s %6d %12.1f %12.1f" $cause [dict get $counts $cause] [dict get $main $cause] [dict get $shared $cause]]
}
line [format "  %-12s %6d %12.1f" total [dict size $nets] [total [values delta]]]
line ""

# Path level
set top_nets [lrange $order 0 $worst_nets-1]
set gap_sum 0.0
set data_sum 0.0
set explained_sum 0.0
set index 0
foreach path $paths {
  set gap  [expr {[dict get $path estimated_slack] - [dict get $path slack]}]
  set data 0.0
  set explained 0.0
  foreach stage [dict get $path stages] estimated [dict get $path estimated_stages] {
    set delta [expr {[lindex $stage 2] + [lindex $stage 3] - [lindex $estimated 2] - [lindex $estimated 3]}]
    set data [expr {$data + $delta}]
    foreach net $top_nets {
      if {[dict get $nets $net driver] eq [lindex $stage 0]} {
        set explained [expr {$explained + $delta}]
      }
    }
  }
  if {$index == 0} {
    line [format "Worst path: %.1f ps extracted, %.1f ps estimated, gap %.1f ps, of which %.1f ps in its data stages (%.1f ps in the %d worst nets) and %.1f ps in clock and setup" \
      [dict get $path slack] [dict get $path estimated_slack] $gap $data $explained $worst_nets [expr {$gap - $data}]]
  }
  set gap_sum       [expr {$gap_sum + $gap}]
  set data_sum      [expr {$data_sum + $data}]
  set explained_sum [expr {$explained_sum + $explained}]
  incr index
}
line [format "All %d paths: mean gap %.1f ps, %.0f%% in data stages, %.0f%% in the %d worst nets" [llength $paths] \
  [expr {$gap_sum / [llength $paths]}] [expr {100.0 * [ratio $data_sum $gap_sum]}] \
  [expr {100.0 * [ratio $explained_sum $gap_sum]}] $worst_nets]
line ""

# ==================================================================
# Calibration
# ==================================================================

# Least squares solution of the normal equations
proc least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $row $i] * $target}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs($matrix($k,$i)) > abs($matrix($pivot,$i))} {
        set pivot $k
      }
    }
    if {abs($matrix($pivot,$i)) < 1e-12} {
      return ""
    }
    for {set j 0} {$j <= $size} {incr j} {
      lassign [list $matrix($i,$j) $matrix($pivot,$j)] a b
      set matrix($i,$j) $b
      set matrix($pivot,$j) $a
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
      for {set j $i} {$j <= $size} {incr j} {
        set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $solution
}

# Factors on the estimate's layer values that fit its figures of these
# nets to the extraction: capacitance per layer against the total, and
# resistance of all wires and of all vias against driver to load. Each
# net's estimate is shared in proportion to its global route at the
# current values. A layer with less than fit_length of global route in
# the sample takes the factor of those layers together. Resistance per
# layer is not fitted because the layers of one net's path from driver
# to load are unknown, which left the fit without a stable solution.
# The factors fit these nets only. Applied to every net of run K15b
# they read -408.4 ps against -125.4 ps extracted, on a lane's prv
# wire that the estimate already reads slow, so they are for study
# with CORR_LAYER_RC and are not the flow's layer values.
set fit_length 50.0
set fit_layers {}
foreach layer $signal_layers {
  if {[total [lmap net [dict keys $nets] {dict get $nets $net global_lengths $layer}]] >= $fit_length} {
    lappend fit_layers $layer
  }
}
set c_rows {}
set c_targets {}
set r_rows {}
set r_targets {}
dict for {net data} $nets {
  set lengths [dict get $data global_lengths]
  set global_c [model_c $lengths]
  set global_r [expr {[model_r $lengths] + [via_r [dict get $data global_vias]]}]
  if {$global_c <= 0.0 || $global_r <= 0.0} continue
  set c_row {}
  set c_rest 0.0
  foreach layer $signal_layers {
    set c_share [expr {[dict get $data estimated_total] * [dict get $lengths $layer] * [lindex [dict get $layer_values $layer] 1] / $global_c}]
    if {$layer in $fit_layers} {
      lappend c_row $c_share
    } else {
      set c_rest [expr {$c_rest + $c_share}]
    }
  }
  set via_share [expr {[via_r [dict get $data global_vias]] / $global_r}]
  lappend c_rows [list {*}$c_row $c_rest]
  lappend r_rows [list [expr {[dict get $data estimated_r] * (1.0 - $via_share)}] [expr {[dict get $data estimated_r] * $via_share}]]
  lappend c_targets [dict get $data extracted_total]
  lappend r_targets [dict get $data extracted_r]
}
# Columns with no entry, such as the other layers when every layer is
# fitted, are dropped for the solution and given a factor of 1
proc fit {rows targets} {
  set used {}
  for {set column 0} {$column < [llength [lindex $rows 0]]} {incr column} {
    if {[total [lmap row $rows {expr {abs([lindex $row $column])}}]] > 0.0} {
      lappend used $column
    }
  }
  set solution [least_squares [lmap row $rows {lmap column $used {lindex $row $column}}] $targets]
  if {$solution eq ""} {
    return ""
  }
  set factors [lrepeat [llength [lindex $rows 0]] 1.0]
  foreach column $used value $solution {
    lset factors $column $value
  }
  return $factors
}
set c_factors [fit $c_rows $c_targets]
set r_factors [fit $r_rows $r_targets]

line "Layer factors that fit the estimate to the extraction on these nets ([llength $c_rows] nets)"
set fit_ok [expr {[llength $c_factors] && [llength $r_factors]}]
foreach factor [list {*}$c_factors {*}$r_factors] {
  if {$factor < 0.5 || $factor > 4.0} {
    set fit_ok 0
  }
}
if {!$fit_ok} {
  line "  no usable fit (factors $c_factors / $r_factors), no layer values written"
} else {
  set calibration_file $report_base.layer_rc.tcl
  set channel [open $calibration_file w]
  puts $channel "# Layer values fitted to the extraction of $routed_spef"
  line [format "  %-8s %10s %10s %10s %10s" Layer "R factor" "C factor" "R ohm/um" "C fF/um"]
  foreach layer $signal_layers {
    set index [lsearch $fit_layers $layer]
    if {$index < 0} {
      set index [llength $fit_layers]
    }
    lassign [dict get $layer_values $layer] r c
    set r_factor [lindex $r_factors 0]
    set c_factor [lindex $c_factors $index]
    if {$r <= 0.0 || $c <= 0.0} continue
    line [format "  %-8s %10.3f %10.3f %10.2f %10.4f%s" $layer $r_factor $c_factor [expr {$r * $r_factor}] \
      [expr {$c * $c_factor}] [expr {$layer in $fit_layers ? "" : "  (not fitted)"}]]
    puts $channel [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $layer \
      [expr {$r * $r_factor / 1000.0}] [expr {$c * $c_factor}]]
  }
  set via_factor [lindex $r_factors end]
  line [format "  %-8s %10.3f" vias $via_factor]
  dict for {cut values} $layer_values {
    if {[string index $cut 0] ne "V" || [lindex $values 0] <= 0.0} continue
    puts $channel [format "set_layer_rc -via %-3s -resistance %.5e" $cut [expr {[lindex $values 0] * $via_factor / 1000.0}]]
  }
  close $channel
  line "  written to $calibration_file"
}

# ==================================================================
# Output
# ==================================================================

set channel [open $report_base.txt w]
puts $channel [join $lines \n]
puts $channel ""
puts $channel "All nets"
foreach net $order {
  puts $channel [net_row $net]
}
puts $channel ""
puts $channel "Wire length per layer (um), global route / routed"
puts $channel [format "%-26s %s" Net [join [lmap layer $signal_layers {format %13s $layer}] ""]]
foreach net $order {
  set cells {}
  foreach layer $signal_layers {
    lappend cells [format "%6.1f/%-6.1f" [dict get $nets $net global_lengths $layer] [dict get $nets $net routed_lengths $layer]]
  }
  puts $channel [format "%-26s %s" $net [join $cells " "]]
}
close $channel
puts [join $lines \n]
