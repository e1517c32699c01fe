# ------------------------------------------------------------------
# abstract.tcl
# Abstract LEF of a routed level
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL)_settings.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_db $::env(VIEW_SOURCE)

# A level routes on every layer up to its top layer, so each occupied
# layer is blocked over the whole outline and only the pins stay open.
#
# The lane's own signal wiring uses M6 for about 1% of its tracks (run
# L13's global route), and M6 carries its supply straps. Over the
# eight lanes the top's M6 is the only horizontal layer, so the lane's
# M6 is given as the shapes it really holds, and the top may route there
# between the lane's straps (design specification, section 8.2). On run
# K21's placement the band's overflow after two rounds was 16,154 with
# the lane's M6 blocked whole and 9,407 with it left open.
set open_layers [dict get {lane {M6} top {}} $::env(LEVEL)]
set lef $view_dir/$design.lef

if {![llength $open_layers]} {
  write_abstract_lef -bloat_occupied_layers $lef
  return
}

set exact_lef $view_dir/$design.exact.lef
set bloat_lef $view_dir/$design.bloat.lef
write_abstract_lef $exact_lef
write_abstract_lef -bloat_occupied_layers $bloat_lef

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# The obstruction rectangles of one layer in a LEF's OBS section
proc obstruction_rects {text layer} {
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "no OBS section in the abstract"
  }
  set rects {}
  set current ""
  foreach line [split [string range $text $start end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set current $name
    } elseif {[regexp {^\s*RECT\s} $line]} {
      if {$current eq $layer} {
        lappend rects $line
      }
    } elseif {[regexp {^\s*END\s*$} $line]} {
      break
    }
  }
  return $rects
}

set exact [read_text $exact_lef]
set bloat [read_text $bloat_lef]
set die   [ord::get_db_block]
set dbu   [$die getDbUnitsPerMicron]
set area  [expr {[[$die getDieArea] dx] * double([[$die getDieArea] dy]) / $dbu / $dbu}]

foreach layer $open_layers {
  # The bloated view gives the layer as one rectangle over the outline
  set whole [obstruction_rects $bloat $layer]
  if {[llength $whole] != 1} {
    error "the bloated abstract gives $layer as [llength $whole] rectangles, not one"
  }
  set pattern "    LAYER $layer ;\n[lindex $whole 0]\n"
  if {[string first $pattern $bloat] < 0} {
    error "the obstruction of $layer is not in the expected form"
  }
  set shapes [obstruction_rects $exact $layer]
  set blocked 0.0
  foreach rect $shapes {
    lassign [regexp -all -inline {[-0-9.]+} $rect] x0 y0 x1 y1
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set replacement ""
  if {[llength $shapes]} {
    set replacement "    LAYER $layer ;\n[join $shapes \n]\n"
  }
  set bloat [string map [list $pattern $replacement] $bloat]
  puts [format "abstract: %s given as %d obstruction shapes over %.1f%% of the outline" \
    $layer [llength $shapes] [expr {100.0 * $blocked / $area}]]
}

set channel [open $lef w]
puts -nonewline $channel $bloat
close $channel
file delete $exact_lef $bloat_lef
