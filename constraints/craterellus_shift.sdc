# ------------------------------------------------------------------
# craterellus_shift.sdc
# Top-level constraints, scan shift mode
# ------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ==================================================================
# Clocks
# ==================================================================

# Both clock muxes pass scan_clk, so clk_smp and hclk carry no clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ==================================================================
# On-chip variation
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The histogram macros have only a typical view, so they take 10%
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ==================================================================
# Mode
# ==================================================================

# test_mode selects scan_clk for every clock. scan_en is left free and
# timed as an input, because a clock gate whose test enable is held
# high by case analysis passes no edge in OpenSTA, which would leave
# every gated register untimed.
set_case_analysis 1 [get_ports test_mode]

# ==================================================================
# Port groups
# ==================================================================

set sample_inputs  [get_ports {adc_data[*]}]
set sample_outputs [get_ports {ddc_data[*]}]
set bus_inputs     [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hwdata[*] ahb_hready}]
set bus_outputs    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================
# Functional ports keep their functional delays against scan_clk, and
# the tester gets 2,000 ps on each side of the scan ports.

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clock -max  355 $sample_inputs
set_input_delay  {*}$scan_clock -min    0 $sample_inputs
set_output_delay {*}$scan_clock -max  400 $sample_outputs
set_output_delay {*}$scan_clock -min    0 $sample_outputs

set_input_delay  {*}$scan_clock -max 2000 $bus_inputs
set_input_delay  {*}$scan_clock -min    0 $bus_inputs
set_output_delay {*}$scan_clock -max 2000 $bus_outputs
set_output_delay {*}$scan_clock -min    0 $bus_outputs

set_input_delay  {*}$scan_clock -max 2000 $scan_inputs
set_input_delay  {*}$scan_clock -min    0 $scan_inputs
set_output_delay {*}$scan_clock -max 2000 $scan_outputs
set_output_delay {*}$scan_clock -min    0 $scan_outputs

# rst_n: asynchronous, so its arrival only starts the bound below
set_input_delay  {*}$scan_clock        0 [get_ports rst_n]

# ==================================================================
# Exceptions
# ==================================================================

# rst_n is asynchronous at the pin and reaches only its two-flop
# synchronizer, so its path is bounded to one sample period and has
# no hold check
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
