# ------------------------------------------------------------------
# eco_route_top.tcl
# Incremental detailed route of the nets that repair changed
# ------------------------------------------------------------------

# The stage's files are named by ECO_ROUTE_NAME: 6_4_eco for the repair
# after routing, 6_2_markers for the nets at the markers that the main
# detailed route left. It reads NAME_place.odb, NAME_nets.txt and
# NAME_cells.txt and writes NAME.odb and its reports.

source flow/platform.tcl
source flow/top_settings.tcl
source flow/wire_geometry.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set eco_name [expr {[info exists ::env(ECO_ROUTE_NAME)] ? $::env(ECO_ROUTE_NAME) : "6_4_eco"}]
set report_dir $build_dir/reports
read_db $build_dir/${eco_name}_place.odb
set block [ord::get_db_block]

set changed [dict create]
set channel [open $build_dir/${eco_name}_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel
if {[dict size $changed] == 0} {
  error "no changed nets in $build_dir/${eco_name}_nets.txt"
}

# ==================================================================
# Pins across worker edges
# ==================================================================

# A worker stops the route on DRT-1231 when a net that keeps its wire
# has a wire point on one of its pins inside the worker and none of
# the pin's access points there. The main route ends its segments on
# the edges of its own workers, so such points lie on pins that cross
# a worker edge (SE of u_regs.xsum[231] at x = 243,390 and D of
# lane_xi[521] at x = 259,350 on run K15b's layout, each on the edge
# of a 7-gcell worker). The grids of the passes are chosen to meet few
# of these pins, and the nets that they still meet are routed again.
set gcell 570

# The database keeps the access points of each pin-access class of a
# pin as one run of identifiers, in class order and most often of equal
# length. The runs are cut evenly where the instances' preferred points
# agree with that, and halfway between those points where they do not.
proc class_access_points {block} {
  set points [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin eq "NULL"} continue
    set mterm [$mpin getMTerm]
    dict lappend points [[$mterm getMaster] getName]/[$mterm getName] \
      [list [$ap getId] [[$ap getLayer] getName] {*}[lrange [$ap getPoint] 0 1]]
  }

  set anchors [dict create]
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      foreach ap [$iterm getPrefAccessPoints] {
        set mterm [[$ap getMPin] getMTerm]
        dict lappend anchors [[$mterm getMaster] getName]/[$mterm getName] [list $index [$ap getId]]
      }
    }
  }

  set classes [dict create]
  dict for {key list} $points {
    if {![dict exists $anchors $key]} continue
    set list [lsort -integer -index 0 $list]
    set ids  [lmap point $list {lindex $point 0}]
    set total [llength $list]
    set count 0
    foreach anchor [dict get $anchors $key] {
      set count [expr {max($count, [lindex $anchor 0] + 1)}]
    }

    set even [expr {$total % $count == 0}]
    if {$even} {
      set length [expr {$total / $count}]
      foreach anchor [dict get $anchors $key] {
        lassign $anchor index id
        if {[lsearch -exact -integer $ids $id] / $length != $index} {
          set even 0
          break
        }
      }
    }
    if {$even} {
      for {set index 0} {$index < $count} {incr index} {
        dict set classes $key/$index [lrange $list [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      }
      continue
    }

    set low  [dict create]
    set high [dict create]
    foreach anchor [dict get $anchors $key] {
      lassign $anchor index id
      set position [lsearch -exact -integer $ids $id]
      if {![dict exists $low $index] || $position < [dict get $low $index]} {
        dict set low $index $position
      }
      if {![dict exists $high $index] || $position > [dict get $high $index]} {
        dict set high $index $position
      }
    }
    set known [lsort -integer [dict keys $low]]
    set start 0
    foreach index $known next [lrange $known 1 end] {
      if {$next eq ""} {
        set stop [expr {$total - 1}]
      } else {
        set stop [expr {([dict get $high $index] + [dict get $low $next]) / 2}]
      }
      dict set classes $key/$index [lrange $list $start $stop]
      set start [expr {$stop + 1}]
    }
  }
  return $classes
}

# Wire points that lie on a pin of their own net away from every access
# point of the pin, with the access points
proc pin_contacts {block skip} {
  set access   [class_access_points $block]
  set contacts {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set mterm [$iterm getMTerm]
      set key [[$inst getMaster] getName]/[$mterm getName]/[$inst getPinAccessIdx]
      # A threshold twin keeps the access points of the cell it replaced
      set preferred [lindex [$iterm getPrefAccessPoints] 0]
      if {$preferred ne ""} {
        set owner [[$preferred getMPin] getMTerm]
        set key [[$owner getMaster] getName]/[$owner getName]/[$inst getPinAccessIdx]
      }
      set boxes [pin_boxes $iterm]
      lassign [$inst getLocation] ox oy
      set points {}
      if {[dict exists $access $key]} {
        foreach ap [dict get $access $key] {
          lassign $ap id ap_layer ax ay
          set ax [expr {$ox + $ax}]
          set ay [expr {$oy + $ay}]
          foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {$layer eq $ap_layer && $ax >= $x0 && $ax <= $x1 && $ay >= $y0 && $ay <= $y1} {
              lappend points [list $ax $ay]
              break
            }
          }
        }
      }
      lappend pins [list [$inst getName]/[$mterm getName] $boxes $points]
    }

    foreach point [wire_points $wire] {
      lassign $point layer px py
      foreach pin $pins {
        lassign $pin name boxes points
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer ne $layer || $px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
          if {[list $px $py] ni $points} {
            lappend contacts [list [$net getName] $name $px $py $points]
          }
          break
        }
      }
    }
  }
  return $contacts
}

# Workers of a grid that hold a coordinate, both of them on an edge
proc grid_workers {value size offset} {
  set index [expr {$value / $::gcell}]
  set worker [expr {int(floor(double($index - $offset) / $size))}]
  set found [list $worker]
  if {$value % $::gcell == 0 && ($index - $offset) % $size == 0} {
    lappend found [expr {$worker - 1}]
  }
  return $found
}

# Nets of the contacts that a worker of the grid holds without an
# access point of their pin
proc grid_problems {contacts size offset} {
  set nets {}
  foreach contact $contacts {
    lassign $contact net pin cx cy points
    set missing 0
    foreach i [grid_workers $cx $size $offset] {
      foreach j [grid_workers $cy $size $offset] {
        set held 0
        foreach point $points {
          lassign $point ax ay
          if {$i in [grid_workers $ax $size $offset] && $j in [grid_workers $ay $size $offset]} {
            set held 1
            break
          }
        }
        if {!$held} {
          set missing 1
        }
      }
    }
    if {$missing} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# Offsets of a worker size ordered by the nets they meet, the first
# one taken and then only those at least a third of a worker away
proc best_offsets {contacts size wanted} {
  set scored {}
  for {set offset 0} {$offset > -$size} {incr offset -1} {
    lappend scored [list $offset [llength [grid_problems $contacts $size $offset]]]
  }
  set chosen {}
  foreach entry [lsort -integer -index 1 $scored] {
    lassign $entry offset count
    set apart 1
    foreach other $chosen {
      set distance [expr {abs($offset - [lindex $other 0])}]
      if {min($distance, $size - $distance) < $size / 3} {
        set apart 0
      }
    }
    if {$apart} {
      lappend chosen $entry
    }
    if {[llength $chosen] == $wanted} break
  }
  return $chosen
}

set contacts [pin_contacts $block $changed]
puts [format "ECO: %d wire points on a pin away from its access points" [llength $contacts]]

# The first pass routes the new nets on large workers. It starts at
# offset 0, because the router builds the boundary pins of new nets
# only for that (a negative offset stopped on an assertion in
# initDR_mergeBoundaryPin). The repair passes alternate between two
# sizes at two offsets each.
set first_size   45
set repair_sizes {18 27}

set grids [list [list $first_size 0 [llength [grid_problems $contacts $first_size 0]]]]
foreach size $repair_sizes {
  foreach entry [best_offsets $contacts $size 2] {
    lappend grids [list $size {*}$entry]
  }
}

set edge_nets [dict create]
foreach grid $grids {
  lassign $grid size offset count
  puts [format "ECO grid %2d gcells at offset %3d: %d nets to route again" $size $offset $count]
  foreach name [grid_problems $contacts $size $offset] {
    dict set edge_nets $name 1
  }
}
puts [format "ECO: %d unchanged nets routed again for the worker edges" [dict size $edge_nets]]

# ==================================================================
# Wires over the changed cells
# ==================================================================

# A wire that the main route drew over a pin of a new cell can leave
# the new net no way onto the pin. Six shorts on M2 at five hold
# buffers of run K15c were of this kind, each with an
# unchanged net, and 20 repair passes left them as they were. Every
# unchanged net with a wire on a pin's layer or the layer above across
# a pin of an added cell, widened by the access margin, is therefore
# routed again. The resized and moved cells of run K15c had no marker,
# and taking their pins as well (127 nets in run K15d) made the
# first pass four times as long with 1,343 markers against 519.
set access_margin 40

set cell_names [dict create]
set channel [open $build_dir/${eco_name}_cells.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line name kind
  if {$kind eq "added"} {
    dict set cell_names $name 1
  }
}
close $channel

set tech [ord::get_db_tech]
set pin_areas {}
dict for {name unused} $cell_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the placed database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    foreach box [pin_boxes $iterm] {
      lassign $box layer x0 y0 x1 y1
      set above [$tech findRoutingLayer [expr {[[$tech findLayer $layer] getRoutingLevel] + 1}]]
      foreach area_layer [list $layer [$above getName]] {
        lappend pin_areas [list $area_layer [expr {$x0 - $access_margin}] $y0 [expr {$x1 + $access_margin}] $y1]
      }
    }
  }
}

# Pin areas by gcell, to test each wire box against the few near it
set area_cells [dict create]
foreach area $pin_areas {
  lassign $area layer x0 y0 x1 y1
  for {set i [expr {$x0 / $gcell}]} {$i <= $x1 / $gcell} {incr i} {
    for {set j [expr {$y0 / $gcell}]} {$j <= $y1 / $gcell} {incr j} {
      dict lappend area_cells $layer/$i/$j $area
    }
  }
}
set area_layers [lsort -unique [lmap area $pin_areas {lindex $area 0}]]

proc covers {box} {
  lassign $box layer x0 y0 x1 y1
  if {$layer ni $::area_layers} {
    return 0
  }
  for {set i [expr {$x0 / $::gcell}]} {$i <= $x1 / $::gcell} {incr i} {
    for {set j [expr {$y0 / $::gcell}]} {$j <= $y1 / $::gcell} {incr j} {
      if {![dict exists $::area_cells $layer/$i/$j]} continue
      foreach area [dict get $::area_cells $layer/$i/$j] {
        lassign $area area_layer ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
          return 1
        }
      }
    }
  }
  return 0
}

set cover_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $changed $name] || [dict exists $edge_nets $name] || [$net getWire] eq "NULL"} continue
  foreach box [wire_boxes [$net getWire]] {
    if {[covers $box]} {
      dict set cover_nets $name 1
      break
    }
  }
}
puts [format "ECO: %d unchanged nets routed again for wires over %d added cells" \
  [dict size $cover_nets] [dict size $cell_names]]

# ==================================================================
# Nets to route
# ==================================================================

# Only the nets to route keep guides: the router assigns tracks to
# every net with guides and would route the whole top again. The
# changed nets have the incremental global route's guides, the others
# to route keep those of the main global route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $changed $name] || [dict exists $edge_nets $name] || [dict exists $cover_nets $name]} {
    if {[llength [$net getGuides]] == 0} {
      error "net $name has no guides to route on"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  } else {
    $net clearGuides
  }
}
puts [format "ECO: %d nets to route" $rerouted]

# ==================================================================
# Detailed route
# ==================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The passes are run one by one. The first routes the new nets only
# (ripup mode 3) and the others repair markers only (mode 0). The
# unchanged wires stay where they are, so the shape costs start at
# four times the full route's and double every two repair passes, to
# make a new wire go round an old one rather than through it.
# Arguments: size, offset, maze passes, shape, marker and fixed costs,
# marker decay, ripup mode, follow guides.
file delete $report_dir/${eco_name}_route_drc.rpt
detailed_route \
  -output_drc $report_dir/${eco_name}_route_drc.rpt \
  -single_step_dr \
  -verbose    1

set shape_cost  32
set marker_cost 64
set start [clock seconds]
lassign [lindex $grids 0] size offset
drt::step_dr $size $offset 3 $shape_cost 0 $shape_cost 0.95 3 1
set markers [detailed_route_num_drvs]
set history [list [list 0 $size $offset $markers [expr {[clock seconds] - $start}]]]
puts [format "ECO route pass 0: %d markers" $markers]

# Repair passes stop at the pass limit or once the time limit is spent
set route_passes  24
set route_minutes [expr {[info exists ::env(ECO_ROUTE_MINUTES)] ? $::env(ECO_ROUTE_MINUTES) : 90}]
set route_start   [clock seconds]
set repair_grids  [lrange $grids 1 end]
for {set pass 1} {$pass <= $route_passes && $markers > 0} {incr pass} {
  if {[clock seconds] - $route_start > 60 * $route_minutes} {
    puts [format "ECO route: time limit of %d min reached before pass %d" $route_minutes $pass]
    break
  }
  lassign [lindex $repair_grids [expr {($pass - 1) % [llength $repair_grids]}]] size offset
  set scale [expr {1 << min(($pass - 1) / 2, 3)}]
  set start [clock seconds]
  drt::step_dr $size $offset 8 [expr {$shape_cost * $scale}] [expr {$marker_cost * $scale}] \
    [expr {$shape_cost * $scale}] 0.95 0 1
  set markers [detailed_route_num_drvs]
  lappend history [list $pass $size $offset $markers [expr {[clock seconds] - $start}]]
  puts [format "ECO route pass %d: %d markers" $pass $markers]
}
drt::step_end
puts [format "ECO: %d nets routed again, %d markers" $rerouted $markers]

check_antennas -report_file $report_dir/${eco_name}_antenna.rpt
file delete $build_dir/${eco_name}.odb
write_db $build_dir/${eco_name}.odb

# The stage judges the markers once its figures are written
set channel [open $report_dir/${eco_name}_route.summary w]
puts $channel [format "%-20s %12d" nets_changed [dict size $changed]]
puts $channel [format "%-20s %12d" nets_edge [dict size $edge_nets]]
puts $channel [format "%-20s %12d" nets_cover [dict size $cover_nets]]
puts $channel [format "%-20s %12d" nets_routed $rerouted]
puts $channel [format "%-20s %12d" markers $markers]
foreach entry $history {
  lassign $entry pass size offset count seconds
  puts $channel [format "pass %-2d %2d gcells %4d offset %8d markers %6.1f min" $pass $size $offset $count [expr {$seconds / 60.0}]]
}
close $channel
