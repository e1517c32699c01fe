# Craterellus-TIC

Craterellus-TIC is the background offset, gain and sampling-skew calibrator of
an 18 GS/s eight-way time-interleaved ADC. It corrects the sixteen 12-bit
samples that arrive in every cycle of the 1.125 GHz sample clock, with a cubic
Farrow fractional-delay filter per sub-converter, and passes them to the
digital down-converter 17 cycles later. In the background it bins the
corrected stream into 32 histogram SRAMs, and a solver steps each lane's
gain, offset and delay towards the eight-lane ensemble after every
accumulation window. It is built in ASAP7 as eight hardened `lane`
partitions (about 24,000 cells each) under the `craterellus` top with its
32 SRAM macros.

![Placed lane, flops coloured by module](runs/pictures/lane_place.png)

The picture shows the placed lane (52.5 x 126.4 um): histogram engines
(green) along the north edge where the memory buses leave, the two Farrow
slots (blue, orange) in the middle and the offset and gain stages (red)
near the converter pins on the south edge.

## Status

The design is **not signed off**. The RTL, the testbench and the flow
through placement stand at full size at both levels. Clock trees, routing,
GDS and the full sign-off runs are open.

The following table compares the specification's targets with what has been
measured so far, and names the run behind each figure (runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Corrected samples per cycle | 16 | 16 | bench workload, B1 |
| Latency, converter to down-converter | at most 20 cycles, equal on all lanes | 17 cycles, spread 0 | bench workload, B1 |
| Solve time, end of accumulation to apply | at most 4,096 cycles | 1,277 cycles | bench workload, B1 |
| Uncounted samples and crossings | 0 | 0 | bench workload, B1 |
| Lane cells (Farrow window T = 6) | about 24,000 | 23,843 synthesized | T1 |
| Clock, setup at SS with 5% OCV | 888.9 ps | lane WNS -17.1 ps, top WNS -52.7 ps (placed, ideal clocks) | P3, P4 |
| Lane utilization | 58% | 54.8% placed | P3 |
| Top utilization | 52% | 50.5% placed | P4 |
| SLVT share | at most 28% | 0% (LVT only so far) | P3, P4 |
| Insertion delay, skew, IR drop, DRC, LVS | see the specification | not measured yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, `common/` (clock gate, clock mux and synchronizer wrappers), `macros/` (memory models) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | test cases, the four-state reset check and planted faults |
| `formal/` | SBY proofs of the histogram engine and the bin rule |
| `constraints/` | SDC of both levels in both modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The flow needs the machine's OpenROAD, OpenSTA, Yosys (with read_slang),
Verilator, Icarus Verilog, SBY with Z3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the installed
`signoff` command, which the project configures in `signoff/` and never
copies or wraps.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | model self-tests, `signoff run --only lock,design,bench` at both levels, the lane flow through global placement, `signoff run --early` at both levels, the floorplan check |
| `make place-lane`, `make place-top` | the flow through detailed placement |
| `make xcheck` | four-state reset check in Icarus |
| `make formal` | SBY proofs |
| `make model` | model self-tests and the test cases |
