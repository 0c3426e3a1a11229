# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Placed layout](runs/layout.png)

The picture is the placement of run r05, cells coloured by unit: lane buffers
along the north edge, lane receivers in their slots below them, the candidate builders, sort,
clusterers and matcher in the middle, and the two cluster stores in the east column. runs/README.rst
gives the colours.

**Status: not signed off.** The design is at its trial netlist: specification, RTL, testbench,
constraints and a placed, setup-repaired database with scan flops on the designed floorplan.
Scan chains, the clock trees, routing and the full sign-off are not built yet.

## Targets and results

Bench figures come from `make ci` on a clean clone of commit db48d25, and layout figures from run
r05 on commit b7e0a03, which that same CI run rebuilt to the same slack (runs/README.rst lists
every run).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 39 by the latency budget at 6 slots; the RTL assertion held in every bench run | bench |
| Setup at SS, every clock | 0 ps | +5.0 ps after placement with scan flops, ideal clocks, no routing | r05 |
| Hold at SS and FF | 0 ps | not measured (no clock tree) | |
| Clock skew | 80 ps | not measured (no clock tree) | |
| Insertion delay | 350 ps core and lanes, 420 ps cfg | not measured (no clock tree) | |
| Gray bus bit delay | 600 ps | 68 to 76 ps at placement, ideal clocks, no script yet | r02 |
| Gray bus spread | 150 ps | not measured | |
| SLVT share | 32% of cells or less | 22.7% | r05 |
| Static IR drop | 3% per rail | not measured | |
| Placed cells | about 50,000 (estimate) | 118,835 plus 5,648 taps | r05 |
| Outline | 1.6:1, 46% starting utilization | 259.2 x 162.0 um, 46.0% | r05 |

The cell count is 2.4 times the estimate. The two candidate builders hold about half of it: their
28-entry tables, with 112 window compares a cycle, do not shrink with `CANDIDATES`, which is
therefore set to 6, its lowest allowed value. runs/r01_first_synthesis.rst and
runs/r03_timing_repair.rst give the counts and what was cut.

## What you need

- `signoff`, the sign-off command installed on the machine. It is the project's sign-off: only its
  verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
  Verilator, Icarus Verilog, Python 3, `jq` and `make`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants checks, the reference model's checks, the flow through placement and setup repair, the early sign-off on the placed database, and the floorplan check (about 18 minutes on 8 threads) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/flow/ |
| `make picture` | draws runs/layout.png from the placed database |
| `make check_floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `python3 model/check_matcher.py` | checks the matcher against a brute-force search |
| `python3 model/make_cases.py` | regenerates the bench's cases under tests/cases/ |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' simulation models |
| tb/ | top-level testbench and its guide |
| model/ | reference model and case generator |
| tests/cases/ | generated bench cases |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | synthesis settings and the Tcl stages |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, run records, layout picture and report excerpts |

## Closed and open

Closed: the specification, interface and review table, the reference model and its cases, the
RTL of every unit at full size, the top-level bench (twelve runs, all passing), the constraints
of both modes (the early sign-off passes on the placed database), and the flow to a placed and
setup-repaired database with scan flops on the designed floorplan.

Open, each with its figure in signoff/pending:

- scan: every flop is a scan flop, but no chain is stitched;
- clock trees, routing, GDS and the full sign-off;
- the project's own scripts for the Gray buses, clock trees, SLVT share, a four-state simulation
  and the scan shift simulation;
- the tracker pipeline's flops are not held in their west and east columns;
- the `test_mode` net of the clock multiplexers has 1.07 ns of slew;
