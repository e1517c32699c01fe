# ------------------------------------------------------------------
# trunk_route.tcl
# Straight global routes and guides for the sample trunk
# ------------------------------------------------------------------

# The trunk and the H-tree run along one row at the foot of the slab,
# where M6 is nearly full with the band's buses, and the congestion
# rounds sent them round it: clock_trunk_2_net, two pins 117 um apart
# on one row, took 299 um through the band and over the lanes, and
# clock_h0_net 354 um for 118 um. The register file's sinks then stood
# 184 ps later at FF than with straight wires, and the solver-to-register
# file paths read a hold miss of 88 ps (run K26's first route). Their
# routes and guides are therefore drawn again as one M6 run along the
# driver's row, with a stack from each pin, and the detailed route makes
# room for them. A net whose pins spread over more than six rows keeps
# its route.
set trunk_row_span 6

# Driver row and pin tiles of each trunk net, in global-route tiles
proc trunk_nets {} {
  set block [ord::get_db_block]
  set tile  [trunk_tile]
  set nets  [dict create]
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0} continue
    set row ""
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      lappend points [list [expr {$x / $tile}] [expr {$y / $tile}]]
      if {[$iterm isOutputSignal] && [regexp {^clock_(trunk_[0-9]+|h[0-9].*)$} [[$iterm getInst] getName]]} {
        set row [expr {$y / $tile}]
      }
    }
    if {$row ne ""} {
      dict set nets [$net getName] [list $row $points]
    }
  }
  if {[dict size $nets] == 0} {
    error "no trunk nets found"
  }
  return $nets
}

proc trunk_tile {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "no global-route grid"
  }
  set xs [$grid getGridX]
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# Entries of a route or guide file, net by net, through a writer
proc rewrite_entries {file_in file_out nets writer} {
  set input  [open $file_in]
  set output [open $file_out w]
  set drawn  {}
  while {[gets $input line] >= 0} {
    puts $output $line
    if {![dict exists $nets $line]} continue
    set name $line
    if {[gets $input line] < 0 || $line ne "("} {
      error "$name in $file_in is not followed by an opening bracket"
    }
    set body {}
    while {[gets $input line] >= 0 && $line ne ")"} {
      lappend body $line
    }
    if {$line ne ")"} {
      error "$name in $file_in has no closing bracket"
    }
    set lines [{*}$writer $name $body [dict get $nets $name]]
    if {[llength $lines] == 0} {
      set lines $body
    } else {
      lappend drawn $name
    }
    puts $output "("
    foreach item $lines {
      puts $output $item
    }
    puts $output ")"
  }
  close $input
  close $output
  if {[llength $drawn] == 0} {
    error "no trunk net drawn from $file_in"
  }
  puts "straight trunk in [file tail $file_out]: [join [lsort $drawn] {, }]"
}

# Pins are their own tiles and the tiles where the route reaches M1,
# since the router may reach a pin from a neighbouring tile
proc straight_segments {name body net} {
  set tile [trunk_tile]
  set half [expr {$tile / 2}]
  lassign $net row points
  foreach segment $body {
    lassign $segment x1 y1 layer1 x2 y2 layer2
    if {[lsort [list $layer1 $layer2]] eq {M1 M2}} {
      lappend points [list [expr {$x1 / $tile}] [expr {$y1 / $tile}]]
    }
  }
  set points [lsort -unique $points]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  if {[lindex $ys end] - [lindex $ys 0] > $::trunk_row_span} {
    return {}
  }
  set lines {}
  set row_y [expr {$row * $tile + $half}]
  foreach point $points {
    set x [expr {[lindex $point 0] * $tile + $half}]
    set y [expr {[lindex $point 1] * $tile + $half}]
    foreach lower {M1 M2 M3 M4 M5} upper {M2 M3 M4 M5 M6} {
      lappend lines "$x $y $lower $x $y $upper"
    }
    if {$y != $row_y} {
      lappend lines "$x $y M6 $x $y M7"
      lappend lines "$x [expr {min($y, $row_y)}] M7 $x [expr {max($y, $row_y)}] M7"
      lappend lines "$x $row_y M7 $x $row_y M6"
    }
  }
  set xs [lsort -integer -unique [lmap point $points {expr {[lindex $point 0] * $tile + $half}}]]
  foreach west [lrange $xs 0 end-1] east [lrange $xs 1 end] {
    lappend lines "$west $row_y M6 $east $row_y M6"
  }
  return $lines
}

# The same in guides, with the M6 run three tiles high
proc straight_guides {name body net} {
  set tile [trunk_tile]
  lassign $net row points
  foreach guide $body {
    lassign $guide x_low y_low x_high y_high layer
    if {$layer eq "M1"} {
      lappend points [list [expr {$x_low / $tile}] [expr {$y_low / $tile}]]
    }
  }
  set points [lsort -unique $points]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  if {[lindex $ys end] - [lindex $ys 0] > $::trunk_row_span} {
    return {}
  }
  set lines {}
  foreach point $points {
    lassign $point column pin_row
    foreach layer {M1 M2 M3 M4 M5 M6} {
      lappend lines [tile_box $tile $column $pin_row $column $pin_row $layer]
    }
    lappend lines [tile_box $tile $column [expr {min($pin_row, $row)}] $column [expr {max($pin_row, $row)}] M7]
  }
  set columns [lsort -integer [lmap point $points {lindex $point 0}]]
  lappend lines [tile_box $tile [lindex $columns 0] [expr {$row - 1}] [lindex $columns end] [expr {$row + 1}] M6]
  return $lines
}

proc tile_box {tile column_low row_low column_high row_high layer} {
  return [format "%d %d %d %d %s" [expr {$column_low * $tile}] [expr {$row_low * $tile}] \
    [expr {($column_high + 1) * $tile}] [expr {($row_high + 1) * $tile}] $layer]
}

proc straighten_trunk_segments {file_in file_out} {
  rewrite_entries $file_in $file_out [trunk_nets] straight_segments
}

proc straighten_trunk_guides {file_in file_out} {
  rewrite_entries $file_in $file_out [trunk_nets] straight_guides
}
