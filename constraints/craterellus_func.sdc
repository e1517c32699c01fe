# ------------------------------------------------------------------
# craterellus_func.sdc
# Top-level constraints, functional mode
# ------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_smp -period 888.9 [get_ports clk_smp]
create_clock -name hclk    -period 4000  [get_ports hclk]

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

# Functional operation: the clock muxes pass clk_smp and hclk, and no
# scan shift takes place
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The bus mux takes the sample root on its test leg, which test_mode
# at 0 closes. The leg is also disabled by name, because the flow's
# placement stage clocked the hclk registers with clk_smp as well.
set_disable_timing -from B1 -to Y [get_cells u_mux_ahb.u_ao]

# ==================================================================
# Port groups
# ==================================================================

set sample_inputs  [get_ports {adc_data[*]}]
set sample_outputs [get_ports {ddc_data[*]}]
set bus_inputs     [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hwdata[*] ahb_hready}]
set bus_outputs    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16]}]
set scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16]}]

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_smp]
set bus_clock    [at_mean_arrival hclk]

# clk_smp: converter samples on the south edge, corrected samples to
# the down-converter on the north edge
set_input_delay  {*}$sample_clock -max  355 $sample_inputs
set_input_delay  {*}$sample_clock -min    0 $sample_inputs
set_output_delay {*}$sample_clock -max  400 $sample_outputs
set_output_delay {*}$sample_clock -min    0 $sample_outputs

# hclk: AHB-Lite on the east edge. hresetn is released synchronously
# to hclk, so it is timed as a bus input.
set_input_delay  {*}$bus_clock    -max 2000 $bus_inputs
set_input_delay  {*}$bus_clock    -min    0 $bus_inputs
set_output_delay {*}$bus_clock    -max 2000 $bus_outputs
set_output_delay {*}$bus_clock    -min    0 $bus_outputs

# rst_n: asynchronous, so its arrival only starts the bound below
set_input_delay  {*}$sample_clock          0 [get_ports rst_n]

# ==================================================================
# Exceptions
# ==================================================================

# rst_n is asynchronous at the pin and reaches only its two-flop
# synchronizer, so its path is bounded to one sample period and has
# no hold check
set_max_delay 888.9 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn also reaches its two-flop synchronizer in the sample domain.
# That bound counts from the port after the bus input delay of 2,000
# ps, so it is one sample period longer than the input delay. Hold is
# cut with the other hclk to clk_smp paths below.
set_max_delay 2888.9 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_smp]

# clk_smp and hclk are asynchronous. Every crossing is a request and
# acknowledge handshake whose strobe passes a two-flop synchronizer
# while address and data are held, or a synchronized level (ready and
# the reset copy). Each direction is bounded to one sample period,
# so held data settles before the synchronized strobe is used, and
# has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]

# The scan ports carry data only while shifting, which the shift mode
# times against scan_clk. Here they get the sample ports' budgets, and the
# hclk chain's pair the bus budgets, instead of a false path, because the
# routed lane's model checks its scan_in pins.
set_input_delay  {*}$sample_clock -max  355 $scan_inputs
set_input_delay  {*}$sample_clock -min    0 $scan_inputs
set_output_delay {*}$sample_clock -max  400 $scan_outputs
set_output_delay {*}$sample_clock -min    0 $scan_outputs
set_input_delay  {*}$bus_clock    -max 2000 [get_ports {scan_in[17]}]
set_input_delay  {*}$bus_clock    -min    0 [get_ports {scan_in[17]}]
set_output_delay {*}$bus_clock    -max 2000 [get_ports {scan_out[17]}]
set_output_delay {*}$bus_clock    -min    0 [get_ports {scan_out[17]}]
