# ------------------------------------------------------------------
# lane_shift.sdc
# Lane partition constraints, scan shift mode
# ------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ==================================================================
# Clocks
# ==================================================================

# In shift mode both ports carry scan_clk, and every regional gate at
# the top is forced on
create_clock -name clk_dp  -period 10000 [get_ports clk_dp]
create_clock -name clk_acc -period 10000 [get_ports clk_acc]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ==================================================================
# On-chip variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Port groups
# ==================================================================

set dp_register_inputs  [get_ports {rst_n lane_id[*] gain[*] offset[*] mu[*] xi[*] prv[*]}]
set dp_pin_inputs       [get_ports {adc[*]}]
set dp_outputs          [get_ports {xo[*] cor[*]}]

set acc_register_inputs [get_ports {hist_mode[*] hist_addr[*]}]
set acc_macro_inputs    [get_ports {am0_rdata[*] am1_rdata[*] cm0_rdata[*] cm1_rdata[*]}]
set acc_macro_outputs   [get_ports {am0_raddr[*] am0_ren am0_waddr[*] am0_wen am0_wdata[*] am0_wmask[*]
  am1_raddr[*] am1_ren am1_waddr[*] am1_wen am1_wdata[*] am1_wmask[*]
  cm0_raddr[*] cm0_ren cm0_waddr[*] cm0_wen cm0_wdata[*] cm0_wmask[*]
  cm1_raddr[*] cm1_ren cm1_waddr[*] cm1_wen cm1_wdata[*] cm1_wmask[*]}]

set scan_enable         [get_ports scan_en]
set dp_scan_input       [get_ports {scan_in[0]}]
set dp_scan_output      [get_ports {scan_out[0]}]
set acc_scan_input      [get_ports {scan_in[1]}]
set acc_scan_output     [get_ports {scan_out[1]}]

# ==================================================================
# Drivers and loads
# ==================================================================

# As in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_dp clk_acc}]
foreach group [list $dp_register_inputs $dp_pin_inputs $acc_register_inputs $acc_macro_inputs \
    $scan_enable $dp_scan_input $acc_scan_input] {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $group
}
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================
# Functional ports keep their functional budgets, which are wire and
# cell delays of the top. The scan ports run to the top's west edge,
# where the tester's 2,000 ps is spent, plus about 450 um of buffered
# route (500), so they get 2,500. The macro pads stay as in
# functional mode because the macros hold their pins alike.

source /opt/signoff/sdc.tcl
set dp_clock  [at_mean_arrival clk_dp]
set acc_clock [at_mean_arrival clk_acc]

# clk_dp
set_input_delay  {*}$dp_clock  -max  400 $dp_register_inputs
set_input_delay  {*}$dp_clock  -min    0 $dp_register_inputs
set_input_delay  {*}$dp_clock  -max  400 $dp_pin_inputs
set_input_delay  {*}$dp_clock  -min    0 $dp_pin_inputs
set_output_delay {*}$dp_clock  -max  400 $dp_outputs
set_output_delay {*}$dp_clock  -min    0 $dp_outputs

# clk_acc
set_input_delay  {*}$acc_clock -max  400 $acc_register_inputs
set_input_delay  {*}$acc_clock -min    0 $acc_register_inputs
set_input_delay  {*}$acc_clock -max  300 $acc_macro_inputs
set_input_delay  {*}$acc_clock -min    0 $acc_macro_inputs
set_output_delay {*}$acc_clock -max  400 $acc_macro_outputs
set_output_delay {*}$acc_clock -min  -55 $acc_macro_outputs

# Scan chains, one on each branch. The enable reaches the flops of
# both branches, so it is timed against each.
set_input_delay  {*}$dp_clock  -max 2500 $dp_scan_input
set_input_delay  {*}$dp_clock  -min    0 $dp_scan_input
set_output_delay {*}$dp_clock  -max 2500 $dp_scan_output
set_output_delay {*}$dp_clock  -min    0 $dp_scan_output
set_input_delay  {*}$acc_clock -max 2500 $acc_scan_input
set_input_delay  {*}$acc_clock -min    0 $acc_scan_input
set_output_delay {*}$acc_clock -max 2500 $acc_scan_output
set_output_delay {*}$acc_clock -min    0 $acc_scan_output

set_input_delay  {*}$dp_clock  -max 2500 $scan_enable
set_input_delay  {*}$dp_clock  -min    0 $scan_enable
set_input_delay  {*}$acc_clock -max 2500 $scan_enable -add_delay
set_input_delay  {*}$acc_clock -min    0 $scan_enable -add_delay
