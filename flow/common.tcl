# ------------------------------------------------------------------
# common.tcl
# OpenROAD session setup for every physical stage
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL)_settings.tcl
source flow/report.tcl

# Results must not depend on the machine, so the count is fixed. A
# trial beside another run may set FLOW_THREADS.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set report_dir $build_dir/reports
file mkdir $report_dir

# ==================================================================
# Corners
# ==================================================================

# The kit's RVT FF view of the simple cells is a later release whose
# XOR and half-adder arcs differ from the SS view
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# A macro's one typical view is read again for the second corner
suppress_message STA 1140

# Setup is judged at SS and hold at FF, with every flavour loaded
define_corners ss ff
foreach tag $flavour_tags {
  foreach file [liberty_files $tag SS] {
    read_liberty -corner ss $file
  }
  foreach file [liberty_files $tag FF] {
    read_liberty -corner ff $file
  }
}
foreach corner {ss ff} {
  foreach file [block_liberty $corner] {
    read_liberty -corner $corner $file
  }
}

# ==================================================================
# Checkpoints
# ==================================================================

# The flow leaves the scan enable live, so that repair buffers its
# net and shift paths get hold repair once the chains exist. Sign-off
# holds it by case analysis in each mode.
proc open_checkpoint {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  unset_case_analysis [get_ports $::scan_enable_port]
  set_dont_use $::dont_use_cells
  set_wire_models
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.odb
}

# Platform layer values, with clock wires estimated on M5, whose
# resistance is well below the platform's clock figure
proc set_wire_models {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ==================================================================
# Cells
# ==================================================================

# Repair may pick only the flavours named
proc use_flavours {tags} {
  foreach tag $::flavour_tags {
    if {$tag ni $tags} {
      set_dont_use *_ASAP7_75t_$tag
    }
  }
}

# Scan twin of a flop master, or an empty string
proc scan_twin {master} {
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $::scan_twins $base]$suffix]
}

# Area of a master in um2
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
