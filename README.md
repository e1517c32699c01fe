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

![Placed top: eight lanes along the south edge, 32 macros and the top band](runs/pictures/top_place.png)

The picture shows the placed top (run P7, commit 8c1773c): the eight lane blocks along the
south edge, each lane's four histogram macros above it in two facing pairs,
and the band of top cells (solver and register file in the middle).

## Status

The **lane partition is signed off**: the installed `signoff` gave
`SIGNOFF PASS lane` on commit 3ef1710 (run L3, 28 checks passed, the rest
not applicable). The **top level is not signed off**. It stands placed with
its scan chains, clock trunk and trees and timing repair, but its global
routing overflowed at the lanes' north edge and under the macros and was
stopped (run K1), so the top has no GDS and no sign-off run yet.

The following table compares the specification's targets with the figures
measured so far. Each figure names its run, and the run table
(runs/README.rst) gives the commit of each run: 3ef1710 for the lane's
sign-off, 2c8b452 for the top's back end and 8c1773c or 9048b40 for the
bench, coverage and mutants.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Corrected samples per cycle | 16 | 16 | B1, L3 |
| Latency, converter to down-converter | at most 20 cycles, equal on all lanes | 17 cycles, spread 0 | B1, L3 |
| Solve time, end of accumulation to apply | at most 4,096 cycles | 1,278 cycles | B1, L3 |
| Uncounted samples and crossings | 0 | 0 | B1, L3 |
| Lane size (Farrow window T = 6) | about 24,000 cells | 23,880 cells synthesized | T1 |
| Lane setup and hold, SS and FF, both modes, 5% OCV | 888.9 ps | setup +22.1 ps, hold +2.0 ps (sign-off, extracted) | L3 |
| Top setup and hold | 888.9 ps | setup -48.5 ps (one scan path), hold +6.6 ps after the tree, placement parasitics | K1 |
| Insertion delay from the corner pin | at most 600 ps | 602 to 628 ps on placement parasitics (lane's own tree 143 to 158 ps extracted) | K1, L3 |
| Skew across a lane and its macros | at most 100 ps | 17 to 33 ps on placement parasitics | K1 |
| Utilization | lanes 58%, top 52% | lane 55.5% placed (59.5% with tree and repair), top 50.3% placed | P3, L3, P7 |
| Channels between lanes | at most 12 um | 4 um | P7 |
| SLVT share | at most 28% of cells | lane 2.9% | L3 |
| Routing layers | lanes M1 to M6, top to M7 | lane within M6 (sign-off routing check) | L3 |
| Static IR drop | 1.0% lane, 2.0% top | lane 0.38% | L3 |
| DRC and LVS | clean | lane clean (36 of 78 windows, as the sign-off checks) | L3 |
| Coverage of the RTL | 90% lines and branches | 98.3% lines, 97.4% branches | C1 |

### Closed

- Interface and design specifications, integration notes, and the design
  review table with the second review of the changed plan.
- Bit-exact Python reference model and the test cases it writes.
- Full RTL of both levels, with T = 6 chosen by trial synthesis.
- Self-checking testbench of ten runs, passing at both levels with
  coverage and mutants.
- SBY proofs of the histogram engine's word forwarding and of the bin rule.
- Constraints of both levels in both modes, and the flow through placement
  at both levels on a floorplan derived from the measured areas.
- The lane from placement to GDS and views, with its scan shift test, and
  its sign-off (SIGNOFF PASS).
- The floorplan check, the four-state reset check and the lane's scan shift
  test, each shown to fail on a bad input.

### Open

- Top: global routing overflow (129,328 on the first pass of run K1). The
  trials of run K2 show it is horizontal demand over the macros, where only
  M6 runs horizontally within the top's M7 limit; a row-free gap on a track
  grid halves it (60,592) but does not converge. The band's horizontal
  buses must move above the macros. Insertion is 8 to 28 ps over 600 ps on
  placement parasitics. Detailed routing, GDS, views and the top's sign-off
  have not run.
- Lane origins at the top lie off the site and track grid (review R3-4),
  which adds to the pin access problem at the lanes' north edge.
- The converter input's reference (review R3-1): the block relies on the
  chip balancing the converter's launch to the port registers' mean
  arrival.
- Flat timing across the hierarchy and the scan shift test of the top's
  chains have not run.
- The top synthesizes to 44,369 logic cells against the size check's 45,000
  (1.5 times the planned 30,000), three times the plan's estimate, mostly in
  the register file and solver.
- Mutant survivors that no port-level test could separate are listed in
  runs/function.rst and runs/lane_full_pass.rst.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, `common/` (clock gate, clock mux and synchronizer wrappers), `macros/` (memory models) |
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
| `make gds-lane`, `make views-lane` | the lane through routing to GDS, and its abstract, Liberty per corner, netlist and SPEF |
| `make scan-test-lane` | shifts a pattern through both lane chains of the final netlist |
| `make route-top`, `make clock-report` | the top's scan, tree, repair and routing, and the per-lane clock report (both fail at present) |
| `make signoff` | every level to GDS and the installed sign-off; the lane's part passes, the top's fails at routing |
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan targets on a placed database |
| `make xcheck` | four-state reset check in Icarus |
| `make formal` | SBY proofs |
| `make model` | test cases and model self-tests |
