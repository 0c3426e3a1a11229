# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Routed layout of release 1.1](runs/layout_lane_enable.png)

The picture is release 1.1's routed database before fill (run r18), cells coloured by unit: lane
buffers along the north edge, lane receivers in their slots below them, the candidate builders,
sort, clusterers and matcher in the middle, and the two cluster stores in the east column. The
lane enable ECO's cells are drawn in black, grown so that each shows. runs/README.rst gives the
colours, and runs/layout.png is release 1.0's picture.

## Status

Release 1.0 is signed off. Release 1.1, the lane enable ECO, is built and routed but **not
signed off**, and it is not tagged yet. Its last sign-off run (r19) passes 25 checks, among
them equivalence, LVS, timing at every corner, the port buffers and the ECO's size goals, and
misses DRC by 2 markers and the router's check by 9 violations, 7 of them between the ECO's
routes and clock nets that the route held as special nets (see Closed and open).
Run r20 (runs/r20_new_machine.rst) rebuilt both levels from the committed files on a new machine,
whose build folder started empty: release 1.0's flow gave the same congestion map, layout picture
and timing ECO as r14, and the ECO stage, now with clock nets near the routes held as ordinary
nets and with the router's patch kept where it lies beside a routed shape, left no marker at its
routes, but 22 held nets lie beside shapes off its zone. The sign-off of both levels for r20 was
still running when this paragraph was written; the table below gives the last finished verdicts.
Each release is one level in signoff/:

| Level | Release | Database | Verdict | Run |
|---|---|---|---|---|
| `toulonet_pud` | 1.0 (tag `v1.0`) | the flow from the frozen RTL | SIGNOFF PASS, 28 passed, and with the release bars | r13, r14 |
| `toulonet_pud_lane_enable` | 1.1 | the lane enable ECO on release 1.0's routed database | SIGNOFF FAIL, 25 passed: routing and drc missed (9 and 2); lvs and goals failed only on pending rows left from r18 | r19 |

Release 1.0's level was not run again for release 1.1: its databases are r14's, byte for byte,
and only its Liberty views were written again (run r15), which the sign-off command does not
read. signoff/pending holds the misses of the ECO level, with their figures and causes, and
one row of the project's own view check (see Closed and open).

**Release 1.1** adds the `LANE_ENABLE` register (specification, "Lane enable") as a functional
ECO. The frozen RTL, bench, model and flow scripts stay as they are, so `make` still rebuilds
release 1.0's database and its sign-off. The RTL, bench and model changes are patches in
eco/lane_enable/ that `make` applies to a copy in the build folder. flow/scripts/eco_lane_enable.tcl
builds the patch's logic on release 1.0's routed database before fill, places its 137 cells in free
sites beside their loads without moving any cell of the release, stitches the 16 new flops into
chains 8, 10 and 11, and routes the changed nets and the nets that ran over the new cells while every
other net is held as it is (flow/scripts/eco_route.tcl: the held nets near the routes stay
ordinary nets, so that the router checks its routes against them, and get their own wires back
after the route; the rest are handed to the router as special nets). The release's own threshold
voltage swaps on the extracted wires follow (17 cells in r18, for release paths that the rerouted
nets slowed). Fill, the final database,
GDS, views and the project's reports then run as for release 1.0 (runs/r16_lane_enable_eco.rst,
runs/r17_lane_enable_route.rst, runs/r18_lane_enable_signoff.rst). The ECO level has its own sign-off
configuration with the same locked limits, a `[frozen]` table against release 1.0's database and
goals on the ECO's size.

**Release 1.0** is commit 26c61df, tagged `v1.0`, signed off by run r13 and by the clean build r14,
one `make signoff` of the same flow files from an empty build folder, which reproduced every
database and figure (runs/r13_closure.rst, runs/r14_clean_build.rst). The release's flow runs from
the frozen RTL to a routed, filled GDS with 16 scan chains, ten clock trees with their clock gates
copied to the leaves and their leaves balanced, a designed scan enable tree, the tracker columns
fixed at their edges, and a timing ECO on the routed database that takes delay pads off late
clock leaves, pads the hold misses at FF, upsizes slew drivers and swaps threshold voltages.

## Targets and results

### Release 1.1 (level `toulonet_pud_lane_enable`)

Sign-off figures of release 1.1's final database come from run r19's sign-off (runs/signoff.csv),
the rows marked r16 from the project's reports on r16's database (r18's reports differ by 0.4 ps
or less where they were read; r19's were not read into this table), and bench figures from the
ECO level's function checks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 41 by the specification's table; the bench prints 42, the upper end of its 41 or 42 | specification, bench |
| Setup, every clock and corner | 0 ps | met in `func` and `shift` at every corner, +10.1 ps at SS (before the threshold voltage swaps: +5.7 ps) | r19, sign-off |
| Hold, every corner | 0 ps | met in `func` and `shift` at every corner, +2.7 ps at FF | r19, sign-off |
| Static IR drop | 3% per rail | worst rail 1.21% (8.45 mV); macro power is the specification's estimate | r19, sign-off |
| DRC | no class beyond a stock block's | **missed**: 2 markers in 89 of 442 windows (M3.S.6), each between an ECO via and a clock net's via (r18: 87, r16: 61) | r19, sign-off |
| LVS | every pin on its net | met (r18: one short at a router patch on a kept net) | r19, sign-off |
| Routing | every net routed with no open or short, the technology LEF's rules | **missed**: 9 violations in the router's check, 7 of them with clock nets (r18: 464, r16: 185) | r19, sign-off |
| Port buffers | every digital port has a buffer | met (r16 missed `axi_awaddr[3]`) | r19, sign-off |
| Equivalence with the patched RTL, frozen table, crossings, bench on both netlists, power grid | pass | pass: registers proved equal to the patched synthesis, no start cell moved or removed, pins, pin order and outline kept | r19, sign-off |
| Kept nets | the release's routing on every net that the ECO did not route | met: 0 of 135,446 kept nets differ from the release's DEF (`scripts/def_net_diff.py`; r18: 1,316) | r19, project check |
| ECO size | `cells_added` at most 150, `cells_removed` and `cells_moved` 0, `nets_rerouted` at most 600 | met: 137 cells added, 0 removed, 0 moved, 544 nets rerouted (17 cells resized by the swaps; r18: 1,860 rerouted) | r19, sign-off |
| Clock insertion, clk_core | 350 ps | 335.1 ps at SS, 232.2 at FF | r16, `make reports` |
| Clock insertion, clk_cfg from the clk_core pin | 420 ps | 320.9 ps at SS, 218.0 at FF, at a new `LANE_ENABLE` flop | r16, `make reports` |
| Clock skew | 80 ps | lanes 12.6 to 30.6 ps at SS; clk_core 57.4 ps at SS, 45.6 at FF; clk_cfg 37.2 ps at SS, 44.0 at FF; between clk_core and clk_cfg leaves 51.3 ps at SS, 58.1 at FF | r16, `make reports` |
| Gray bus bit delay and spread | 600 ps, 150 ps | at most 92.6 and 12.4 ps at SS, 46.6 and 5.9 at FF | r16, `make reports` |
| SLVT share | 32% of cells or less | 21.63% of 135,101 cells | r16, `make reports` |
| Placed cells | about 50,000 (estimate) | 135,101: release 1.0's 134,964 and the ECO's 137 (`make cell_classes`) | r16 |
| Outline | at most 41,991 um2 | 259.2 x 162.0 um, 54.86% after routing | r16, `make reports` |

### Release 1.0 (level `toulonet_pud`)

Bench figures come from the function checks (`make ci`). Layout figures come from the release run
r13 (verdict SIGNOFF PASS, 28 passed) on commit 26c61df, as described above (runs/r13_closure.rst),
and from the clean build r14 of dec256b (SIGNOFF PASS, 28 passed, runs/r14_clean_build.rst), which
gave the same figures (runs/signoff.csv, excerpts in runs/r14_timing_excerpts.txt and
runs/r13_timing_excerpts.txt), and the project's reports on their final database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 41, from the registers in the specification's latency table. The workload run's reads of `RELEASED` narrow the one count that fits every crossing to 41 or 42, and it prints the upper end, 42, as `release_latency_cycles` | specification, bench |
| Setup, every clock and corner | 0 ps | met in `func` and `shift` at every corner, +10.1 ps at SS after the ECO's 52 swaps (r12: +10.0) | r13, r14, sign-off |
| Hold, every corner | 0 ps | met in `func` and `shift` at every corner, +2.7 ps at FF (r12: -12.2 ps in `shift` at FF on one port path) | r13, r14, sign-off |
| Signal slew, capacitance | 320 ps | 307.5 ps at SS on the worst pin, 16.6 fF at FF on the worst output against its 23.04 fF (r12: 338.8 ps on one pin) | r13, r14, sign-off |
| Clock pin slew | 60 ps at TT | 55.3 ps on the worst of 13,385 clock pins (r11: 155.2 ps on 89 pins) | r13, r14, sign-off |
| Static IR drop | 3% per rail | VDD 1.18% (8.27 mV), VSS 1.21% (8.45 mV), each worst at a lane buffer macro, at 90.3 mW; macro power is the specification's estimate | r13, r14, sign-off |
| DRC | no class beyond a stock block's | no marker in 89 of 442 windows (r11: 2 of V1.S.2); LVS clean, router 0 | r13, r14, sign-off |
| Equivalence, crossings, bench on both netlists, IR drop, power grid | pass | pass | r13, r14, sign-off |
| Clock insertion, clk_core | 350 ps | 334.8 ps at SS, 232.1 at FF (r12: 359.9 and 259.1) | r13, r14, `make reports` |
| Clock insertion, clk_cfg from the clk_core pin | 420 ps | 316.2 ps at SS, 215.5 at FF | r13, r14, `make reports` |
| Clock skew | 80 ps | lanes 12.6 to 30.6 ps at SS; clk_core 57.4 ps at SS, 45.7 at FF; clk_cfg 32.8 ps at SS, 41.6 at FF; between clk_core and clk_cfg leaves 51.3 ps at SS, 58.1 at FF (r12: 78.4 and 86.4) | r13, r14, `make reports` |
| Gray bus bit delay | 600 ps | at most 92.6 ps at SS, 46.6 at FF | r13, r14, `make reports` |
| Gray bus spread | 150 ps | at most 12.4 ps at SS, 5.9 at FF | r13, r14, `make reports` |
| SLVT share | 32% of cells or less | 21.61% of 134,964 cells | r13, r14, `make reports` |
| Placed cells | about 50,000 (estimate) | 134,964 in the final database, 118,295 synthesized with the ten macros | r13, r14 |
| Outline | at most 41,991 um2, 1.6:1, 46% starting utilization | 259.2 x 162.0 um (41,990.4 um2), 54.81% after routing | r13, r14, `make reports` |

The final database of r14 holds 134,964 placed cells, 2.7 times the estimate. The cell class
report, `make cell_classes` (scripts/cell_classes.tcl), puts every cell of a database in a class
by the stage database in which it first appears and the instance name that the stage gives it,
and fails when a cell fits no class. Well taps, end caps, fill (581,272 cells) and the ten macros
are not placed cells in the sign-off's count.

| Class | Added by | Cells in r14 |
|---|---|---|
| synthesized, less 41 buffers and 2 ties that later stages removed | synthesis | 118,242 |
| tie cells | detailed placement | 376 |
| port buffers | global placement | 1,065 |
| clock gate copies | detailed placement | 501 |
| slew and load repair | detailed placement | 1,391 |
| setup repair | timing repair after placement | 344 |
| scan enable tree | scan stitching | 651 |
| scan in and out buffers | scan stitching | 32 |
| clock tree buffers, with the roots, leaf splits and macro clock copies | clock trees | 962 |
| clock tree dummy loads | clock trees | 349 |
| leaf balance pads (1,005 inserted, 32 taken off by the timing ECO) | clock trees | 973 |
| setup repair | repair after the trees | 428 |
| hold repair in `func` | repair after the trees | 7,639 |
| hold repair in `shift` | shift hold repair | 1,099 |
| slew and load repair | global route | 316 |
| setup repair | global route | 445 |
| hold repair | global route | 146 |
| hold pads | timing ECO | 5 |
| placed cells | | 134,964 |
| well taps and end caps, not placed cells | rows and taps | 5,648 |

Hold repair adds 8,884 of the 16,722 placed cells that came after synthesis. The log of the
repair after the trees reports 382 inserted hold buffers, but its database gains 7,640 cells
named `hold*`, one of which global routing removes again, and the table counts cells. The timing
ECO's 54 threshold voltage swaps (52 for setup, 2 for hold) and its one resized slew driver add
no cell. On the lane enable ECO's database, read against the release's stage databases, the
cells that only that database holds form the ECO class and must be named `eco_*`, or
`u_axi.lane_enable*` for the flops of the new register.

The two candidate builders hold about half of the logic: their 28-entry tables, with 112 window
compares a cycle, do not shrink with `CANDIDATES`, which is therefore set to 6, its lowest allowed
value. runs/r01_first_synthesis.rst and runs/r03_timing_repair.rst give the counts and what was
cut.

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
| `make ci` | the test command: lock, design, bench, mutants and coverage checks of both levels, the reference models' checks, the flow through placement, timing repair and scan stitching, the early sign-off of the stitched database and of the ECO's netlist after the release's floorplan and scan swap, and the floorplan and scan check; the function checks and the ECO's synthesis run beside the flow and their logs are printed when all end |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make route` | the flow stages, each saving a database under build/flow/ |
| `make final`, `make gds`, `make views` | the final database, netlists, parasitics and timing reports, the GDS, and the hand-off views under build/flow/views/ |
| `make signoff` | signs off both levels, release 1.0 first: rebuilds what has changed up to the GDS, runs the project's reports, the four-state and scan shift simulations and the views, then `signoff run` with every check; then the same for the lane enable ECO (`make signoff_toulonet_pud` and `make signoff_toulonet_pud_lane_enable` run one level) |
| `make eco_sources`, `make eco_synth`, `make eco` | the ECO's patched copy of the RTL, bench and model under build/eco/lane_enable/src/, its synthesis, and the ECO stage on the release's routed database, which writes build/eco/lane_enable/flow/5_2_eco.odb with its chain list and lists of the cells and nets that it changed |
| `make eco_final` | fill, final database and GDS of the ECO level |
| `make view_check` | times each functional view against flat timing of the netlist and SPEF at the ports on clk_cfg (`FLOW_DIR=` picks the level) |
| `make cell_classes` | counts the cells of a database by the stage and class that added them (`REPORT_ODB=`) |
| `make picture_lane_enable` | draws runs/layout_lane_enable.png with the ECO's cells marked |
| `make eco_route_test` | routes the platform's gcd with the stock flow in build/eco_route_test/ and runs the ECO route's own checks on it (flow/tests/): the patches decoded from the database against its DEF, and one route each for a plain ECO, a patch beside a routed shape and a patch beside a held net; not part of `make ci` |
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
stage reruns when the content of one of its inputs changes. The flow runs at 8 threads. The clean
build r14 took about 8 h 30 min from an empty build folder: 4 h 41 min from synthesis to detailed
routing, most of it in hold repair, global route repair and detailed routing, 104 min of timing
ECO (79.5 of them in its incremental detailed route, at a peak of 46.0 GB), 41 min for the final
database, GDS, reports, simulations and views, and 82 min for the sign-off command. On top of
that, the lane enable ECO's synthesis takes 11 min, its stage 67 to 69 min at a peak of 44.3 to 44.7 GB (r17, r18;
r16's stage, which held every net as a special net, took 28 min at 25.2 GB), the threshold
voltage swaps 12 min and fill, final database and GDS 5 min (r16). The ECO stage leaves about
3 GB of a 47 GB machine free: nothing may run beside it. Run one `make` at a time in a build
folder: two side by side race on the stage stamps.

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

Closed for release 1.0: the specification, interface and review table, the reference model and
its cases, the RTL of every unit at full size (frozen; only assertion blocks changed since), the
top-level bench (twelve runs and seven extra runs from random register starts and with clk_scan
running, all passing, also on both netlists), coverage and mutants in CI, the constraints of both
modes with every exception's reason, the four-state simulation, the scan shift simulation of the
routed netlist with the `shift_scan_enable_high` assertion behind the shift-mode exception, and
the flow from RTL to a routed GDS signed off by the sign-off command (run r13, and its clean build
r14 from an empty build folder), with every target of the table above met.

Closed for release 1.1: the `LANE_ENABLE` register in the specification and interface, review
rows E1 to E3, the RTL, bench and model patches, the bench's lane enable cases in the config run
(every run passing on the patched RTL, coverage 100% of lines and branches, mutants 93.3% and
control mutants 85% to 90% from run to run, against 70%), the ECO stage that routes only the changed nets and the nets over the new
cells, and the ECO level's sign-off configuration with its frozen table and size goals. In run
r16 the ECO level passes 26 sign-off checks and fails routing, drc and electrical: the registers of the final
netlist are proved equal to the patched RTL's synthesis, no cell of release 1.0 moved or was
removed, setup and hold are met in both modes at every corner, and LVS, IR drop, crossings, the
bench on both netlists, coverage and mutants pass. The project's reports pass on its database,
and so does the four-state simulation of the patched RTL.

Open and known weaknesses:

- release 1.1 is not signed off and not tagged. Three routes of the ECO have been through or
  toward sign-off: r16 held every other net as a special net, and DRC (61 markers) and the
  router's check (185) failed beside the ECO's routes; r17 kept the held nets near the routes as
  ordinary nets and stopped on 96 special nets beside routes that left their guides; r18 took
  those detours into the zone and routed with no marker at the ECO's nets, but the router added
  1,587 metal patches to 1,316 kept nets, which its shape comparison did not see, and sign-off
  failed DRC (87), routing (464), LVS (one short at a patch) and the rerouted-net goal (1,860)
  (runs/r18_lane_enable_signoff.rst). Run r19 gives every kept ordinary net its own wire back
  after the route (runs/r19_lane_enable_kept_wires.rst), and the ECO level's checks now compare
  every kept net's routing with the release's DEF (scripts/def_net_diff.py, which fails on r18's
  DEF with those 1,316 nets). r19's sign-off (runs/r19_lane_enable_kept_wires.rst): LVS clean,
  544 nets rerouted, DRC 2 markers and the router's check 9 violations, 7 of them between ECO
  routes and clock nets that the route held as special nets. flow/scripts/eco_route.tcl now holds
  clock nets near the routes as ordinary nets (commit 5319022), which has run only on the
  platform's gcd: the repository's ECO stage is therefore one step past r19's database. Two
  violations are not explained by it: one beside a kept net that the router changed, whose new
  shapes the stage's zone does not cover, and one M2 corner where the router had patched a kept
  net to mend its corner with a routed one, and the stage took that patch away with the others;
- the stage stamps hash a stage's inputs, not its outputs: r16's stray `scan_shift` rule
  synthesized the release's RTL into the ECO's flow folder over the ECO's synthesis, and nothing
  noticed until r18's equivalence check found 16 registers without a partner. The ECO synthesis
  was rebuilt by removing its stamp; no rule guards the outputs themselves;
- the ECO stage's route now peaks at 44.7 GB of the machine's 47 GB (r18), against 25.2 GB when
  every held net was special (r16): the ordinary held nets, not the thread count, set the
  router's memory (41.5 GB on 4 threads as on 8). An allocator held to two arenas made pin
  access 2.5 to 3 times slower and was stopped before the route, so whether the allocator keeps
  the memory is still open. The 1,730 markers that the router leaves between held nets, at the
  border between ordinary and special ones, cost five more iterations (r18), and it was at these
  that it patched the kept nets;
- one `make signoff` of both levels from a clean checkout has not been completed: r16 to r18
  built the ECO level in a copy of r14's build folder, whose release stages the stage stamps
  kept, and two of r16's outputs there were written outside the stage (the rename of the routed
  database and the chain list, runs/r16_lane_enable_eco.rst). A clean clone of commit 03d3ecb,
  with its own empty build folder and an empty HOME, ran `make signoff` from synthesis and was
  stopped at 04:18 UTC to run again up to the global route, which it reached at 05:40 UTC; it was
  held there, since its detailed route (42 GB) and the ECO's route (44.7 GB) cannot run side by
  side. It is to resume from its stage stamps (runs/r18_lane_enable_signoff.rst);
- signoff/pending holds one row of the project's own: `make view_check` fails on hold at the
  `clk_cfg` outputs, which the functional views overstate by up to 126.5 ps at SS, because
  `write_timing_model` gives the latest clock-to-output only (run r15). Setup and input hold agree
  with flat timing within 7.5 ps. The check was run on release 1.0's views, not on the ECO
  level's, which the same script writes;
- after every lane is disabled and enabled again with 8 to 12 words of lane skew, the earliest
  lanes drop frames at a full buffer for some seeds of the config run (`+skew=12`: 6 of 10
  seeds): the first release after the reload comes 38 cycles after the previous one and the
  schedule keeps the shift, which the buffer depth budget does not allow for. None of the twelve
  runs drives this case, and the cause is not proven beyond the release gaps and the dropped
  frames (testbench guide). Release 1.0 reloads E the same way after a loss of every lane;
- the bench does not drive a `LANE_ENABLE` bit cleared while its receiver is unlocked or its lane
  reset is held, and the config run no longer compares `LOST` and `ABSORBED` with the case's
  totals, since it now holds a cfg reset. The probe that takes the catch-up clear from the lock
  before the gate survives: no port-visible test was found within the specification;
- release 1.0's timing ECO routes the whole design again and peaks at 46 to 47 GB, the machine's
  memory, so nothing may run beside it. The router's own figures show that its memory follows
  the windows that an iteration walks and the ordinary nets in them, not the nets that it routes
  (runs/r16_lane_enable_eco.rst, runs/r17_lane_enable_route.rst). Release 1.0's scripts are
  unchanged;
- the flow's repeatability is shown at 8 threads on this machine only (r14 against r11 to r13);
  the global route database is not byte-stable between runs, although its log, its congestion
  table and the routed database after it are, and the functional Liberty views' writer lists
  some arcs of `rst_core_n` in another order from run to run;
- the clk_core insertion target is met only after release 1.0's timing ECO takes 32 delay pads
  off late leaves on the routed wires (runs/r12_closure.rst), with 15.2 ps of margin at SS in
  release 1.0; the trunk of equal length to taps that doc/physical_design.rst asks for is not
  built;
- hold at FF is met by 2.7 ps in release 1.0, on paths where the timing ECO's two-corner session
  reads the divided clock's slow latency at FF too;
- hold buffers: most go on scan links between flops on different leaves
  (runs/r10_clock_tree_structure.rst); ordering the chains by leaf after the trees is not done;
- the cell count is 2.7 times the estimate after routing.
