# ------------------------------------------------------------------
# hist_bin.sby
# Bin computation proof
# ------------------------------------------------------------------

[options]
mode prove
depth 1

[engines]
smtbmc z3

[script]
read_slang lane_hist_bin.sv hist_bin_formal.sv --top hist_bin_formal
prep -top hist_bin_formal

[files]
../rtl/lane/lane_hist_bin.sv
hist_bin_formal.sv
