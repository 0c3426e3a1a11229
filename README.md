# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Placed layout](runs/layout.png)

The picture is run r10's routed design before fill, cells coloured by unit: lane buffers along the north
edge, lane receivers in their slots below them, the candidate builders, sort, clusterers and
matcher in the middle, and the two cluster stores in the east column. runs/README.rst gives the
colours.

**Status: not signed off.** Release 1.0 is not marked: the latest whole sign-off (run r10) has
not reached SIGNOFF PASS, and its open items follow at the end. The RTL is frozen, and the flow runs
from it to a routed, filled GDS with 16 scan chains, ten clock trees with their clock gates copied
to the leaves, a designed scan enable tree, the tracker columns fixed at their edges and a timing
ECO. signoff/pending lists each miss with its figure.

## Targets and results

Bench figures come from the function checks (`make ci`). Layout figures come from run r10 (verdict SIGNOFF FAIL: drc and slack failed, clocks open, and electrical
failed only on a pending row that nothing failed under, since removed):
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 0b46b87 beside the locked limits,
with an empty build folder (runs/r10_closure.rst, excerpts in runs/r10_timing_excerpts.txt,
figures in runs/signoff.csv), and the project's reports on it. Every flow
stage of that run ran on the flow files of commit 0b46b87.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 42 (`release_latency_cycles`, workload run); the latency budget gives 39 | bench |
| Setup, every clock and corner | 0 ps | **-1.9 ps** in `func` at SS (1 endpoint, a builder path); TT, FF and `shift` met | r10, sign-off |
| Hold, every corner | 0 ps | met in `func` and `shift` at every corner (r09: -23.4 ps on two input ports) | r10, sign-off |
| Signal slew, capacitance | 320 ps | met (r09: 8 pins over at SS, 94 at FF) | r10, sign-off |
| Clock pin slew | 60 ps at TT | **97.3 ps**, 29 pins (r09: 81.6 ps, 15 pins) | r10, sign-off |
| Static IR drop | 3% per rail | within the limit at 83.2 mW; macro power is the specification's estimate | r10, sign-off |
| DRC | no class beyond a stock block's | **2 markers of V1.S.2** (V1 corner spacing), in 89 of 442 windows; LVS clean, router 0 | r10, sign-off |
| Equivalence, crossings, bench on both netlists, IR drop, power grid | pass | pass | r10, sign-off |
| Clock insertion, clk_core | 350 ps | 331.6 ps at SS, 241.4 at FF (r09: 469.6 and 330.7) | r10, `make reports` |
| Clock insertion, clk_cfg from the clk_core pin | 420 ps | 338.3 ps at SS, 237.7 at FF (r09: 576.8 and 353.5) | r10, `make reports` |
| Clock skew | 80 ps | lanes 12.8 to 24.6 ps at SS; **clk_core 101.6 ps** at SS, **84.3** at FF; **clk_cfg 87.8 ps** at SS, 79.9 at FF; **between clk_core and clk_cfg leaves 108.2 ps** at SS, **83.6** at FF | r10, `make reports` |
| Gray bus bit delay | 600 ps | at most 102.5 ps at SS, 52.0 at FF | r10, `make reports` |
| Gray bus spread | 150 ps | at most 14.7 ps at SS, 7.2 at FF | r10, `make reports` |
| SLVT share | 32% of cells or less | 21.17% of 134,272 cells | r10, `make reports` |
| Placed cells | about 50,000 (estimate) | 134,272 in the final database, 118,295 synthesized | r10 |
| Outline | at most 41,991 um2, 1.6:1, 46% starting utilization | 259.2 x 162.0 um (41,990.4 um2), 53.97% after routing | r10, `make reports` |

The cell count is 2.3 times the estimate at synthesis and 2.7 times after routing, where hold
repair added about 6,500 buffers (4,165 after the trees, 2,190 in shift, 178 at global route). The
two candidate builders hold about half of the logic: their 28-entry tables, with 112 window
compares a cycle, do not shrink with `CANDIDATES`, which is therefore set to 6, its lowest allowed
value. runs/r01_first_synthesis.rst and runs/r03_timing_repair.rst give the counts and what was cut.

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
| `make congestion RUN=name` | draws runs/congestion.png, the congestion map at global route |
| `make pin_order RUN=name` | writes doc/pin_order.rst from the final database, checking that the tracker bits match on the west and east edges |
| `make excerpts RUN=name` | cuts the worst paths, clock tree and Gray bus summaries of a sign-off run into runs/NAME_timing_excerpts.txt and refreshes the tables of doc/integration.rst |
| `make check_floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `python3 model/check_matcher.py` | checks the matcher against a brute-force search |
| `python3 model/make_cases.py` | regenerates the bench's cases under tests/cases/ |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files. A
stage reruns when the content of one of its inputs changes. The flow runs at 8 threads, and a
whole run to GDS takes about three hours, most of it in hold repair and detailed routing.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, physical design, integration guide, pin order, design review table |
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
RTL of every unit at full size (frozen; only assertion blocks changed since), the top-level bench
(twelve runs and seven extra runs from random register starts and with clk_scan running, all
passing, also on both netlists), coverage and mutants in CI, the constraints of both modes with
every exception's reason, the four-state simulation, the scan shift simulation of the routed
netlist with the `shift_scan_enable_high` assertion behind the shift-mode exception, and the flow
from RTL to a routed GDS with hold met in both modes, slew met, LVS clean, equivalence proved, IR
drop within its limit, the Gray buses within their bounds, and both clock insertion targets met.

Open, each with its figure in signoff/pending:

- setup at SS misses by 1.9 ps on one builder path after the threshold-voltage ECO, which has no
  faster flavour left for it;
- two V1 corner-spacing markers (V1.S.2) that the detailed router does not model;
- clock skew: clk_core 101.6 ps and clk_cfg 87.8 ps at SS, and 108.2 ps between their leaves,
  against 80. The gate copies at the leaves removed the delay buffers (insertion 469.6 to 331.6 ps),
  but a gated register still sees the gate as one more stage, and the trunk of equal length to
  taps that the budget in doc/physical_design.rst asks for is not built;
- clock pin slew at TT, 97.3 ps on 29 pins against 60 (r09: 81.6 ps on 15): the leaf split does
  not yet cover the nets that the gate copies drive;
- hold buffers: most go on scan links between flops on different leaves (runs/r10_clock_tree_structure.rst);
  ordering the chains by leaf after the trees is not done. Hold buffers after routing were tried
  and not kept, because the incremental detailed route runs at a full route's memory
  (runs/r10_hold_eco_trial.rst);
- the functional Liberty views carry no timing for the ports on clk_cfg, which OpenROAD's timing
  model drops for a clock generated inside the block (doc/integration.rst);
- the cell count is 2.7 times the estimate after routing.
