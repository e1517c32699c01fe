# ------------------------------------------------------------------
# tree_checkpoint.tcl
# Checkpoints after the clock tree, with port budgets
# ------------------------------------------------------------------

# Once the tree exists the port budgets take a reference pin, so the
# SDC is read again against this database's latencies. The scan
# enable stays free as in every other stage, and takes the shift
# mode's minimum delay of 0 against every clock, because the
# functional SDC gives it none and its SE pins would get no hold repair.
proc open_tree_checkpoint {name} {
  open_checkpoint $name
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::sdc_file

  set scan_enable [get_ports $::scan_enable_port]
  unset_case_analysis $scan_enable
  set add {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_enable {*}$add
    set add -add_delay
  }
}
