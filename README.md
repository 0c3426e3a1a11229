# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Placed layout](runs/layout.png)

The picture is run r11's routed design before fill, cells coloured by unit: lane buffers along the north
edge, lane receivers in their slots below them, the candidate builders, sort, clusterers and
matcher in the middle, and the two cluster stores in the east column. runs/README.rst gives the
colours.

**Status: not signed off.** Release 1.0 is not marked: the latest whole sign-off (run r11) has
not reached SIGNOFF PASS. Run r12 (commit 9edfe16: short clock leaves weighed by their gate
copies, a last hold pass at global route, hold swaps of launching registers and V1 keep-outs
around the clock gates' pin cuts) is routed with 0 router violations, but its sign-off had not
finished when its session ended, so every figure below is still r11's (runs/r12_closure.rst). Setup is now met in both modes at every corner; hold misses by 3.0 ps
at FF on six endpoints, two V1.S.2 markers remain, and the clk_core insertion and skew at SS and
the clock pin slew are open, each with its figure at the end and in signoff/pending. The RTL is
frozen, and the flow runs from it to a routed, filled GDS with 16 scan chains, ten clock trees
with their clock gates copied to the leaves and their leaves balanced, a designed scan enable
tree, the tracker columns fixed at their edges and a timing ECO by threshold voltage.

## Targets and results

Bench figures come from the function checks (`make ci`). Layout figures come from run r11 (verdict SIGNOFF FAIL: 25 passed; slack failed on hold at FF; drc and clocks open):
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone beside the locked limits, with an empty
build folder, recorded at commit e751e3e; its stages ran on the flow files of 71e6520, f63787e and
f72d5e4, which equal those of e751e3e (runs/r11_closure.rst, excerpts in
runs/r11_timing_excerpts.txt, figures in runs/signoff.csv), and the project's reports on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 42 (`release_latency_cycles`, workload run); the latency budget gives 39 | bench |
| Setup, every clock and corner | 0 ps | met in `func` and `shift` at every corner; the ECO took SS from -15.2 to +10.5 ps on the extracted wires with 57 swaps (r10: -1.9 ps at SS) | r11, sign-off |
| Hold, every corner | 0 ps | **-3.0 ps** in `func` at FF (6 endpoints, `u_vertex_tap.entry_hypotheses[592]_reg` to `u_matcher.held_hypotheses_q[82]_reg/D`) and **-1.6 ps** in `shift` at FF (1 endpoint); met at SS and TT (r10: met everywhere) | r11, sign-off |
| Signal slew, capacitance | 320 ps | met | r11, sign-off |
| Clock pin slew | 60 ps at TT | **155.2 ps**, 89 pins, on leaves of the tree builder with gate copies among their loads (r10: 97.3 ps, 29 pins on gate copies' nets) | r11, sign-off |
| Static IR drop | 3% per rail | within the limit at 85.9 mW; macro power is the specification's estimate | r11, sign-off |
| DRC | no class beyond a stock block's | **2 markers of V1.S.2** (V1 corner spacing), in 89 of 442 windows, at other places than r10's; LVS clean, router 0 | r11, sign-off |
| Equivalence, crossings, bench on both netlists, IR drop, power grid | pass | pass | r11, sign-off |
| Clock insertion, clk_core | 350 ps | **384.5 ps** at SS, 266.3 at FF (r10: 331.6 and 241.4) | r11, `make reports` |
| Clock insertion, clk_cfg from the clk_core pin | 420 ps | 342.3 ps at SS, 216.8 at FF (r10: 338.3 and 237.7) | r11, `make reports` |
| Clock skew | 80 ps | lanes 11.1 to 24.2 ps at SS; **clk_core 100.5 ps** at SS, 66.2 at FF; clk_cfg 31.3 ps at SS, 26.1 at FF; between clk_core and clk_cfg leaves 73.5 ps at SS, 75.6 at FF (r10: 101.6, 87.8 and 108.2 at SS) | r11, `make reports` |
| Gray bus bit delay | 600 ps | at most 91.2 ps at SS, 46.2 at FF | r11, `make reports` |
| Gray bus spread | 150 ps | at most 12.5 ps at SS, 6.0 at FF | r11, `make reports` |
| SLVT share | 32% of cells or less | 21.05% of 135,871 cells | r11, `make reports` |
| Placed cells | about 50,000 (estimate) | 135,871 in the final database, 118,295 synthesized | r11 |
| Outline | at most 41,991 um2, 1.6:1, 46% starting utilization | 259.2 x 162.0 um (41,990.4 um2), 54.70% after routing | r11, `make reports` |

The cell count is 2.3 times the estimate at synthesis and 2.7 times after routing, where hold
repair added about 8,150 buffers (6,818 after the trees, 1,033 in shift, 302 at global route) and
the leaf balancing 1,149. The two candidate builders hold about half of the logic: their 28-entry
tables, with 112 window compares a cycle, do not shrink with `CANDIDATES`, which is therefore set
to 6, its lowest allowed value. runs/r01_first_synthesis.rst and runs/r03_timing_repair.rst give
the counts and what was cut.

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
whole run to GDS took about four and a half hours in r11, most of it in hold repair, global route
repair and detailed routing.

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
from RTL to a routed GDS with setup met in both modes at every corner, signal slew met, LVS
clean, equivalence proved, IR drop within its limit, the Gray buses within their bounds, the
clk_cfg insertion and skew met, and the skew between the clk_core and clk_cfg leaves met.

Open, each with its figure in signoff/pending:

- hold at FF: -3.0 ps in `func` on 6 endpoints and -1.6 ps in `shift` on 1, all into
  `u_matcher.held_hypotheses_q` from `u_vertex_tap.entry_hypotheses[592]_reg`. Global route ended
  at -3.5 ps after its incremental reroute, and the hold swaps after routing found no cell to
  slow on these paths;
- two V1 corner-spacing markers (V1.S.2) that the detailed router does not model (r10 had two
  elsewhere). Both are the router's own V1 on an ICGx8DC CLK pin next to the cell's own V1; the
  flow puts V1 keep-outs around the gates' pin cuts from r12 on, not yet judged by the deck;
- clock pin slew at TT, 155.2 ps on 89 pins against 60 (r10: 97.3 ps on 29). The smaller gate
  groups cleared the gate copies' own nets, but the tree builder's leaves now carry more gate
  clock pins: the worst, `clkbuf_leaf_141_core_clock`, drives 31 pins and 79 fF, under the 50 um
  span at which the flow splits a leaf, so it is not split;
- clk_core at SS: insertion 384.5 ps against 350 and skew 100.5 ps against 80. Three structures
  are recorded: gates hung at the leaf inputs (D1) and in their placeholders' places (D2) in r10,
  and the leaf balancing of r11 (D3), which met the clk_cfg skew and the skew between the two
  domains but drew its window on estimated wires, which the routed wires did not keep, and lifted
  the insertion with the early leaves (runs/r11_closure.rst). The trunk of equal length to taps
  that the budget in doc/physical_design.rst asks for is not built;
- hold buffers: most go on scan links between flops on different leaves (runs/r10_clock_tree_structure.rst);
  ordering the chains by leaf after the trees is not done. Hold buffers after routing were tried
  and not kept, because the incremental detailed route runs at a full route's memory
  (runs/r10_hold_eco_trial.rst); the hold swaps to slower flavours after routing found no cell to
  swap in r11;
- the functional Liberty views carry no timing for the ports on clk_cfg, which OpenROAD's timing
  model drops for a clock generated inside the block (doc/integration.rst);
- the cell count is 2.7 times the estimate after routing.
