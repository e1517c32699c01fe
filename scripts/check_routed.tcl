# ------------------------------------------------------------------
# check_routed.tcl
# Routed database against flavour and signal layer limits
# ------------------------------------------------------------------

source flow/platform.tcl

set_thread_count 4

set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
if {$fault ni {"" slvt layer}} {
  error "CHECK_FAULT must be slvt or layer, not '$fault'"
}

# ==================================================================
# Limits
# ==================================================================

# SLVT share of the specification, and the level's top routing layer
# from its locked limits
set slvt_limit_pct 28.0
set limits_file [dict get {lane signoff/lane.limits.toml top signoff/craterellus.limits.toml} $::env(LEVEL)]

set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits_text -> layer_limit]} {
  error "no routing top_layer in $limits_file"
}
set level_limit [[$tech findLayer $layer_limit] getRoutingLevel]

# ==================================================================
# Helpers
# ==================================================================

set failures 0
set checks   0

proc check {name pass detail} {
  incr ::checks
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-4s  %-30s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
}

proc layer_name {level} {
  if {!$level} {
    return none
  }
  return [[$::tech findRoutingLayer $level] getName]
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    return $tag
  }
  return other
}

# Standard cells of the netlist. Taps, fillers and decaps carry no
# logic and are left out, as they are from the final netlist, so the
# share is one of logic cells. Tie cells and tree buffers count.
proc logic_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    lappend cells $inst
  }
  return $cells
}

# ==================================================================
# Fault runs
# ==================================================================

# The database is changed in memory only. The slvt fault swaps every
# third LVT cell for its SLVT twin, and the layer fault gives one
# signal net a wire one layer above the limit.
if {$fault eq "slvt"} {
  set swapped 0
  set index   0
  foreach inst [logic_cells] {
    set master [$inst getMaster]
    if {[flavour $master] ne "L" || [$inst isDoNotTouch] || [incr index] % 3} continue
    set twin [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "fault: $swapped LVT cells swapped for SLVT"
} elseif {$fault eq "layer"} {
  set high [$tech findRoutingLayer [expr {$level_limit + 1}]]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || ![llength [$net getITerms]]} continue
    set box [[lindex [$net getITerms] 0] getBBox]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $high ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 2 * [$high getPitch]}] [$box yMin]
    $encoder end
    puts "fault: [$net getName] gets a wire on [$high getName]"
    break
  }
}

# ==================================================================
# Flavours
# ==================================================================

set counts [dict create]
foreach tag [list {*}$flavour_tags other] {
  dict set counts $tag 0
}
foreach inst [logic_cells] {
  dict incr counts [flavour [$inst getMaster]]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $total)}]

check "slvt share" [expr {$total > 0 && $slvt_pct <= $slvt_limit_pct}] \
  [format "%.1f%% of %d cells, limit %.0f%% (LVT %d, RVT %d, SLVT %d, other %d)" \
    $slvt_pct $total $slvt_limit_pct {*}[dict values $counts]]

# ==================================================================
# Signal layers
# ==================================================================

# Routed wires of every net but the supplies. The supply grid is left
# out because the top's grid climbs to its M9 bump straps by design,
# and the lane's grid has a limit of its own in the floorplan check.
set decoder [odb::dbWireDecoder]
set highest 0
set routed  0
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set top_level 0
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL"} {
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  set highest [expr {max($highest, $top_level)}]
  if {$top_level > $level_limit} {
    lappend high_nets [$net getName]
  }
}

check "routed nets" [expr {$routed > 0}] "$routed signal nets with wires"
check "signal layers" [expr {$highest > 0 && ![llength $high_nets]}] \
  "wiring up to [layer_name $highest] against $layer_limit, [llength $high_nets] nets above [lrange $high_nets 0 3]"

# ==================================================================
# Result
# ==================================================================

puts [format "%d passed, %d failed" [expr {$checks - $failures}] $failures]
if {$failures} {
  exit 1
}
