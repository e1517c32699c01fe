# ------------------------------------------------------------------
# marker_route_top.tcl
# Route again the nets at the markers that the detailed route left
# ------------------------------------------------------------------

# The top's detailed route ends after its 64 iterations whether or not
# markers remain; its last iterations hold a few dozen markers for hours
# in one crowded region of the band (runs K47 and K48). This stage takes
# the signal nets named at each remaining marker, destroys their wires
# and routes them again, with every other wire kept, by the incremental
# route of the repair after routing (flow/eco_route_top.tcl). With no
# marker left it passes the route on unchanged.

source flow/common.tcl

set stage 6_2_markers
set drc_report $report_dir/6_2_route_drc.rpt
foreach file [concat [glob -nocomplain $build_dir/${stage}*] [glob -nocomplain $report_dir/${stage}*]] {
  file delete $file
}

# ==================================================================
# Markers
# ==================================================================

# Every entry of the router's report has a type, its sources and a box
# on a layer; an entry that does not parse stops the stage.
if {![file exists $drc_report]} {
  error "no marker report $drc_report"
}
set channel [open $drc_report]
set text [read $channel]
close $channel
set entries [regexp -all -inline -line {^violation type: .*$} $text]
set parsed [regexp -all -inline \
  {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
  $text]
set markers [expr {[llength $parsed] / 8}]
if {$markers != [llength $entries]} {
  error "$drc_report: [llength $entries] markers, of which $markers parse"
}

read_db $build_dir/6_2_detail_route.odb
set block [ord::get_db_block]

set nets [dict create]
set unnamed 0
foreach {all type sources x0 y0 x1 y1 layer} $parsed {
  set found 0
  # The sources are split on blanks, not read as a list, which would
  # take the backslashes of escaped bus brackets away
  foreach source [split [string trim $sources]] {
    if {![string match net:* $source]} continue
    # The report keeps the database's escapes of bus brackets; a
    # name without them is looked up as written too
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {\\ {}} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "marker at ($x0, $y0) on $layer names net $name, which the database lacks"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets $name 1
    set found 1
  }
  if {!$found} {
    puts [format "marker %s at (%s, %s) on %s names no signal net: %s" $type $x0 $y0 $layer $sources]
    incr unnamed
  }
}
puts [format "markers: %d, signal nets at them: %d, markers without a signal net: %d" \
  $markers [dict size $nets] $unnamed]

# ==================================================================
# Route
# ==================================================================

if {$markers == 0} {
  write_db $build_dir/${stage}.odb
  set channel [open $report_dir/${stage}_route.summary w]
  puts $channel [format "%-20s %12d" nets_routed 0]
  puts $channel [format "%-20s %12d" markers 0]
  close $channel
  exit
}
if {[dict size $nets] == 0} {
  error "none of the $markers markers names a signal net to route again"
}

set channel [open $build_dir/${stage}_nets.txt w]
puts $channel [join [lsort [dict keys $nets]] \n]
close $channel
close [open $build_dir/${stage}_cells.txt w]
write_db $build_dir/${stage}_place.odb

set ::env(ECO_ROUTE_NAME) $stage
exec openroad -no_init -no_splash -exit flow/eco_route_top.tcl >@ stdout 2>@ stderr
file delete $build_dir/${stage}_place.odb

# The stage passes on what the route left; the sign-off's design rule
# check judges it
set channel [open $report_dir/${stage}_route.summary]
set summary [read $channel]
close $channel
if {![regexp -line {^markers\s+(\d+)$} $summary -> left]} {
  error "no marker count in $report_dir/${stage}_route.summary"
}
puts [format "markers after the route of %d nets: %d (before: %d)" [dict size $nets] $left $markers]
