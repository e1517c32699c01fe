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

The **lane partition is signed off** at the outline of the targets: the
installed `signoff` gave `SIGNOFF PASS lane` for run L13 (54.864 x
124.2 um, 58.0% utilization, setup +27.8 ps, hold +3.3 ps at FF), built by
make from the flow of commit 170a977 and recorded in runs/signoff.csv
(runs/top_k17.rst). Earlier lanes on the old outline passed in runs L3 to
L8.
The **top level is not signed off**. Its flow builds the outline that the
utilization targets and the die-area limit give, 473.9 x 190.1 um (90,080
um2, 2.49:1), with rows between the macro pairs, the lanes' grid of M5 and
M6 straps and repeaters on long nets. With the 256-bit sweep read bus that
outline's global route left up to 235 congested cells over the macros of
lanes 2 to 4, and no detailed route converged (runs K26 to K45). Since
commit 54082e4 the sweep issues a word every second cycle and the read bus
carries it in two beats of 128 bits (solve time 2,302 of 4,096 cycles).
The first route then ends with no overflow and no congested cell in under
7 minutes (run K46), and the repair stage, again followed by a full route
of every net (commit 1ff295b), ends at setup -22.8 ps on 30 endpoints,
hold +7.1 ps, 26 slew misses and 52.6% top utilization on the fitted
estimate (run K47, runs/top_k46.rst). K47's detailed route fell to
35 markers after 46 iterations and K48's, with a spacing rule on the
clock trunk, to 18 after 39, when the session's end stopped both
(7 h 26 min and 5 h 29 min of detailed route). Run K49, the committed
stage with the trunk rule at 12 threads, repeated K48 marker for marker
and stood at 18 markers after its 45th iteration, about 5 h after its start when this record was made, its remaining
markers over the macros of lanes 2 and 3 beside the M6 pads of the
macros' supply stacks (runs/top_k49.rst). A stage after the route now
routes the nets at any remaining marker again (commit d91add0). The
outline at the targets therefore still has no finished route, no
extraction, no clock report and no sign-off.
The latest routed
top is still run K15b on the old outline (456.5 x 204.7 um), whose figures
below stand: SIGNOFF FAIL with setup -35.6 ps on 25 endpoints, hold
-9.1 ps on 43, slew on 255 pins and flat timing -216.3 ps, and its die
area of 93,430 um2 misses the limit. The clock report counts the trunk's
coupling twice, and K15b's latest sink moves to 686.4 ps with it.
The RTL was frozen at commit 8c1773c and changed since for seven reasons
from the sign-off and the routing trials (section Freeze). All open items stand
in `signoff/pending` with their figures.

The following table compares the specification's targets with the figures
measured so far. Each figure names its run, and the run table
(runs/README.rst) gives the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Corrected samples per cycle | 16 | 16 | B1, L3 |
| Latency, converter to down-converter | at most 20 cycles, equal on all lanes | 17 cycles, spread 0 | B1, L3 |
| Solve time, end of accumulation to apply | at most 4,096 cycles | 2,302 cycles | B2 |
| Uncounted samples and crossings | 0 | 0 | B1, L3 |
| Lane size (Farrow window T = 6) | about 24,000 cells | 23,880 cells synthesized | T1 |
| Top size | at most 93,200 cells planned | 45,257 logic cells (size check passes on K15b's netlist) | K15b |
| Lane setup and hold, SS and FF, both modes, 5% OCV | 888.9 ps | setup +27.8 ps, hold +3.3 ps (sign-off, extracted) | L13 |
| Top setup and hold (sign-off, lanes by their Liberty views) | 888.9 ps | setup -35.6 ps (func, SS), hold -9.1 ps (func and shift, FF) | K15b |
| Flat timing across the hierarchy | 888.9 ps | setup -216.3 ps (func, SS), hold -9.1 ps (func and shift, FF) | K15b |
| Insertion delay from the corner pin | at most 600 ps | lanes 544.8 to 567.2 ps, macros 539.6 to 579.0 ps, top registers 538.4 to 584.9 ps (extracted); 686.4 ps at the latest with the trunk's coupling counted twice | K15, K15b |
| Skew across a lane and its macros | at most 100 ps | 12.4 to 25.5 ps (extracted) | K15 |
| Skew at the output port registers (sign-off) | 44.4 ps | 24.4 ps at SS | K15 |
| Utilization | lanes 58%, top 52%, each within one point | lane 58.0% (final); top 52.6% after the global route's repair on the new outline, 45.4% on K15b's routed top | L13, K47, K15b |
| Channels between lanes | at most 12 um | 3.9 um | K17 |
| Outline | rectangle of about 2.5:1 | 473.9 x 190.1 um, 2.49:1 (global route, not routed in detail); routed top 456.5 x 204.7 um, 2.23:1 | K47, K15b |
| Die area | at most 90,300 um2 | 90,080 um2 (global route, not routed in detail); routed top 93,430 um2 | K47, K15b |
| SLVT share | at most 28% of cells | lane 2.7%, top 1.7% | L13, K15 |
| Routing layers | lanes M1 to M6, top to M7 | lane within M6, top within M7 | L3, K15 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.40% VDD, 0.34% VSS; top 0.73% VDD, 0.80% VSS | L13, K15 |
| DRC and LVS | clean | lane clean; top DRC, LVS and the router's checker clean | L13, K15b |
| Coverage of the RTL | 90% lines and branches | 98.4% lines, 97.5% branches | M4 |
| Power in the workload | none | lane 17.0 mW, top 210.0 mW | L13, K15 |
| Scan shift through every chain | every chain | lane 2 chains, top 18 chains | L13, K15 |

### Closed

- Interface and design specifications, integration notes, and the design
  review table with the reviews of the changed plan, of the macros along
  the north edge, of the test-mode clocking and of the plain trunk rule
  (R6, whose serious finding is open).
- Bit-exact Python reference model and the test cases it writes.
- Full RTL of both levels, with T = 6 chosen by trial synthesis.
- Self-checking testbench of twelve runs, passing at both levels with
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

- The lane at the outline of the targets, 54.864 x 124.2 um at 58.0%,
  signed off (run L13), with `clk_acc` within 6.7 ps of `clk_dp` once
  routed and its port registers padded for hold before routing.
- Review of the outline at the targets (R7), with the grid's M6 pads
  (R7-1) fixed by the lanes' grid of M5 and M6 straps, and review R3-1
  decided on the mean-arrival convention.
- Clock report at SS, TT and FF in both modes, with the gates' enable
  slack and the trunk's coupling counted twice; correlation of the routed
  estimate against the extraction net by net (`make correlation`); port
  arrival at each corner for the integration notes (`make
  port-arrival`); floorplan check of the aspect ratio, the die area and
  utilization within one point. Each is shown failing on a bad input.
- Reset runs of the requirements: each reset alone in mid-traffic, the
  first access after each reset, the minimum lengths alone and together,
  resets of random kind, length and time from random states, a reset
  in every cycle of a register transfer between the clocks, and `rst_n`
  in every cycle around the apply of a window (runs `resets`,
  `ahb_reset`, `reset_crossing` and `reset_random`; the
  plan is in runs/function.rst).
- Per-lane copies of the sweep word address (`hist_addr`), repeaters on
  nets over 120 um, placement buffers kept only from 30% overflow, and a
  full reroute after each repair round of the top's global route.
- The band's demand at the outline of the targets: the lane's abstract
  gives its M6 as the shapes the lane holds, each half of the sweep read
  bus is a chain through its lanes (proved equivalent to the tree, with a
  planted fault that the proof catches), and the global route ends on a
  limit of 300 congested cells, which K21's placement would break with
  8,460 (runs/top_k23.rst).
- The interface specification was read against the RTL for every case
  where requests meet on one address or resource; four places where it
  disagreed with the RTL were corrected to the RTL, and a second reading
  corrected eleven more in the documents, and a third reading made two of
  those true in every case: where the Farrow weights are fitted, and the
  wait states one hclk cycle after a register access ends, whatever that
  cycle holds (runs/function.rst, section 6).
- A review of the band's routing changes (design review, R8) found two
  serious open items, listed below.
- The top's Liberty views carry the clock arrival at the port registers
  from the port-arrival report of their corner (`scripts/liberty_arrival.py`),
  and a report of another corner stops the annotation
  (`make liberty-arrival-fault`).
- The top's global route on the outline of the targets with repair
  (run K26): the first route's segments are kept (stage 6_0), repair
  works on them, every net is routed again, and the trunk and H-tree are
  drawn straight along their row in the routes and the guides. K25's
  repair round did not end because the incremental route under it ran
  without the route's options; with them it stopped on GRT-0183, so the
  repair now runs with no route under it (284 s).
- Repair on the global route kept by the route (runs K28 to K35): only the
  nets that repair and legalisation changed are routed again, and the
  estimate takes layer values fitted to an extraction of the top
  (`make layer-rc-fit`, shown failing on a database without wires). On
  K26's first route the stage ends at setup -4.5 ps, hold +5.8 ps and 4
  slew misses, against -138.3 ps, -13.0 ps and 156 with the full route.

- The sweep read bus in two beats of 128 bits a half, with its review
  (R9) and two planted faults that the bench catches; the first route of
  the outline at the targets then ends with no overflow and no congested
  cell, and the repair stage routes every net again after repair (runs
  K46 and K47).

### Open

- The top on the outline of the targets has not been routed in detail to
  the end. With the two-beat read bus, K47's full route after repair
  converged like the route of the old outline in its first iterations
  (3,166 markers after six against K15b's 1,756), but its later
  iterations took up to 56 minutes each, with one region holding a
  worker for most of each, and it stood at 35 markers after 46
  iterations (7 h 26 min) when the session's end stopped it; K48, the
  same route with a spacing rule on the clock trunk, stood at 18 after
  39 (runs/top_k46.rst). Neither saved a database. Run K49 repeated
  K48 exactly at 12 threads and stood at 18 markers after its 45th iteration, about 5 h after its start when this
  record was made (runs/top_k49.rst); 13 of its 18 markers at the 40th
  iteration were M6 spacing to the supply stacks' pads over the macros
  of lanes 2 and 3, and the rest lay in the slab between x = 150 and
  230 um. A second detailed route on a routed database stops on
  DRT-1231, so the route cannot be resumed after a session ends. The
  marker route stage after it (commit d91add0) ran on a trial with
  planted markers but left five markers of its own on the trunk. The timing, slew, clock report and sign-off of the outline are
  therefore not known. The route of only the changed nets (run K46)
  converged as slowly as with the 256-bit bus (14,829 markers after six
  iterations) and is no longer used.
- The solver's gated clock `clk_sol` is balanced on the placement
  estimate only. On K47's routed estimate it spans 566.8 to 602.4 ps, so
  its latest sinks stand at the 600 ps insertion limit before extraction
  (a probe session that is not committed). With the 256-bit bus the full
  route had drawn its upper nets round the congestion and spread it from
  556.6 to 817.3 ps (run K40).
- The layer values were fitted on run K15b's route on the old outline.
  On K40's route on the outline at the targets the estimate reads the
  worst path 12.2 ps short of the extraction, and a refit gives factors
  within a few percent (runs/top_k40.rst, section 4), so they stand; that
  route still had markers. The top's utilization after repair, 53.2%, is
  0.2 points over the specification's 52% plus one point.
- Each lane's beat select in the read bus (`u_read_bus.select_amplitude`
  and `select_crossing`) drives that lane's 128 links from one register,
  which placement puts near the solver; K46's worst path reaches lane 1's
  links through four buffers and an inverter of fanout 43 (-3.4 ps on the
  estimate). A register copy at each lane has not been tried.
- The trunk and the H-tree route at the plain rule, since the global
  route could not keep the wide, spaced rule over the macros (review R6-1
  and R7-2, open). The flow draws their global routes and guides itself,
  so a spacing rule of 96 nm on M6 and M7 was given to the detailed route
  alone in run K48, on K47's global route, and the top's detailed route
  stage gives it since commit c2533b8 (run K49). The global route still
  plans the trunk at the plain rule, and the clock report with the
  trunk's coupling counted twice waits for an extraction of that route.
- The top's M6 wires over a lane couple into the lane's own nets, which
  neither the lane's sign-off nor the top's timing by the lane's Liberty
  views sees; the flat timing would need an extraction of the merged
  layout (review R8-1, open).
- The global route may end with up to 300 congested cells, a limit that
  does not bound what the detailed route can clear (review R8-4). With
  the two-beat bus the first route and K47's route after repair end with
  none.
- Until then the routed top is run K15b on the old outline: setup -35.6 ps
  on 25 endpoints and hold -9.1 ps on 43 after the swap stage, slew on 255
  pins, flat timing -216.3 ps, die area 93,430 um2 against 90,300 um2,
  and the trunk allowance at 686.4 ps against 600 ps.
- With the kit's layer values the routed estimate reads about 115 ps too
  much slack (K15: -10.6 ps estimated, -125.4 ps extracted). `make
  correlation` traces it to 2.3 times the planned vias (4.2 times on V5)
  and 27% more capacitance on the long nets, 65% of it coupling. Layer
  values fitted on every net of that route (`make layer-rc-fit`) read it
  at -141.5 ps, and the top's repair stage uses them; on K40's route of
  the outline at the targets they read -281.4 ps against -293.5 ps
  extracted (run K40). The correlation of a route without markers is
  still to be recorded.
- Repair after routing that sizes cells and adds buffers is stage 6_4
  (`make eco-sizing-top`, runs K15c to K15e, runs/top_eco.rst), outside
  the chain. On K15b's route it reached 4 router markers on 356 routed
  nets, but 215 unchanged nets lost their wires to a swap made after the
  incremental route had started, which its open-pin check found. The
  committed stage fixes that order; its route was not run again. Sizing
  with the long nets held did not improve setup on the threshold swap's
  -35.6 ps, and the flow's repair stage (6_3) still only swaps
  thresholds.
- The top's leaf groups are balanced by their means on placement
  parasitics and stand 32 ps apart by mean once extracted (run K10).
  Balancing on routed delays is open.
- The top's Liberty views carry the mean clock arrival and its spread at
  the port registers as bus attributes (review R3-1, decided), but have
  not been written from a routed top on the new outline.
- Mutant survivors that no port-level test could separate are listed in
  runs/function.rst and runs/lane_full_pass.rst.

### Freeze

The RTL was frozen at commit 8c1773c.
Coverage (90% of lines and branches) and mutants run in CI on every landing.
The floorplan frozen with it, 456.5 x 204.7 um (93,430 um2), missed the
outline of about 2.5:1 and both utilization targets, so it was re-derived
from the targets and the die-area limit (design specification, section
8.1): 473.9 x 190.1 um (90,080 um2), lanes of 54.864 x 124.2 um. Later
RTL changes need a reason from a report, a review or a failing test. The
changes since the freeze are listed below.

| Change | Reason |
|---|---|
| the lanes' `scan_in` pins pass `crt_scan_gate` cells (AND with `scan_en`) | equivalence and RTL check of run K4: the gates existed only in the layout |
| the register arrays of `crt_calib_regs`, `crt_read_bus` and `crt_solver_ensemble` are packed | RTL check of run K4: synthesis inferred memories from them and widened their words, so 245 register names did not match the RTL |
| the bus clock mux takes the sample root on its test leg, not the `scan_clk` port | shift-mode hold of run K4 (-316 ps between the bus and sample domains) and slew on the 450 um `scan_clk` net to the mux |
| `rst_top_n` has two copies on the same stage, `rst_regs_n` for `crt_calib_regs` and `rst_solver_n` for the solver and its read bus, and each lane's registers in `crt_calib_regs` have their own copy of the registered lane match and field index | setup of run K10: 858 endpoints missed, about 350 of them behind the single reset register and about 290 behind the one address register whose decode spans the band (-198.5 ps) |
| the sequencer drives each lane's `hist_addr` from a register copy of its own (eight copies of the sweep word address), kept apart in synthesis | flat timing of run K15: one register drove `hist_addr` to all eight lanes, and the routed net of bit 6, 290 um from one buffer to six lane pins, reached lane 0 at 1.7 ns of slew (-216.6 ps) |
| each half of the sweep read bus is a chain through its four lanes, from the die's edge towards the solver, with the links kept through synthesis | global route of run K23 on the outline at the targets: the OR tree of each half stood at the half's middle and drew the 256 read-data bits of every lane to it (12,114 overflows after two rounds, 4,129 with the chain) |
| the sweep issues a word every second cycle, and the read bus carries it in two beats of 128 bits (amplitude words, then crossing words), so each half of the bus is 128 wires wide; the solve time grows from 1,278 to 2,302 cycles of the 4,096 allowed | detailed route of run K40 on the outline at the targets: 7,317 of its 8,392 markers lay where the band's horizontal buses, about 450 wires with the read bus's 256 a half, cross the macros of lanes 2 to 4 on the about 470 M6 tracks above them |

`scripts/equiv_change.sh FILE COMMIT` proves one module equivalent to its
version at a commit with Yosys (`equiv_make`, `equiv_simple` and
`equiv_induct` over five cycles). It proves `crt_calib_regs` with the
per-lane copies equivalent to that of commit 0358520 (4,484 of 4,484
points), and leaves 35 points unproven with the planted fault
`tests/faults/regs_lane_index.patch`. The reset copies in `craterellus`
were not proved this way, since the script takes one module without its
submodules; the testbench covers them.

The 256-bit read-bus chain of commit 70bdf9b was proved equivalent to the
tree of commit 00b9135 (1,372 of 1,372 points). The two-beat bus that
replaced it changes the bus's timing, so it has no such proof; the
testbench's window sums cover it, and with the planted fault
`tests/faults/read_chain_lane.patch`, which joins lane 5's beat in lane
4's link, the registers run fails (`window 1 lane 4: ACOUNT 0, expected
128`).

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
