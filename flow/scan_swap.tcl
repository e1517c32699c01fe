# ------------------------------------------------------------------
# scan_swap.tcl
# Scan flops in place of plain flops
# ------------------------------------------------------------------

# Every flop takes its scan twin with SE on the scan_en port. SI is
# held low until the chains are stitched by location after placement.
# dbInst swapMaster refuses masters with more pins (ODB-0045), so each
# flop is made again under its own name with its nets moved over.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

set tie_master  [[ord::get_db] findMaster $tie_lo_cell]
set tie         [odb::dbInst_create $block $tie_master scan_tie_lo]
set scan_low    [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $scan_low

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} continue

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_low
  incr swapped
}
puts "Swapped $swapped flops to scan flops"
