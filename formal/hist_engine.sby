# ------------------------------------------------------------------
# hist_engine.sby
# Engine proof tasks for one chosen word
# ------------------------------------------------------------------

[tasks]
prove7 prove
prove6 prove
main7 bmc
cover7 cover

[options]
prove: mode prove
prove: depth 8
bmc: mode bmc
bmc: depth 12
cover: mode cover
cover: depth 20

[engines]
smtbmc z3

[script]
prove7: read_slang lane_hist_engine.sv hist_engine_formal.sv --top hist_engine_formal -G ADDR_BITS=7
prove6: read_slang lane_hist_engine.sv hist_engine_formal.sv --top hist_engine_formal -G ADDR_BITS=6
main7: read_slang lane_hist_engine.sv hist_engine_formal.sv --top hist_engine_formal -G ADDR_BITS=7 -G HELPERS=0
cover7: read_slang lane_hist_engine.sv hist_engine_formal.sv --top hist_engine_formal -G ADDR_BITS=7
prep -top hist_engine_formal

[files]
../rtl/lane/lane_hist_engine.sv
hist_engine_formal.sv
