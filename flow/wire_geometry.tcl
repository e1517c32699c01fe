# ------------------------------------------------------------------
# wire_geometry.tcl
# Pin shapes and wire points in die coordinates
# ------------------------------------------------------------------

# A box of a master's pin placed with its instance
proc die_box {inst x0 y0 x1 y1} {
  lassign [$inst getLocation] ox oy
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0   {return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]}
    MX   {return [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]]}
    MY   {return [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]]}
    R180 {return [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]]}
  }
  error "[$inst getName] has orientation [$inst getOrient]"
}

# Wire points with their layers, a via giving both of its layers
proc wire_points {wire} {
  set points  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last  {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set current [$decoder getLayer]
      if {$current ne "NULL"} {
        set layer [$current getName]
      }
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set last [lrange [$decoder getPoint] 0 1]
      lappend points [list $layer {*}$last]
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      lappend points [list [[$via getBottomLayer] getName] {*}$last] [list [[$via getTopLayer] getName] {*}$last]
      set current [$decoder getLayer]
      if {$current ne "NULL"} {
        set layer [$current getName]
      }
    }
  }
  return [lsort -unique $points]
}

# Wire shapes as layer and box, a segment widened by half its
# layer's width and a via given a square of the width on both layers
proc wire_boxes {wire} {
  set boxes   {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer {}
  set last  {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set current [$decoder getLayer]
      if {$current ne "NULL"} {
        set layer $current
      }
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      set half [expr {[$layer getWidth] / 2}]
      if {$last eq {}} {
        set last [list $x $y]
      }
      lassign $last x0 y0
      lappend boxes [list [$layer getName] [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
        [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]]
      set last [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      lassign $last x y
      foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
        set half [$end getWidth]
        lappend boxes [list [$end getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
      set current [$decoder getLayer]
      if {$current ne "NULL"} {
        set layer $current
      }
    }
  }
  return $boxes
}

# Drawn length of a wire in database units
proc wire_length {wire} {
  set length  0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        lassign $last x0 y0
        incr length [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set last [list $x $y]
    }
  }
  return $length
}

# Pin boxes of an instance pin on routing layers, as layer and box
proc pin_boxes {iterm} {
  set inst  [$iterm getInst]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] {*}[die_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $boxes
}
