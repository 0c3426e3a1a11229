# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Placed layout](runs/layout.png)

The picture is run r09's routed design before fill, cells coloured by unit: lane buffers along the north
edge, lane receivers in their slots below them, the candidate builders, sort, clusterers and
matcher in the middle, and the two cluster stores in the east column. runs/README.rst gives the
colours.

**Status: not signed off.** The RTL is frozen, and the flow runs from it to a routed, filled GDS
with 16 scan chains, ten clock trees and a timing ECO. The latest whole sign-off (run r09) ends in
SIGNOFF FAIL: setup is met in both modes at every corner, and every layout, deck, logic and
function check passes. The misses are hold on two input ports (-23 ps at worst), clock pin slew on
the cfg tree, signal slew on a few long nets, and the clock insertion and skew targets of clk_core
and clk_cfg. signoff/pending lists each with its figure.

## Targets and results

Bench figures come from `make ci`. Layout figures come from run r09: `make signoff` in a fresh
clone of commit 990f9be with an empty build folder, resumed at the ECO stage with commit 3d201ec
(runs/r09_clean_pass.rst, with excerpts in runs/r09_signoff_excerpts.txt and the figures in
runs/signoff.csv), and the project's reports on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 39 by the latency budget at 6 slots; the RTL assertion held in every bench run | bench |
| Setup, every clock and corner | 0 ps | +10.1 ps in `func` at SS, +151.8 at TT, +215.5 at FF; +297.7 ps in `shift` at SS | r09, sign-off |
| Hold, every corner | 0 ps | **-4.9 ps** in `func` at SS, **-12.1 ps** at FF (143 endpoints); **-23.2 ps** in `shift` at SS, **-23.4 ps** at FF; all from `scan_in[9]` or `readout_ready` | r09, sign-off |
| Clock pin slew | 60 ps at TT | **81.6 ps**, 15 pins of the cfg tree | r09, sign-off |
| Signal slew | 320 ps | **8 pins over at SS**, 24 at TT, 94 at FF | r09, sign-off |
| Clock skew | 80 ps | lane clocks 10.7 to 24.4 ps; **clk_core 421.4 ps** counting the divider flop; clk_cfg 52.3 ps | r09, `make reports` at SS |
| Insertion delay | 350 ps core and lanes, 420 ps cfg | lanes 139.9 to 155.4 ps; **clk_core 469.6 ps**; **clk_cfg 576.8 ps** from the clk_core pin (330.7 and 353.5 ps at FF) | r09, `make reports` at SS |
| Gray bus bit delay | 600 ps | at most 93.6 ps | r09, `make reports` |
| Gray bus spread | 150 ps | at most 10.1 ps | r09, `make reports` |
| SLVT share | 32% of cells or less | 20.59% of 134,942 placed cells | r09, `make reports` |
| Static IR drop | 3% per rail | within the limit at 81.4 mW; macro power is the specification's estimate | r09, sign-off |
| DRC, LVS, routing | no violation | none | r09, sign-off |
| Placed cells | about 50,000 (estimate) | 134,942 placed, 116,886 synthesized | r09 |
| Outline | 1.6:1, 46% starting utilization | 259.2 x 162.0 um, 46.0%, 53.7% after routing | r09, frozen |

The cell count is 2.3 times the estimate at synthesis and 2.7 times after routing, where hold
repair added about 6,000 buffers. The two candidate builders hold about half of it: their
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
| `make congestion RUN=name` | draws runs/congestion.png, the congestion map at global route |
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
RTL of every unit at full size (frozen), the top-level bench (twelve runs, all passing, also on
both netlists), coverage (99.8% of lines, 99.7% of branches) and mutants in CI, the constraints of
both modes, the four-state simulation, the scan shift simulation of the routed netlist, and the
flow from RTL to a routed GDS with no router violation, no DRC or LVS error, equivalence proved,
IR drop within its limit and the Gray buses within their bounds.

Open, each with its figure in signoff/pending:

- hold on `scan_in[9]` and `readout_ready` in both modes (at most -23.4 ps). The ECO swaps
  threshold voltages only, so a hold buffer after routing, which needs its nets rerouted, is not
  in the flow yet. A detailed route in a fresh session reroutes every net (r08), so the buffers
  must come before detailed routing or with a reroute in the same session;
- clk_core misses its insertion target at SS and its skew target, and clk_cfg its insertion target.
  The tree builder delays the ungated core registers to match the gated branches, and the trials
  in runs/r06_clock_tree_trials.rst did not remove that;
- clock pin slew at TT on the cfg tree (81.6 ps against 60);
- signal slew on 8 pins at SS and 94 at FF, on long nets and the scan enable of lane 2;
- the shift-mode false path between scan flops (constraints/shift.sdc) has no proof or bench
  assertion of its own yet; the sign-off's exceptions check notes that it needs one;
- r09 ran from a clone outside the project's usual parent folder, so its `lock` check read N/A;
  `make ci` runs `lock` from the checkout;
- with both corners loaded, the flow's hold repair sees the divided clock's slow latency at the
  fast corner and adds hold buffers that sign-off does not need (5,537 after the trees);
- the placer leaves the south band of the core nearly empty and fills M2 over the placed area
  (runs/congestion.png);
- the cell count is 2.3 times the estimate, and the tracker pipeline's flops are not held in
  their west and east columns.
