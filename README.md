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

**Status: not signed off.** Release 1.0 is not marked: the latest whole sign-off, run r12 (commit
9edfe16: short clock leaves weighed by their gate copies, a last hold pass at global route, hold
swaps of launching registers and V1 keep-outs around the clock gates' pin cuts), gave SIGNOFF
FAIL with 24 groups passed (runs/r12_closure.rst). DRC is clean (no V1.S.2 marker left), clock pin
slew is met, and setup is met in both modes at every corner. Open: hold on one port path at FF
and TT, one pin over the slew limit at SS, and, in the project's clock tree report, the clk_core
insertion at SS (359.9 ps against 350) and the skew between the clk_core and clk_cfg leaves at FF
(86.4 ps against 80). Each stands with its figure at the end and in signoff/pending. The RTL is
frozen, and the flow runs from it to a routed, filled GDS with 16 scan chains, ten clock trees
with their clock gates copied to the leaves and their leaves balanced, a designed scan enable
tree, the tracker columns fixed at their edges and a timing ECO. From commit 80d221c the ECO also
takes delay pads off late clock leaves, pads the hold misses at FF and upsizes slew drivers, with
an incremental route; its run r13 is not yet recorded here.

## Targets and results

Bench figures come from the function checks (`make ci`). Layout figures come from run r12 (verdict SIGNOFF FAIL: 24 passed; failed: slack on hold at FF and TT, electrical on one slew pin, and drc and clocks only on their pending rows, which had nothing left under them):
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone beside the locked limits at commit
9edfe16, its stages before the clock trees reused from r11 (equal inputs), its sign-off command
run again in the next session on the same databases (runs/r12_closure.rst, figures in
runs/signoff.csv, excerpts in runs/r12_timing_excerpts.txt), and the project's reports on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 42 (`release_latency_cycles`, workload run); the latency budget gives 39 | bench |
| Setup, every clock and corner | 0 ps | met in `func` and `shift` at every corner, +10.0 ps at SS after the ECO's 40 swaps (r11: +10.5) | r12, sign-off |
| Hold, every corner | 0 ps | **-6.4 ps** in `func` at FF, **-12.2 ps** in `shift` at FF and **-3.0 ps** in `shift` at TT, each on one endpoint, `scan_in[15]` to `u_readout.readout_data[6]_reg/SI`; met elsewhere (r11: -3.0 ps func FF on 6 endpoints) | r12, sign-off |
| Signal slew, capacitance | 320 ps | **338.8 ps** at SS on one pin, `g_arm[1].u_builder.slot_reference_q[83]_reg/D`, in both modes; capacitance met | r12, sign-off |
| Clock pin slew | 60 ps at TT | met (r11: 155.2 ps on 89 pins) | r12, sign-off |
| Static IR drop | 3% per rail | within the limit at 90.4 mW; macro power is the specification's estimate | r12, sign-off |
| DRC | no class beyond a stock block's | no marker in 89 of 442 windows (r11: 2 of V1.S.2); LVS clean, router 0 | r12, sign-off |
| Equivalence, crossings, bench on both netlists, IR drop, power grid | pass | pass | r12, sign-off |
| Clock insertion, clk_core | 350 ps | **359.9 ps** at SS, 259.1 at FF (r11: 384.5 and 266.3) | r12, `make reports` |
| Clock insertion, clk_cfg from the clk_core pin | 420 ps | 314.3 ps at SS, 214.2 at FF (r11: 342.3 and 216.8) | r12, `make reports` |
| Clock skew | 80 ps | lanes 12.8 to 30.8 ps at SS; clk_core 75.4 ps at SS, 67.7 at FF; clk_cfg 32.8 ps at SS, 41.5 at FF; between clk_core and clk_cfg leaves 78.4 ps at SS, **86.4 ps at FF** (r11: clk_core 100.5 at SS) | r12, `make reports` |
| Gray bus bit delay | 600 ps | at most 92.6 ps at SS, 46.6 at FF | r12, `make reports` |
| Gray bus spread | 150 ps | at most 12.4 ps at SS, 5.9 at FF | r12, `make reports` |
| SLVT share | 32% of cells or less | 21.60% of 134,991 cells | r12, `make reports` |
| Placed cells | about 50,000 (estimate) | 134,991 in the final database, 118,285 synthesized | r12 |
| Outline | at most 41,991 um2, 1.6:1, 46% starting utilization | 259.2 x 162.0 um (41,990.4 um2), 54.82% after routing | r12, `make reports` |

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
from RTL to a routed GDS with setup met in both modes at every corner, DRC clean in the deck's
windows, clock pin slew met, LVS clean, equivalence proved, IR drop within its limit, the Gray buses within their bounds, the
clk_cfg insertion and skew met, and the skew between the clk_core and clk_cfg leaves met.

Open, each with its figure in signoff/pending:

- hold on one port path, `scan_in[15]` to `u_readout.readout_data[6]_reg/SI`: -6.4 ps in `func`
  at FF, -12.2 ps in `shift` at FF and -3.0 ps in `shift` at TT. The port's budget counts from a
  clock pin near the mean of the clk_core leaves, and the chain's first register is clocked 56 ps
  later at FF, behind two balancing pads; the hold swaps after routing had already slowed both
  scan input buffers on it;
- one pin over the slew limit at SS, `g_arm[1].u_builder.slot_reference_q[83]_reg/D` at 338.8 ps,
  behind an OR5x1 SLVT that no threshold voltage swap speeds up;
- clk_core insertion at SS, 359.9 ps against 350, and the skew between the clk_core and clk_cfg
  leaves at FF, 86.4 ps against 80, both set by the same registers: every clk_core sink over
  340 ps lies below one level-3 tree buffer whose routed trunk runs east to its level-5 and
  level-6 buffers and back west to its leaves, behind delay pads that the leaf balancing added on
  placement parasitics. Three structures before this one are recorded (gates at the leaf inputs
  and in their placeholders' places in r10, leaf balancing in r11); the trunk of equal length to
  taps that the budget in doc/physical_design.rst asks for is not built;
- hold buffers: most go on scan links between flops on different leaves (runs/r10_clock_tree_structure.rst);
  ordering the chains by leaf after the trees is not done. Hold buffers after routing were tried
  and not kept, because the incremental detailed route runs at a full route's memory
  (runs/r10_hold_eco_trial.rst); the hold swaps to slower flavours after routing found no cell to
  swap in r11;
- the functional Liberty views carry no timing for the ports on clk_cfg, which OpenROAD's timing
  model drops for a clock generated inside the block (doc/integration.rst);
- the cell count is 2.7 times the estimate after routing.
