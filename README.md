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

The picture shows the placed top (run P7): the eight lane blocks along the
south edge, each lane's four histogram macros above it in two facing pairs,
and the band of top cells (solver and register file in the middle).

## Status

The design is **not signed off**. Both levels stand at full size through
placement, with placed timing met at the top and 17 ps short in the lane.
Clock trees, routing, GDS and the full sign-off runs are open. Figures below
come from commit 8c1773c unless the run table says otherwise.

The following table compares the specification's targets with the figures
measured so far. Each figure names its run (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Corrected samples per cycle | 16 | 16 | B1 |
| Latency, converter to down-converter | at most 20 cycles, equal on all lanes | 17 cycles, spread 0 | B1 |
| Solve time, end of accumulation to apply | at most 4,096 cycles | 1,278 cycles | B1 |
| Uncounted samples and crossings | 0 | 0 | B1 |
| Lane size (Farrow window T = 6) | about 24,000 cells | 23,880 cells synthesized | T1 |
| Setup at SS, 5% OCV, 27 ps uncertainty | 888.9 ps | lane -17.1 ps, top +6.9 ps (placed, ideal clocks) | P3, P7 |
| Hold at FF | 8 ps uncertainty | lane -19.6 ps on the padded macro-bus outputs, top +3.4 ps (placed) | P3, P7 |
| Utilization | lanes 58%, top 52% | lane 55.5%, top 50.3% (placed) | P3, P7 |
| Channels between lanes | at most 12 um | 4 um | P7 |
| SLVT share | at most 28% of cells | 0% (LVT only so far) | P3, P7 |
| Coverage of the RTL | 90% lines and branches | 98.3% lines, 97.4% branches | C1 |
| Insertion delay, skew, IR drop, DRC, LVS | see the specification | not measured yet | |

### Closed

- Interface and design specifications, integration notes and the design
  review table, with the four further review cases settled.
- Bit-exact Python reference model and the test cases it writes.
- Full RTL of both levels, T = 6 chosen by trial synthesis.
- Self-checking testbench of ten runs, passing `signoff run --only
  lock,design,bench` at both levels, with coverage and mutants passing at
  the top.
- SBY proofs of the histogram engine's word forwarding and of the bin rule.
- Constraints of both levels in both modes; the flow through placement at
  both levels on a floorplan derived from the measured areas; the
  floorplan check and the four-state reset check, each shown to fail on a
  bad input.

### Open

- Clock trees (trunk, regional gates, lane branch matching), routing, GDS,
  hand-off views from routed layouts, and the full sign-off of both levels.
- The scan shift simulation and flat timing across the hierarchy.
- The top synthesizes to 44,369 logic cells against the size check's
  45,000 (1.5 times the planned 30,000), three times the plan's estimate,
  mostly in the register file and solver.
- Mutant survivors that no port-level test could separate are listed in
  runs/function.rst.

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
| `make check-floorplan-lane`, `make check-floorplan-top` | floorplan and scan targets on a placed database |
| `make xcheck` | four-state reset check in Icarus |
| `make formal` | SBY proofs |
| `make model` | test cases and model self-tests |
