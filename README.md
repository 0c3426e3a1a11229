# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Placed layout](runs/layout.png)

The picture is the placement of run r07, cells coloured by unit: lane buffers along the north
edge, lane receivers in their slots below them, the candidate builders, sort, clusterers and
matcher in the middle, and the two cluster stores in the east column. runs/README.rst gives the
colours.

**Status: not signed off.** The RTL is frozen, and the flow runs from it to a routed GDS with
scan chains and clock trees. The first whole sign-off of that layout is the state that
signoff/pending records, item by item.

## Targets and results

Bench figures come from `make ci`. Layout figures come from run r07 (commit 433f1d9), the first
pass to a routed layout; runs/README.rst lists every run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 39 by the latency budget at 6 slots; the RTL assertion held in every bench run | bench |
| Setup at SS, every clock | 0 ps | -9.6 ps (TNS -37.5 ps) at global route, after repair | r07 |
| Hold at SS and FF | 0 ps | -49 ps at global route, on the combinational `axi_awready` and `axi_wready` | r07 |
| Clock skew | 80 ps | lane clocks 28 to 41 ps; clk_core and clk_cfg over 100 ps | r07, clock tree stage |
| Insertion delay | 350 ps core and lanes, 420 ps cfg | lanes 137 to 152 ps; clk_core 496 ps; clk_cfg 904 ps from the clk_core pin | r07, clock tree stage |
| Gray bus bit delay | 600 ps | see signoff/pending | |
| Gray bus spread | 150 ps | see signoff/pending | |
| SLVT share | 32% of cells or less | 22.3% at synthesis | r07 |
| Static IR drop | 3% per rail | see signoff/pending | |
| Placed cells | about 50,000 (estimate) | 116,886 synthesized | r07 |
| Outline | 1.6:1, 46% starting utilization | 259.2 x 162.0 um, 46.0% | r07, frozen |

The cell count is 2.3 times the estimate. The two candidate builders hold about half of it: their
28-entry tables, with 112 window compares a cycle, do not shrink with `CANDIDATES`, which is
therefore set to 6, its lowest allowed value. runs/r01_first_synthesis.rst and
runs/r03_timing_repair.rst give the counts and what was cut.

## RTL freeze

The RTL is frozen at commit 15f1f31. Its first synthesis gave 116,886 cells and 10 macros, which
at 46% utilization and 1.6:1 fix the outline:

| Figure | Value |
|---|---|
| Die | 259.200 x 162.000 um |
| `die_area_um2` | 41,990.4 |
| Core | 251.370 x 157.680 um |

flow/scripts/floorplan.tcl holds the core at this size. From now on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## What you need

- `signoff`, the sign-off command installed on the machine. It is the project's sign-off: only its
  verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
  KLayout's Python module in `$PYTHON_EXE`, Verilator, Icarus Verilog, Python 3, `jq` and `make`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage checks, the reference model's checks, the flow through placement, timing repair and scan stitching, the early sign-off of the stitched database, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make route` | the flow stages, each saving a database under build/flow/ |
| `make final`, `make gds`, `make views` | the final database, netlists, parasitics and timing reports, the GDS, and the hand-off views under build/flow/views/ |
| `make signoff` | rebuilds what has changed up to the GDS, runs the project's reports, the four-state and scan shift simulations and the views, then `signoff run` with every check |
| `make reports` | Gray bus delay and spread, clock insertion and skew at both corners, SLVT share and outline, on the final database |
| `make four_state` | the four-state simulation of the RTL from reset (Icarus) |
| `make scan_shift` | shifts a pattern through every chain of a netlist (`SCAN_NETLIST=`) |
| `make picture` | draws runs/layout.png |
| `make check_floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `python3 model/check_matcher.py` | checks the matcher against a brute-force search |
| `python3 model/make_cases.py` | regenerates the bench's cases under tests/cases/ |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files. A
stage reruns when the content of one of its inputs changes. The flow runs at 8 threads, and a
whole run to GDS takes about three hours, most of it in hold repair and detailed routing.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, physical design, design review table |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' simulation models |
| tb/ | top-level testbench, the four-state and scan shift benches, and their guide |
| model/ | reference model and case generator |
| tests/cases/ | generated bench cases |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | synthesis settings and the Tcl stages |
| scripts/ | floorplan check, project reports, simulations and the layout picture |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, run records, layout picture and report excerpts |

## Closed and open

Closed: the specification, interface and review table, the reference model and its cases, the
RTL of every unit at full size (frozen), the top-level bench (twelve runs, all passing), the
constraints of both modes, the four-state simulation (passes), and the flow from RTL through
placement, 16 stitched scan chains, ten clock trees, repair at both corners and global routing
with no overflow.

Open, each with its figure in signoff/pending:

- clk_core and clk_cfg miss their insertion and skew targets (runs/r06_clock_tree_trials.rst);
- setup and hold are not met at global route, and the hold repair after the trees takes about
  5,600 buffers, most of them on scan paths;
- the cell count is 2.3 times the estimate;
- the tracker pipeline's flops are not held in their west and east columns;
- no congestion picture: OpenROAD's GUI cannot save an image on this machine (GUI-0078), so the
  run records quote the router's congestion table instead.
