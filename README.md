# Toulonet-PUD

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It aligns the hit
streams of eight detector links by bunch crossing, builds proton candidates in each of the two arms,
clusters them in time, pairs the clusters of the two arms against eight vertex hypotheses tapped
from the tracker bus, and sends one 128-bit trigger word per crossing at a 961.9 MHz core clock.
It keeps each arm's clusters for 256 crossings for readout on accept, and passes the tracker
merger's 256-bit bus through with two cycles of latency. It is one flat ASAP7 block with ten SRAM
macros, eight lane clocks, the core clock, a divided configuration clock and a scan clock.

![Routed layout of release 1.3](runs/layout_lane_enable.png)

The picture is release 1.3's routed database before fill (run r24), cells coloured by unit: lane
buffers along the north edge, lane receivers in their slots below them, the candidate builders,
sort, clusterers and matcher in the middle, and the two cluster stores in the east column. The
ECO's 464 cells, the deskew mend's beside the deskew at the upper left, are drawn in black, grown
so that each shows. runs/README.rst gives the colours, and runs/layout.png is release 1.0's
picture.

## Status

Release 1.0 is signed off. Release 1.3, the lane enable ECO with the deskew mend, is signed off by
run r24 (runs/r24_forget_e.rst) and tagged `v1.3`. It mends release 1.2's rule for E's valid bit
(specification, "Deskew"; design review row D12): no lane is read, so none joins, while E is not
valid, and a release that reads a lane, or a load of E, in the cycle in which E would stop being
valid after the last joined lane leaves keeps it. Before the mend, a lane that joined at a release
before which every other lane was disabled was left joined with E forgotten, and healthy lanes
lost frames for dozens of crossings. The bench run `deskew_enable_forget` fails on release 1.2's
RTL with each of seeds 1 to 20 and passes on release 1.3's with all 20, and every other deskew run
passes. The ECO builds the mend without a new flop (flow/scripts/eco_deskew.tcl). Run r24 built
release 1.0's database again from the committed files on a new machine, and the ECO on it: its
stage adds 464 cells, routes 1,491 nets with no router marker at a routed net or new cell, and
leaves 20 routed shapes off its zone with no held net beside them. Its sign-off (`make
signoff_toulonet_pud_lane_enable`, on the files of commit 22392e3) gave SIGNOFF PASS, 29 passed,
and the ECO level's project checks pass. `.ci/run` on a fresh clone of 22392e3 with an empty HOME
passed in 25 minutes, beside that sign-off.

Release 1.2 (tag `v1.2`, commit 53be3e1, run r23) and release 1.1 (tag `v1.1`, run r22) are the
ones before it. The deskew mend of releases 1.1 and 1.2 changes
the deskew unit and the lane readers so that the release schedule moves back to the latest joined
lane, early releases wait only for the joined lanes and the locked lanes behind E, so that a locked
lane with bad headers no longer keeps the holds, a lane whose wait runs out on a group that is not
coming loses its own waits until it is read while every other lane keeps them, a lane that has left
while still locked may wait for its group as a joined lane does, pauses for groups that are not
coming end, a lane that has not joined since it locked or was enabled keeps its pause through two
older groups, a locked lane discards groups labelled far ahead, E is loaded again when the last
joined lane leaves and is stepped past a group that is already complete, and a lane reset waits for
the reader's reads (commits e33e41d, 9e917e9, aeb9792, a35e5ef, d725e38 and 27ef464). Twelve bench
runs, one for each case of the defects, failed before their mend and pass with it, beside every
earlier run. Release 1.2's layout is run r23 (runs/r23_early_release.rst), signed off with SIGNOFF
PASS, 29 passed, on the files of commit 18a9c21.

Run r20 (runs/r20_new_machine.rst) built both levels from the committed files on a new machine,
from an empty build folder. Release 1.0's flow gave r14's congestion map and layout picture, and
its timing ECO made the same pads, routes and swaps, with the same slack.
Its sign-off gave SIGNOFF PASS, 28 passed, with the 16 figures that it wrote to
runs/signoff.csv equal to r14's, digit for digit.

Each release is one level in signoff/:

| Level | Release | Database | Verdict | Run |
|---|---|---|---|---|
| `toulonet_pud` | 1.0 (tag `v1.0`) | the flow from the frozen RTL | SIGNOFF PASS, 28 passed, and with the release bars (r14) | r13, r14, r20 |
| `toulonet_pud_lane_enable` | 1.3 (tag `v1.3`) | the lane enable ECO with the deskew mend on release 1.0's routed database | SIGNOFF PASS, 29 passed, and the ECO level's project checks (r24) | r20 to r24 |

signoff/pending holds one row of the project's own view check (see Closed and open).

**Release 1.3**, like releases 1.1 and 1.2 before it, adds the `LANE_ENABLE` register (specification, "Lane enable") and the deskew
mend (specification, "Deskew") as a functional ECO. The frozen RTL, bench, model and flow scripts stay as they are, so `make` still rebuilds
release 1.0's database and its sign-off. The RTL, bench and model changes are patches in
eco/lane_enable/ that `make` applies to a copy in the build folder. flow/scripts/eco_lane_enable.tcl
builds the patch's logic on release 1.0's routed database before fill (the deskew mend in
flow/scripts/eco_deskew.tcl), places its 464 cells in free sites beside their loads without moving
any cell of the release, stitches the 43 new flops into chains 8 to 11, and routes the changed nets and the nets that ran over the new cells while every
other net is held as it is (flow/scripts/eco_route.tcl). Held nets near the routes, clock nets
among them, stay ordinary nets, so that the router checks its routes against them, and get their
own wires back after the route, unless the router changed their path or patched them beside a
routed shape, in which case they keep the router's wire and count as routed. The rest are handed
to the router as special nets, and any of them that lies beside a routed shape off the route's
zone is listed. The release's own threshold
voltage swaps on the extracted wires follow (14 cells in r24, for release paths that the rerouted
nets slowed). Fill, the final database,
GDS, views and the project's reports then run as for release 1.0 (runs/r16_lane_enable_eco.rst
to runs/r24_forget_e.rst). The ECO level has its own sign-off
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

### Release 1.3 (level `toulonet_pud_lane_enable`)

Sign-off figures of release 1.3's final database come from run r24's sign-off (runs/signoff.csv)
and its logs, the clock, Gray bus, SLVT and outline rows from the project's reports on the same
database (`make reports` in the ECO's flow folder, run by the ECO level's sign-off target), and
bench figures from the ECO level's function checks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 24 core cycles per crossing or fewer | 24 | bench, `bench_cycles_per_crossing` |
| Release to trigger word | 48 cycles or fewer | 41 by the specification's table; the bench prints 42, the upper end of its 41 or 42 | specification, bench |
| Setup, every clock and corner | 0 ps | met in `func` and `shift` at every corner, +10.1 ps at SS | r24, sign-off |
| Hold, every corner | 0 ps | met in `func` and `shift` at every corner, +2.7 ps at FF | r24, sign-off |
| Static IR drop | 3% per rail | VDD 1.18% (8.27 mV), VSS 1.21% (8.45 mV), at 90.4 mW; macro power is the specification's estimate | r24, sign-off |
| DRC | no class beyond a stock block's | met | r24, sign-off |
| LVS | every pin on its net | met | r24, sign-off |
| Routing | every net routed with no open or short, the technology LEF's rules | met, no violation in the router's check | r24, sign-off |
| Clock-domain crossings | every crossing has its scheme | met, with the reader's read state named as the gate of its synchronizers' clear | r24, sign-off |
| ECO route's zone | no held net beside a routed shape, or a shape that a kept net gained, off the zone | met: 20 routed shapes off the zone, no held net beside them | r24, project check |
| Scan chains | every scan flop on a listed chain, each chain shifting | met: 16 chains shift through the final netlist, the longest 1,715 flops | r24, project check |
| Port buffers | every digital port has a buffer | met | r24, sign-off |
| Equivalence with the patched RTL, frozen table, bench on both netlists, power grid | pass | pass: registers proved equal to the patched synthesis, with the sorts' stage 3 tag registers listed as moved by synthesis, no start cell moved or removed, pins, pin order and outline kept | r24, sign-off |
| Kept nets | the release's routing on every net that the ECO did not route | met: 0 of 134,842 kept nets differ from the release's DEF (`scripts/def_net_diff.py`) | r24, project check |
| ECO size | `cells_added` at most 548, `cells_removed` and `cells_moved` 0, `nets_rerouted` at most 2,247 | met (goals 6 of 6): 464 cells added and 1,447 nets rerouted by the sign-off's count (1,491 routed by the ECO stage), 14 cells resized by the swaps | r24, sign-off |
| Clock insertion, clk_core | 350 ps | 335.1 ps at SS, 232.2 at FF | r24, `make reports` |
| Clock insertion, clk_cfg from the clk_core pin | 420 ps | 321.4 ps at SS, 218.3 at FF | r24, `make reports` |
| Clock skew | 80 ps | lanes 12.6 to 30.6 ps at SS; clk_core 57.4 ps at SS, 45.7 at FF; clk_cfg 37.7 ps at SS, 44.3 at FF; between clk_core and clk_cfg leaves 51.3 ps at SS, 58.1 at FF | r24, `make reports` |
| Gray bus bit delay and spread | 600 ps, 150 ps | at most 92.6 and 12.4 ps at SS, 46.6 and 5.9 at FF | r24, `make reports` |
| SLVT share | 32% of cells or less | 21.61% of 135,428 cells | r24, `make reports` |
| Placed cells | about 50,000 (estimate) | 135,428: release 1.0's 134,964 and the ECO's 464 | r24, ECO stage |
| Outline | at most 41,991 um2 | 259.2 x 162.0 um, 54.95% after routing | r24, `make reports` |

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
| `make ci` | the test command: lock, design, bench, mutants and coverage checks of both levels, the reference models' checks, release 1.3's thirteen deskew runs, the flow through placement, timing repair and scan stitching, the early sign-off of the stitched database and of the ECO's netlist after the release's floorplan and scan swap, and the floorplan and scan check; the function checks and the ECO's synthesis run beside the flow and their logs are printed when all end |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make route` | the flow stages, each saving a database under build/flow/ |
| `make final`, `make gds`, `make views` | the final database, netlists, parasitics and timing reports, the GDS, and the hand-off views under build/flow/views/ |
| `make signoff` | signs off both levels, release 1.0 first: rebuilds what has changed up to the GDS, runs the project's reports, the four-state and scan shift simulations and the views, then `signoff run` with every check; then the same for the lane enable ECO (`make signoff_toulonet_pud` and `make signoff_toulonet_pud_lane_enable` run one level) |
| `make eco_sources`, `make eco_synth`, `make eco` | the ECO's patched copy of the RTL, bench and model under build/eco/lane_enable/src/, its synthesis, and the ECO stage on the release's routed database, which writes build/eco/lane_enable/flow/5_2_eco.odb with its chain list and lists of the cells and nets that it changed |
| `make eco_final` | fill, final database and GDS of the ECO level |
| `make deskew_runs` | builds release 1.3's bench with Verilator in build/eco/lane_enable/deskew_runs/ and runs its thirteen deskew runs, each of which must print BENCH PASS (testbench guide, "Deskew runs") |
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
stage reruns when the content of one of its inputs changes. The flow runs at 8 threads. On the
machine of run r20 (15 cores, 47 GB), synthesis to detailed routing took 2 h 49 min, the timing
ECO 55 min (41 of them in its incremental detailed route, at a peak of 45.6 GB), fill, final
database and GDS 3 min, the lane enable ECO's stage 74 min (its route 65 min at a peak of
45.4 GB) with its swaps, and the sign-off of each level, with its reports and views beside or
before it, 1 h 23 min for the ECO level and 1 h 42 min for release 1.0, the two side by side. r14 took about 8 h 30 min for release 1.0 alone on the
earlier machine. The detailed route, the timing ECO and the ECO stage each leave 2 to 6 GB of
the machine free: nothing may run beside them. Run one `make` at a time in a build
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

Closed for release 1.3: the `LANE_ENABLE` register in the specification and interface, review rows
E1 to E3, the RTL, bench and model patches, the bench's lane enable cases in the config run (every
run passing on the patched RTL, coverage 100% of lines and branches, mutants 93.3% against 85% and
control mutants 90.0% against 70% in r24's sign-off), the ECO stage that routes only the changed
nets and the nets over the new cells, and the ECO level's sign-off configuration with its frozen
table and size goals. In run r24 the ECO level gives SIGNOFF PASS, 29 passed: the registers of the final netlist
are proved equal to the patched RTL's synthesis, no cell of release 1.0 moved or was removed, setup
and hold are met in both modes at every corner, and DRC, LVS, routing, IR drop, crossings, the bench
on both netlists, coverage, mutants and the ECO's size goals pass. The project's reports pass on its
database, every kept net's routing equals the release's, no held net lies beside a routed shape off
the zone, the scan shift simulation passes through all 16 chains of its netlist, and so does the
four-state simulation of the patched RTL.

The deskew mend (commits e33e41d, 9e917e9, aeb9792, a35e5ef, d725e38 and 27ef464) is closed in the
RTL patch and the bench: the twelve deskew runs, one for each case of the defects, failed before
their mend and pass with it, beside every earlier run. The specification and interface state its
rules, and the design review table holds rows D1 to D9 from a reading of the deskew rules after the
mend and rows D10 and D11 from a reading of the early release rule. Its layout is run r23, and
run r24 with the mend below.

Release 1.3's mend of E's valid bit (design review row D12) is closed in the RTL patch and the
bench: `deskew_enable_forget` drives it with two disable trials and ten lane reset trials around
the release at which lane 1 joins, and fails on release 1.2's RTL, on an RTL that still reads a
lane while E is not valid, and on one whose forgetting of E overrides a load in the same cycle,
each with all of seeds 1 to 20. It passes on release 1.3's RTL with all 20. Its layout is run r24.

Open and known weaknesses:

- the config run with `+skew=12`, which is not a listed run, fails with 9 of seeds 1 to 20 after
  every lane was disabled and enabled again, with the same seeds on release 1.1's, 1.2's and 1.3's RTL: with 6
  the first trigger word after the lanes come back skips two crossings where the bench allows one,
  and with 3 a healthy lane is missing at a crossing where the model has it read. An earlier statement that it
  passed with seeds 1 to 20 rested on runs of the workload case (testbench guide, "Lane enable
  cases" and "Deskew runs");
- design review row D3: a lane whose headers number every crossing one less than the truth
  pauses and joins a group late, so the schedule follows it 8 words late and a healthy lane more
  than 8 words earlier overflows. Such numbering is outside the link's contract, and nothing in
  the design tells it from a lane 8 words late;
- a lane whose good headers stay two or more crossings behind for good, which is outside the
  link's contract, stops the early releases while it is locked (row D7), so two waits that run
  out beside it overflow a lane 12 words ahead;
- design review row D11 (low, found by reading the RTL, not simulated): a lane enabled again
  while its reader discards an older group, or in the cycle of a check, can join one crossing
  later than "Joining after a lock" gives, because the early release is decided before it counts
  as behind E;
- the pause wander run moves lane 0 a word in six frames, about 15 times the bench's usual wander
  rate. The specification gives no rate, and at the usual one the case of row D10 does not arise;
- a lane 13 to 14 words behind the joined lanes joins at F+2 when its header F is not yet known at
  the check of F+1 (specification, "Joining after a lock"), one crossing later than a lane up to
  13 words behind; the lock run sees it at three of eight phases;
- the stage stamps hash a stage's inputs, not its outputs: r16's stray `scan_shift` rule
  synthesized the release's RTL into the ECO's flow folder over the ECO's synthesis, and nothing
  noticed until r18's equivalence check found 16 registers without a partner. The ECO synthesis
  was rebuilt by removing its stamp; no rule guards the outputs themselves;
- the ECO stage's run peaks at 45.8 million kB (r24; 45.3 in r23, 46.1 in r22, 45.4 in r20 and r21) on a
  machine of 47 GiB,
  against 25.2 when every held net was special (r16): the ordinary held nets, not the thread
  count, set the router's memory (41.5 on 4 threads as on 8). The 1,733 markers that the router
  leaves between held nets (r24), at the border between ordinary and special ones, cost five more
  iterations, and it is at these that it patches kept nets. Nothing else of size may run beside
  it;
- both levels were built from an empty build folder in r20, by `make signoff_toulonet_pud`,
  `make eco` and `make signoff_toulonet_pud_lane_enable` run one after another (the release's run
  was stopped after its GDS so that the ECO stage could run alone), not by one `make signoff`. In
  r24 release 1.0's database was built again to its final DEF, and its sign-off was not run again;
- signoff/pending holds one row of the project's own: `make view_check` fails on hold at the
  `clk_cfg` outputs, which the functional views overstate by up to 126.5 ps at SS, because
  `write_timing_model` gives the latest clock-to-output only (run r15). Setup and input hold agree
  with flat timing within 7.5 ps. On release 1.2's views (`make view_check
  FLOW_DIR=build/eco/lane_enable/flow`, run r23) the same 39 items fail, by up to 128.9 ps at SS
  and 81.7 at FF, with setup within 7.5 ps (release 1.1, run r22: 128.8 and 81.6), and on
  release 1.3's (run r24) likewise, by up to 128.9 ps at SS and 81.7 at FF;
- the bench does not drive a `LANE_ENABLE` bit cleared while its receiver is unlocked or its lane
  reset is held, and the config run no longer compares `LOST` and `ABSORBED` with the case's
  totals, since it now holds a cfg reset. The probe that takes the catch-up clear from the lock
  before the gate survives: no port-visible test was found within the specification;
- release 1.0's timing ECO routes the whole design again and peaks at 46 to 47 GB, the machine's
  memory, so nothing may run beside it. The router's own figures show that its memory follows
  the windows that an iteration walks and the ordinary nets in them, not the nets that it routes
  (runs/r16_lane_enable_eco.rst, runs/r17_lane_enable_route.rst). Release 1.0's scripts are
  unchanged;
- the flow's repeatability is shown at 8 threads on two machines: r14 against r11 to r13 on the
  first, byte for byte, and r20 against r14's committed pictures and logs on the second. The global
  route database is not byte-stable between runs, although its log, its congestion table and the
  routed database after it are, and the functional Liberty views' writer lists some arcs of
  `rst_core_n` in another order from run to run;
- the clk_core insertion target is met only after release 1.0's timing ECO takes 32 delay pads
  off late leaves on the routed wires (runs/r12_closure.rst), with 15.2 ps of margin at SS in
  release 1.0; the trunk of equal length to taps that doc/physical_design.rst asks for is not
  built;
- hold at FF is met by 2.7 ps in release 1.0, on paths where the timing ECO's two-corner session
  reads the divided clock's slow latency at FF too;
- hold buffers: most go on scan links between flops on different leaves
  (runs/r10_clock_tree_structure.rst); ordering the chains by leaf after the trees is not done;
- the cell count is 2.7 times the estimate after routing.
