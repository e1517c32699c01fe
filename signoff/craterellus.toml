# ------------------------------------------------------------------
# craterellus.toml
# Sign-off configuration of the top level
# ------------------------------------------------------------------

include = "signoff/craterellus.limits.toml"
design  = "design.json"
patience = 4

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/craterellus_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/craterellus_shift.sdc"]

[files]
synth = "build/craterellus/1_synth.v"
odb   = "build/craterellus/6_final.odb"
gds   = "build/craterellus/6_final.gds"

# ------------------------------------------------------------------
# Ports the specification leaves to the implementation
# ------------------------------------------------------------------

# The bus reset is timed with the bus, as an hclk input
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "BUFx4_ASAP7_75t_R"

# Scan shift at 100 MHz
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, rst_n, test_mode, and the functional ports in shift mode
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "lane"
lef  = "build/lane/views/lane.lef"
gds  = "build/lane/6_final.gds"
lib  = { slow = "build/lane/views/lane_ss.lib", typical = "build/lane/views/lane_tt.lib", fast = "build/lane/views/lane_ff.lib" }

# The memories have one typical view, which serves every corner. Its
# copy without power tables (make macro-libs) lets the power and drop
# runs count the specification's figure alone.

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib   = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib   = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_16"]
reason = "lockup latch where the sample chain passes from the root branch to the solver's gated branch"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ and IDLE from BUSY; the slave answers each pair alike, so only HTRANS[1] is read"

# ------------------------------------------------------------------
# Crossings between the sample and bus domains
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["ack", "req"]
reason = "request and acknowledge of the bus handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["req_write", "req_wdata", "req_addr"]
to     = ["ra_write", "ra_wdata", "ra_addr"]
reason = "request held by the bus side until acknowledged, taken when the synchronized req arrives"

[[crossing]]
scheme = "qualified"
from   = ["ack_rdata"]
to     = ["ahb_hrdata"]
reason = "read data held by the sample side with ack, taken when the synchronized ack arrives"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_rst.stage1"]
modes  = ["func"]
reason = "asynchronous sample reset into its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_rst.stage1"]
modes  = ["shift"]
reason = "asynchronous sample reset into its synchronizer, clocked by scan_clk in shift"

# In shift mode hresetn is timed against scan_clk like the bus inputs,
# so it is a crossing in functional mode only
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_sync_hresetn.stage1"]
modes  = ["func"]
reason = "the bus reset's copy into the sample domain"

# The register file's ready flag rises one cycle after its reset copy
# leaves reset, so it is the sample domain's reset state. Until the
# register file took its own reset copy, synthesis merged the flag with
# rst_fanout_n, which then stood here.
[[crossing]]
scheme = "reset"
from   = ["smp_ready"]
reason = "the sample domain's reset state, as the register file's ready flag, into the bus side's ready synchronizer"

# ------------------------------------------------------------------
# Faults for the project's own checks
# ------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/gain_without_reset.patch"
command = "bash scripts/xcheck.sh"
says    = "unknown lane setting"

# Sign-off traces no chain, so the shift test must catch a flop that
# the chain skips
[[fault]]
name    = "scan_flop_skipped"
build   = "python3 scripts/scan_shift.py --level top --netlist build/craterellus/6_final.v --fault build/craterellus/6_final.v"
command = "python3 scripts/scan_shift.py --level top --netlist build/craterellus/6_final.v"
says    = "SCAN FAIL"
needs   = ["build/craterellus/6_final.v", "build/craterellus/reports/4_2_scan_chains.txt", "build/lane/6_final.v", "build/lane/reports/4_2_scan_chains.txt"]
