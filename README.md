# Craterellus-TIC

Craterellus-TIC is the background offset, gain and sampling-skew calibrator
of an 18 GS/s eight-way time-interleaved ADC. It corrects the sixteen 12-bit
samples that arrive in every cycle of the 1.125 GHz sample clock, with a
cubic Farrow fractional-delay filter for each sub-converter, and passes them
to the digital down-converter 17 cycles later. In the background it bins the
corrected stream into 32 histogram SRAMs, and after every accumulation
window a solver steps each lane's gain, offset and delay towards the
eight-lane ensemble, with steps that sum to zero. It is built in ASAP7 as
eight hardened `lane` partitions under the `craterellus` top.

![Routed top: eight lanes along the south edge, the slab of top cells above them and the 32 macros along the north edge](runs/pictures/top_final.png)

The picture shows the routed top of run K15 (commit 22004cc): the eight
lane blocks along the south edge, the slab of top cells above them, and
each lane's four histogram macros in two facing pairs along the north edge.
Clock cells are blue, the register file orange, the solver green, the
exchange and output banks red, the read bus purple and other cells brown.

## Status

The **lane partition is signed off**: the installed `signoff` gave
`SIGNOFF PASS lane` on commit 3ef1710 (run L3), again after a rebuild from
a clean checkout of commit b9a5c20 (run L4, the same netlist byte for
byte), again on commit cd1a6f1 after the top's RTL changes (run L5), and in
`make signoff` on clean clones of commits 183948d (run L6), 0358520
(run L7) and be86e3c (run L8).
The **top level is not signed off**. Two `make signoff` runs on clean
clones built both levels to GDS and ran the sign-off and the project's own
checks at each: run K12 on commit 0358520 (runs/top_k12.rst) and run K15
on the frozen RTL with the register file's reset and access copies, whose
clone moved from commit be86e3c to 22004cc as the flow was fixed during
the run (runs/top_k15.rst). The figures below from K15 and K15b are the latest. Its new
repair stage swaps the failing paths' cells to SLVT twins on the routed
layout and took setup from -125.4 ps to -35.9 ps, but it saved the layout
without the router's patches, so K15's sign-off also failed DRC, LVS and
the router's check. Commit eef11ae fixes the stage, and run K15b, which
takes K15's routed database through the fixed stage to a new sign-off,
then passed DRC, LVS, the router's check and crossings, and recorded its
figures in runs/signoff.csv: SIGNOFF FAIL with 26 checks passed, where
size failed because the clone's pending list did not yet list it, and record only on an old pending row that nothing failed under. Open with
their figures in `signoff/pending`: setup -35.6 ps on 25 endpoints and
hold -9.1 ps on 43, slew on 255 pins, flat timing (-216.3 ps through a
1.7 ns slew into the lanes) and the top's cell count (45,257 against
the 45,000 of the first plan, which the planned size of 93,200 cells has
since replaced). The RTL was frozen at commit 8c1773c and changed since for
four reasons from the sign-off (section Freeze).

The following table compares the specification's targets with the figures
measured so far. Each figure names its run, and the run table
(runs/README.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Corrected samples per cycle | 16 | 16 | B1, L3 |
| Latency, converter to down-converter | at most 20 cycles, equal on all lanes | 17 cycles, spread 0 | B1, L3 |
| Solve time, end of accumulation to apply | at most 4,096 cycles | 1,278 cycles | B1, L3 |
| Uncounted samples and crossings | 0 | 0 | B1, L3 |
| Lane size (Farrow window T = 6) | about 24,000 cells | 23,880 cells synthesized | T1 |
| Lane setup and hold, SS and FF, both modes, 5% OCV | 888.9 ps | setup +22.1 ps, hold +2.0 ps (sign-off, extracted) | L3, L4 |
| Top setup and hold (sign-off, lanes by their Liberty views) | 888.9 ps | setup -35.6 ps (func, SS), hold -9.1 ps (func and shift, FF) | K15b |
| Flat timing across the hierarchy | 888.9 ps | setup -216.3 ps (func, SS), hold -9.1 ps (func and shift, FF) | K15b |
| Insertion delay from the corner pin | at most 600 ps | lanes 544.8 to 567.2 ps, macros 539.6 to 579.0 ps, top registers 538.4 to 584.9 ps (extracted) | K15 |
| Skew across a lane and its macros | at most 100 ps | 12.4 to 25.5 ps (extracted) | K15 |
| Skew at the output port registers (sign-off) | 44.4 ps | 24.4 ps at SS | K15 |
| Utilization | lanes 58%, top 52% | lane 55.5% placed, 59.5% after repair; top 45.4% | L3, K15 |
| Channels between lanes | at most 12 um | 3.9 to 4 um | K12 |
| Outline | rectangle of about 2.5:1 | 456.5 x 204.7 um, 2.23:1 | K12 |
| SLVT share | at most 28% of cells | lane 2.9%, top 1.7% | L3, K15 |
| Routing layers | lanes M1 to M6, top to M7 | lane within M6, top within M7 | L3, K15 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.38%; top 0.73% VDD, 0.80% VSS | L7, K15 |
| DRC and LVS | clean | lane clean; top DRC, LVS and the router's checker clean | L7, K15b |
| Coverage of the RTL | 90% lines and branches | 98.4% lines, 97.5% branches | M4 |
| Power in the workload | none | lane 16.9 mW, top 210.0 mW | L7, K15 |
| Scan shift through every chain | every chain | lane 2 chains, top 18 chains | L8, K15 |

### Closed

- Interface and design specifications, integration notes, and the design
  review table with the reviews of the changed plan, of the macros along
  the north edge, of the test-mode clocking and of the plain trunk rule
  (R6, whose serious finding is open).
- Bit-exact Python reference model and the test cases it writes.
- Full RTL of both levels, with T = 6 chosen by trial synthesis.
- Self-checking testbench of ten runs, passing at both levels with
  coverage and mutants.
- SBY proofs of the histogram engine's word forwarding and of the bin rule.
- Constraints of both levels in both modes.
- The lane from synthesis to GDS and views, with its scan shift test, and
  its sign-off (SIGNOFF PASS), reproduced from a clean checkout.
- The top's floorplan with the macros along the north edge, which routes
  (0 overflow), and the top from synthesis to GDS with its scan chains,
  trunk and H-tree, and per-lane clock report.
- The top's detailed route with the merged grid pads and the plain trunk
  rule, which converged to two markers (run K8), and its sign-off's DRC,
  IR drop, port-register skew, crossings, equivalence, RTL, LVS,
  gate-level simulation, power, coverage, mutant and planted-fault checks.
- The clock tree of the routed top within 600 ps of insertion at every
  sink (584.2 ps at the latest) and 17.7 ps of skew across a lane with its
  macros, and a detailed route with no marker (run K12).
- One `make signoff` from a clean clone of commit 0358520 built both
  levels to GDS and ran the sign-off and the project's own checks at each
  (runs L7 and K12, 3 hours 41 minutes).
- Every scan port meets a buffer beside its pin, since the scan stage
  buffers the ports after adding their gates (run K12), and each lane
  chain's input has repeaters every 60 um behind its port gate, so the
  lane 7 gate's shift-mode capacitance passes (run K15).
- A repair stage on the extracted routed layout (`flow/eco_top.tcl`)
  swaps the failing paths' LVT cells to SLVT twins, whose outlines and
  pins are the same, so that no wire changes: -125.4 to -35.9 ps in run
  K15 and -169.5 to -46.8 ps on K12's layout.
- A second `make signoff` on a clean clone (runs L8 and K15) built both
  levels of the RTL with the register file's reset and access copies.
- The sign-off's power and drop runs read a copy of the macro Liberty
  without the kit's power tables (`make macro-libs`), so each macro counts
  the specification's 1.8 or 1.1 mW alone.
- Own checks in `make signoff`, each shown to fail on a bad input: scan
  shift test of both levels, four-state reset check, floorplan targets on
  placed and final databases, routed-database check (SLVT share, layers),
  flat timing, clock report.

### Open

- Top setup (run K15b): -35.6 ps on 25 endpoints after the swap stage, from
  `hist_addr[6]` to lane 0 and from `rst_regs_n` to `u_regs.xsum`; the
  paths left are SLVT already. Before the swap the extraction read
  -125.4 ps on 692 endpoints, mostly the register file's and the solver's
  result registers and the coefficient registers.
- The routed estimate reads too much slack: -10.6 ps on 9 endpoints in
  K15's global route against -125.4 ps extracted, as on run K10's netlist
  (123 ps on average at the failing endpoints, from coupling capacitance
  above the kit's layer values and 2.7 times the vias). The detailed route
  climbs through the layers on long nets: the 290 um `hist_addr[6]` net
  changes layer every few microns, extracts at 112 fF and reaches lane 0
  at 1.7 ns of slew. A wire model scaled to the extraction (run K14) left
  a previous-lane wrap at -2,115.6 ps and is not in the flow.
- The global route's incremental reroute after repair moves nets that
  repair never touched onto M2 and M3 (run K13's placement: +6.3 ps in
  repair, -131.8 ps after the reroute). A full reroute after each round
  read -45.1 ps there against -115.0 ps (run K16), but has run on one
  placement only and is not in the flow.
- Top hold -9.1 ps at FF on 43 endpoints (run K15), between the solver's
  result registers and the register file; the tree's groups stand up to
  69 ps apart at FF on these pairs (K12). Hold repair after routing is
  open.
- Slew on 255 pins at SS (run K15; 72 in K12). The worst pins are on nets
  of buffers that timing-driven placement added at 63% overflow and kept,
  which end 70 to 120 um from their drivers once the cells spread.
- Flat timing (run K15): -216.6 ps at SS, since the 1.7 ns slew at the
  lane pins runs on into lanes 0 to 2.
- The top's planned size is 93,200 cells, the specification's limit,
  twice its first synthesis of about 46,600 cells. The first plan's
  30,000 doubled an estimate of 15,000 that proved low. The top has
  45,257 logic cells (run K15; 44,727 in K12), and no sign-off has yet
  checked them against the new figure.
- K15b ran from K15's routed database with the steps of
  `make signoff-top` by hand, not as one `make signoff` from a clean
  clone. With the pending list and runs/signoff.csv as they now stand,
  `signoff run --only size,record` on K15b's build reads record passed
  and size open; no full sign-off has run with them.
- The top's leaf groups are balanced by their means on placement
  parasitics, in steps of one BUFx2, and stand 32 ps apart by mean once
  extracted (run K10; 42 ps in K8). Balancing on routed delays is open.
  A 150 um wire limit with 50 ps of setup margin in the routed repair made
  the routed estimate worse (run K11, -181.7 ps) and was taken out.
- The trunk takes the plain routing rule since run K7, in place of the
  plan's double width and spacing, which the layers' width table does not
  allow. Its review (R6) found the unshielded trunk's coupling, more than
  half of its capacitance, outside every timing check: doubling it would
  put the latest sink about 100 ps over 600 ps. Twice the plain spacing on
  the trunk nets kept the top's global route from converging (run K13b,
  20 overflows), so a VSS shield or a crosstalk allowance is still open.
- Repair after routing that sizes cells or adds buffers (hold above
  all) needs a detailed route of the changed nets, which stopped on broken
  connections of untouched nets in run K7's trial (runs/top_k7.rst,
  section 3), so the repair stage only swaps thresholds.
- The outline is 2.23:1 against about 2.5:1 (review R4-4), and the lane's
  utilization after repair is 59.5% against 58%.
- The converter input's reference (review R3-1): the block relies on the
  chip balancing the converter's launch to the port registers' mean
  arrival.
- Mutant survivors that no port-level test could separate are listed in
  runs/function.rst and runs/lane_full_pass.rst.

### Freeze

The RTL was frozen at commit 8c1773c.
Coverage (90% of lines and branches) and mutants run in CI on every landing.
The frozen floorplan, derived from the utilization targets and the band's
wiring (design specification, section 8.1), has a die of 456.5 x 204.7 um
(93,430 um2), lanes of 52.6 x 126.4 um and a core of 455.4 x 203.6 um. Later
RTL changes need a reason from a report, a review or a failing test. The
changes since the freeze are listed below.

| Change | Reason |
|---|---|
| the lanes' `scan_in` pins pass `crt_scan_gate` cells (AND with `scan_en`) | equivalence and RTL check of run K4: the gates existed only in the layout |
| the register arrays of `crt_calib_regs`, `crt_read_bus` and `crt_solver_ensemble` are packed | RTL check of run K4: synthesis inferred memories from them and widened their words, so 245 register names did not match the RTL |
| the bus clock mux takes the sample root on its test leg, not the `scan_clk` port | shift-mode hold of run K4 (-316 ps between the bus and sample domains) and slew on the 450 um `scan_clk` net to the mux |
| `rst_top_n` has two copies on the same stage, `rst_regs_n` for `crt_calib_regs` and `rst_solver_n` for the solver and its read bus, and each lane's registers in `crt_calib_regs` have their own copy of the registered lane match and field index | setup of run K10: 858 endpoints missed, about 350 of them behind the single reset register and about 290 behind the one address register whose decode spans the band (-198.5 ps) |
| the sequencer drives each lane's `hist_addr` from a register copy of its own (eight copies of the sweep word address), kept apart in synthesis | flat timing of run K15: one register drove `hist_addr` to all eight lanes, and the routed net of bit 6, 290 um from one buffer to six lane pins, reached lane 0 at 1.7 ns of slew (-216.6 ps) |

`scripts/equiv_change.sh FILE COMMIT` proves one module equivalent to its
version at a commit with Yosys (`equiv_make`, `equiv_simple` and
`equiv_induct` over five cycles). It proves `crt_calib_regs` with the
per-lane copies equivalent to that of commit 0358520 (4,484 of 4,484
points), and leaves 35 points unproven with the planted fault
`tests/faults/regs_lane_index.patch`. The reset copies in `craterellus`
were not proved this way, since the script takes one module without its
submodules; the testbench covers them.

The packed arrays were proved equivalent to the frozen modules with Yosys
(`equiv_make`, `equiv_simple`, `equiv_induct`) in a scratch run for review
R5, whose scripts are not kept in the repository: 1,318 of 1,318 points in
`crt_read_bus`, 4,488 of 4,488 in `crt_calib_regs`, and every point of the
three `crt_solver_ensemble` instances.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, `common/` (clock gate, clock mux, scan gate and synchronizer wrappers), `macros/` (memory models) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | test cases, the four-state reset check, scan test and planted faults |
| `formal/` | SBY proofs of the histogram engine and the bin rule |
| `constraints/` | SDC of both levels in both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The flow needs the machine's OpenROAD and OpenSTA, Yosys with read_slang,
Verilator, Icarus Verilog, SBY with Z3, KLayout (Python module) and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the
installed `signoff` command, a required tool, which the project configures
in `signoff/` and never copies or wraps.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: checks the tools and runs `make ci` |
| `make ci` | model self-tests, `signoff run --only lock,design,bench` at both levels (coverage and mutants at the top), the four-state reset check, the lane flow through global placement with its floorplan check, top synthesis and `signoff run --early` at both levels |
| `make place-lane`, `make place-top` | the flow through detailed placement |
| `make gds-lane`, `make gds-top` | each level through routing to GDS |
| `make handoff` | hand-off views of both levels: GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes |
| `make clock-report` | insertion and skew per lane and branch on the latest top database |
| `make scan-test-lane`, `make scan-test-top` | shifts a pattern through every chain of the final netlist |
| `make flat-timing` | flat timing of the top with every lane, both modes, SS and FF |
| `make check-routed-lane`, `make check-routed-top` | SLVT share and signal layers of a routed level |
| `make check-final-lane`, `make check-final-top` | floorplan targets on a final database |
| `make signoff` | every level to GDS, every own check and the installed sign-off, each level in a make of its own |
| `make signoff-faults` | every own check on a bad input, where each must fail |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan targets on a placed database |
| `make xcheck` | four-state reset check in Icarus |
| `make formal` | SBY proofs |
| `make model` | test cases and model self-tests |
