# ------------------------------------------------------------------
# pins.tcl
# Pin placement by bus, edge and track
# ------------------------------------------------------------------

# Bits of one bus, lowest first
proc bus_pins {bus} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp [format {^%s\[(\d+)\]$} $bus] [$bterm getName] -> bit]} {
      lappend pins [list $bit [$bterm getName]]
    }
  }
  if {![llength $pins]} {
    error "no port of bus $bus"
  }
  return [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
}

# Layer of a master pin's first shape
proc mterm_layer {mterm} {
  return [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

# Nearest track of a layer to a position in um, across the edge
proc track_near {layer_name side position} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$side in {top bottom}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

# One pin on the track of its layer nearest to a position along an
# edge, inset by half its length
proc place_one {side layer position pin} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set dbu    [$block getDbUnitsPerMicron]
  set inset  [expr {$::pin_length / 2}]
  set edge   [dict get [list \
    top    [expr {double([$die yMax]) / $dbu - $inset}] \
    bottom [expr {double([$die yMin]) / $dbu + $inset}] \
    left   [expr {double([$die xMin]) / $dbu + $inset}] \
    right  [expr {double([$die xMax]) / $dbu - $inset}]] $side]
  set track  [track_near $layer $side $position]
  set key    $side:$layer:$track
  if {[info exists ::pin_slots($key)]} {
    error "pins $::pin_slots($key) and $pin share a track on $layer"
  }
  set ::pin_slots($key) $pin
  set width  [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  if {$side in {top bottom}} {
    set location [list $track $edge]
    set size     [list $width $::pin_length]
  } else {
    set location [list $edge $track]
    set size     [list $::pin_length $width]
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Pins spread evenly over one stretch of an edge in the order given,
# each on the next layer in turn
proc place_group {side low high layers pins} {
  set step  [expr {($high - $low) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_one $side $layer [expr {$low + ($index + 0.5) * $step}] $pin
    incr index
  }
}
