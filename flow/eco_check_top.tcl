# ------------------------------------------------------------------
# eco_check_top.tcl
# Pins that no wire of their net reaches
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/top_settings.tcl
source flow/wire_geometry.tcl

set report_dir $build_dir/reports
set database [expr {[info exists ::env(ECO_CHECK_DB)] ? $::env(ECO_CHECK_DB) : "$build_dir/6_4_eco.odb"}]
set report   [expr {[info exists ::env(ECO_CHECK_REPORT)] ? $::env(ECO_CHECK_REPORT) : "$report_dir/6_4_eco_open"}]
set fault    [expr {[info exists ::env(ECO_CHECK_FAULT)] ? $::env(ECO_CHECK_FAULT) : ""}]
if {$fault ni {"" open}} {
  error "ECO_CHECK_FAULT must be open, not '$fault'"
}
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]

# The open fault cuts the last segment off the wire of the first
# routed net with five pins, in memory only
if {$fault eq "open"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getITermCount] != 5} continue
    odb::dbWire_destroy [$net getWire]
    puts "fault: [$net getName] loses its wire"
    break
  }
}

# A pin is reached when a wire point of its net on one of the pin's
# layers lies on one of its boxes, as the router itself joins a wire to
# a pin. Nets with a single connection have nothing to reach.
proc reached {points boxes} {
  foreach point $points {
    lassign $point layer px py
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        return 1
      }
    }
  }
  return 0
}

set nets  0
set pins  0
set open  {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  incr nets
  set wire [$net getWire]
  set points [expr {$wire eq "NULL" ? {} : [wire_points $wire]}]
  foreach iterm [$net getITerms] {
    incr pins
    if {![reached $points [pin_boxes $iterm]]} {
      lappend open [list [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    incr pins
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![reached $points $boxes]} {
      lappend open [list [$net getName] [$bterm getName]]
    }
  }
}

file delete $report.rpt $report.summary
set channel [open $report.rpt w]
foreach entry $open {
  puts $channel [format "%-40s %s" {*}$entry]
}
close $channel
set channel [open $report.summary w]
puts $channel [format "%-20s %12d" nets $nets]
puts $channel [format "%-20s %12d" pins $pins]
puts $channel [format "%-20s %12d" open_pins [llength $open]]
puts $channel [format "%-20s %12d" open_nets [llength [lsort -unique [lmap entry $open {lindex $entry 0}]]]]
close $channel
puts [exec cat $report.summary]

if {[llength $open] > 0} {
  error "[llength $open] pins have no wire of their net, see $report.rpt"
}
