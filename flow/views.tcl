# ------------------------------------------------------------------
# views.tcl
# Routed Liberty model of a level at one corner
# ------------------------------------------------------------------

source flow/platform.tcl
source flow/$::env(LEVEL)_settings.tcl

set corner   [string toupper $::env(CORNER)]
set view_dir $build_dir/views
file mkdir $view_dir

# One corner a session. With both loaded, the FF model takes the SS
# clock-to-output and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach tag $flavour_tags {
  foreach file [liberty_files $tag $corner] {
    read_liberty $file
  }
}
if {[info procs block_liberty] ne ""} {
  foreach file [block_liberty [string tolower $corner]] {
    read_liberty $file
  }
}
read_db $::env(VIEW_SOURCE)
read_spef $::env(VIEW_SPEF)

# ==================================================================
# Constraints
# ==================================================================

# write_timing_model counts the driving cell of a clock port into
# every arc, so the SDC's drivers are applied to the other ports only
rename ::set_driving_cell ::set_driving_cell_as_written
proc ::set_driving_cell {args} {
  set ports {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_as_written {*}[lrange $args 0 end-1] $ports
  }
}

# The tree is built, so the port budgets take their reference pins
# and the clocks are propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The scan enable is left free, so that the model keeps the shift
# arcs that the top's shift mode needs
unset_case_analysis [get_ports $scan_enable_port]

# ==================================================================
# Model
# ==================================================================

set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design $view_dir/$name.lib
