# ------------------------------------------------------------------
# craterellus_flow.sdc
# Functional constraints as the top's flow applies them
# ------------------------------------------------------------------

source constraints/craterellus_func.sdc

# The flow leaves scan_en free so that the SE pins get hold repair.
# The scan port gates follow scan_en, which is 0 in functional mode,
# so they stay closed and repair sees no path through a scan port, as
# the sign-off sees none.
set port_gates [get_pins -quiet {g_scan_gate*.u_gate.u_and/B scan_input_*/B scan_output_*/B}]
if {[llength $port_gates]} {
  set_case_analysis 0 $port_gates
}
