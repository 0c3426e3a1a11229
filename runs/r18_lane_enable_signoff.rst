Run r18: the lane enable ECO routed inside a zone that covers r17's detours, and its sign-off
==============================================================================================

Run r17's last attempt routed the ECO's nets with no router marker left at them, but 424 routed
shapes lay off the zone around their guides, and 96 held nets that the router had taken as
special nets ran within 0.1 um of them, unchecked. r18 takes those detours into the zone. The
build folder is r17's (a copy of r14's, whose release stages its stamps kept), so only the ECO
stage, its threshold voltage swaps, fill, the final database and the sign-off ran. Commit
03d3ecb, 8 threads.

The zone from r17's detours
---------------------------

flow/scripts/eco_route_off_zone.tcl reads the release's routed database and the database that
r17's stage wrote when it stopped. A net that is new, or whose shapes differ shape for shape, was
routed (540 nets: the 21 others of r17's 561 came back with the wire that they had); each of its
shapes that the zone of its guides (grown by 0.2 um, the margin less the check distance) does not
cover is listed. It found 443 shapes: r17's 424 and 19 of the three kept nets that the router had
changed, whose guides are the release's. They are committed as flow/eco_route_zone.txt, with a note
that names their generator, and the ECO stage takes each box, grown by 0.5 um, as a guide of the
zone: the held nets within 0.3 um of it, on its level or the next, stay ordinary nets. The route
itself now lists the shapes that it leaves off the zone (``eco_drc_off_zone.txt`` in the ECO's
reports), as the input of a next zone if one is needed.

The ECO stage
-------------

::

    lane enable: 137 cells added, 221 nets changed
    lane enable: 337 nets across new cells routed again
    lane enable: 443 boxes added to the route's zone
    eco route: routes 558 nets; keeps 28157 ordinary nets near them and 107166 special nets
    [INFO DRT-0199]   Number of violations = 4572.     (then 1831, 1777, 1741, 1730, 1730, 1730, 1730, 1730)
    [INFO DRT-0267] cpu time = 06:02:24, elapsed time = 00:51:34, memory = 41022.24 (MB), peak = 43646.61 (MB)
    eco route: leaves 0 markers at routed nets or new cells, 1730 between kept nets and start cells alone, 0 routed shapes off the zone, 0 special nets beside them
    eco route: 135323 kept nets checked: 3 changed by the router: _058893_ _073007_ scan_enable_chain9_leaf_2_net
    [INFO ANT-0002] Found 0 net violations.
    elapsed 4004.52 s, peak 44694132 kB

484 more held nets stayed ordinary than in r17 (28,157). The route left **no marker at a routed
net or new cell, no routed shape off the zone and no special net beside one**, and changed the
same three kept nets as r17, which count as routed (561 nets). The 1,730 markers between kept
nets (end-of-line keep-out 1,482, end-of-line spacing 241, metal spacing 6, short 1; 1,172 on M3,
397 on M4, 150 on M6, 8 on M2, 3 on M5) lie on wires that the release had, unchanged, at the
border between ordinary and special kept nets, as in r17, and are left to the sign-off checks.
The stage took 67 min and peaked at 44.7 GB of the machine's 47 GB; nothing ran beside it.

The release's threshold voltage swaps followed on the extracted wires, unchanged:

::

    worst slack max 5.73
    eco: 17 cells swapped to a faster threshold voltage
    worst slack max 10.13
    worst slack min 14.63
    hold vt: 0 swaps not kept: hold 2.7 -> 2.7 ps, setup 9.3 -> 9.3 ps

Extraction took 85 s, the swaps 173 s and the hold check 258 s, each under 4 GB.

Sign-off
--------

The first ``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` (03:51 UTC) ran fill,
the final database and GDS, and then the sign-off command beside the project's checks. Its
equivalence check failed after 1,144 s:

::

    FAIL  equiv        5 of 6 items passed, 1144 s
            fail registers: 200 of 13385 registers' next states differ from the synthesised netlist: u_axi.axi_bresp[1]_reg, u_axi.axi_rresp[1]_reg, u_axi.axi_rdata[0]_reg, ...
            note: 16 registers of the final netlist have no partner: u_axi.lane_enable[0]_reg, ...

The reference netlist (``files.synth``, the ECO's synthesis in its flow folder) held no
``lane_enable`` register at all: it had been written at 19:20 to 19:31 UTC the day before by a
synthesis of the release's RTL, not the patched one. That was r16's ``scan_shift`` target, whose
chain list rule, in the ECO's flow folder, ran the release's rules from synthesis there with the
release's source list until it was stopped in timing repair (runs/r16_lane_enable_eco.rst); the
Makefile has called the scan shift simulation directly since. r16's own equivalence check had
passed before that, at 6 of 6. The stage stamps hash a stage's inputs and not its outputs, so the
ECO synthesis' stamp still matched and nothing rebuilt it. The run was stopped at 04:18, the
ECO synthesis' stamp removed and ``make eco_synth`` run (11 min; the netlist now names the
``lane_enable`` flops), and the sign-off run again from 04:30:

Verdict: ``SIGNOFF FAIL toulonet_pud_lane_enable (not signed off): 24 passed; failed: routing,
lvs, electrical, goals; open: drc`` (97 min, 04:30 to 06:07 UTC).

::

    PASS  equiv        6 of 6 items passed, 450 s
    PASS  frozen       5 of 5 items passed, 777 s
    FAIL  lvs          6 of 7 items passed, 2237 s
            fail shorts: 1 shorts: net4849 to net4897
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (56.71, 72.19) ...
            fail rule/M3.S.6: 82 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (72.89, 63.12) ... and 79 more
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (79.48, 60.68) ... and 1 more
    FAIL  electrical   13 of 14 items passed, 2646 s
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    PASS  slack        36 of 36 items passed, 2660 s
    FAIL  routing      3 of 17 items passed, 5806 s
            fail shorts: 1 shorts: net4849 to net4897 on M4 at 159.585 97.020 um
            fail rules/Corner_Spacing/M3: 339 ... _000501_ and _085559_ at 160.767 26.665 um ...
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 1860 (at most 600)

The port buffer fix holds (``axi_awaddr[3]`` passes; the pending row is now to be removed), and
setup is +10.1 ps at SS and hold +2.7 ps at FF, IR drop 1.21% (8.45 mV), 137 cells added, none
moved or removed, 17 resized. But the DRC deck counts 87 markers in its 89 windows (r16: 61), the
router's check 464 violations (r16: 185), LVS finds a short on M4, and 1,860 nets differ from the
release's routing where the ECO routed 561.

The cause is in the kept nets' wires. The release's DEF and the ECO's differ for 1,723 nets, and
1,316 of them are kept nets that the ECO did not route (``defdiff``, a comparison of the two
final DEF files' NETS sections, run by hand): each got one or more ``RECT`` patches, 1,587 in all
(1,023 on M3, 364 on M4, 164 on M2, 35 on M5, 1 on M6), and nothing else. The router adds such
patches where it tries to mend a marker, and it tried on the 1,730 markers between kept nets.
Its patches do not show in the path shapes that the stage compared (``dbWirePathItr`` walks the
wire's paths and skips its rectangles), so the kept nets passed as unchanged. ``net4897`` is one:
two patches at (159.660, 97.020) um on M4 reach x = 159.584 um, 3 nm into the via enclosure of
``net4849`` (the short), and its wire has 287 entries against the release's 273. The M3 corner
spacing markers lie at such patches across the die, far from the ECO's cells too, which is why
r18 has more of them than r16.

The goals' 1,860 rerouted nets are the 561 routed ones and the kept nets with patches.

Next: run r19
-------------

flow/scripts/eco_route.tcl now hands each kept ordinary net a copy of its wire for the route and
gives the net its own wire back afterwards, unless the router changed its path shapes (such a net
counts as routed, as before). The check of the kept nets also compares each wire's number of
entries, which a patch changes: on r18's database against the release's it differs for
``net4897`` (287 against 273), ``_001626_`` (323 against 316) and ``_000501_`` (485 against
478), each a net that ``defdiff`` lists with patches. On the platform's routed gcd, 2 of the 55
kept ordinary nets came back from the router with extra entries and were given their own wires
back. That the router's routes stay clean against the kept nets without their patches is not
checked by the stage: the router's last check ran with them. The sign-off's routing and DRC
checks judge it.

A clean checkout beside it
--------------------------

At 03:51 UTC a clone of commit 03d3ecb, with a build folder of its own (empty) and an empty HOME,
started ``make signoff SIGNOFF_FLAGS=--record``, on 8 of the 15 cores while the ECO level's
sign-off ran on the other 7. It was stopped at 04:18, during its clock tree stage, and started
again as ``make build/flow/5_1_global_route.odb``, so that it would stop before its detailed
route: that route (42 GB in r14) and the ECO's route (44.7 GB) cannot run side by side on the
machine's 47 GB. Its stage stamps skipped the finished stages, and it reached the global route at
05:40. Its synthesis and every database from the scan swap to the hold repair in ``shift``
(``2_5_scan_swap.odb``, ``3_2_detail_place.odb``, ``3_3_repair_timing.odb``,
``3_4_scan_stitch.odb``, ``4_1_cts.odb``, ``4_2_cts_repair.odb``, ``4_3_shift_hold.odb``) are
identical to r14's, compared with ``cmp``; ``5_1_global_route.odb`` differs, as it did between r12
and r14, and its log equals r14's but for the runtime line. The clone waits in its folder for
the detailed route and the rest of ``make signoff``, to be resumed from its stamps.

Records of the sign-off command's reports of this run are kept outside the repository; the
figures above are from its log and ``report.json``. ``--record`` wrote this run's figures to
runs/signoff.csv.
