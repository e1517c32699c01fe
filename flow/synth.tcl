# ------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# ------------------------------------------------------------------

yosys -import
source flow/platform.tcl
source flow/$::env(LEVEL)_settings.tcl

set rtl_files   $::env(RTL_FILES)
set report_dir  $build_dir/reports
file mkdir $report_dir

set liberty_args {}
foreach file [liberty_files $synth_flavour $synth_corner] {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ==================================================================
# Elaboration
# ==================================================================

# Blocks and macros are black boxes with the pins of their views
read_liberty -lib {*}[liberty_files $synth_flavour $synth_corner]
foreach file [lsort -unique [concat $macro_liberty [block_liberty [string tolower $synth_corner]]]] {
  read_liberty -lib $file
}
read_slang {*}$rtl_files --top $design
hierarchy -check -top $design

# Copies of one register that the floorplan places apart would be
# merged by opt_merge, so the registers driving these wires are kept
yosys proc
foreach wires $keep_registers {
  select -assert-min 1 w:$wires %ci1:+\$dff\[Q\] t:\$dff %i
  setattr -set keep 1 w:$wires %ci1:+\$dff\[Q\] t:\$dff %i
}

# wreduce drops the repeated bits of a register even when it is kept,
# so the kept registers are split into single bits first
simplemap t:\$dff a:keep %i

# ==================================================================
# Generic synthesis
# ==================================================================

# ABC runs once, after flop mapping, with a delay target. The kit's
# full and half adders are left unmapped because they are slow in
# long carry chains.
synth -top $design -flatten -noabc -run :fine

# Adders of the one-cycle loops get a parallel-prefix carry. Elsewhere
# the default carry is as fast after ABC and much smaller. The prefix
# map's loop index reads as a latch to Yosys and is then removed.
logger -nowarn {Latch inferred for signal .*_lcu_han_carlson}
foreach module $prefix_adder_modules {
  select -assert-min 1 t:\$alu a:src=*/$module.sv* %i
  techmap -map +/techmap.v -map +/choices/han-carlson.v t:\$alu a:src=*/$module.sv* %i
}

synth -top $design -flatten -noabc -run fine:
opt_clean -purge

# Register names follow the RTL
splitnets
yosys rename -wire t:\$_*DFF*

# ==================================================================
# Technology mapping
# ==================================================================

dfflibmap -liberty [sequential_liberty $synth_flavour $synth_corner] {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel

set abc_script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
abc -D $abc_delay_ps -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# One tie cell per constant pin, and buffers where a port would
# otherwise be driven straight from another
hilomap -hicell {*}[list $tie_hi_cell H] -locell {*}[list $tie_lo_cell L]
insbuf -buf {*}[list $buffer_cell A Y]
check -assert -mapped

# ==================================================================
# Results
# ==================================================================

# The report counts the level's own cells, without blocks and macros
set own_cells *
foreach type [concat $block_masters $macro_names] {
  lappend own_cells t:$type %d
}
tee -q -o $report_dir/1_synth_stat.txt stat {*}$liberty_args {*}$own_cells
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
