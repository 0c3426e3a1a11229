Run r19: the lane enable ECO with every kept net's own wire given back after the route
=======================================================================================

Run r18's sign-off failed at 1,587 metal patches that the detailed router had added to 1,316 kept
nets (runs/r18_lane_enable_signoff.rst). r19 routes the same nets in the same zone, with
flow/scripts/eco_route.tcl at commit 1a314f0: each kept ordinary net routes with a copy of its
wire, and afterwards gets its own wire back unless the router changed its path shapes. The build
folder is r18's, so only the ECO stage, its threshold voltage swaps, fill, the final database
and the sign-off ran. 8 threads, nothing else running beside the stage.

The ECO stage
-------------

::

    lane enable: 137 cells added, 221 nets changed
    lane enable: 337 nets across new cells routed again
    lane enable: 443 boxes added to the route's zone
    eco route: routes 558 nets; keeps 28157 ordinary nets near them and 107166 special nets
    [INFO DRT-0199]   Number of violations = 4572.     (then 1831, 1777, 1741, 1730, 1730, 1730, 1730, 1730)
    eco route: 28154 ordinary kept nets given back their own wires (1316 of them had patches or other entries from the router); 3 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1730 between kept nets and start cells alone, 0 routed shapes off the zone, 0 special nets beside them
    eco route: 135323 kept nets checked: 3 changed by the router: _058893_ _073007_ scan_enable_chain9_leaf_2_net
    [INFO ANT-0002] Found 0 net violations.
    elapsed 4695.78 s, peak 45198348 kB

The router's work is r18's, iteration for iteration, as the same inputs at 8 threads give. Of the
28,157 kept ordinary nets, 1,316 came back from the router with extra wire entries, the same
count as the nets with patches in r18's DEF, and got their own wires back; the three whose path
shapes the router changed keep its wire and count as routed (561 nets routed). The stage took
78 min (r18: 67) and peaked at 45.2 GB of the machine's 47 GB (r18: 44.7): the detached original
wires of the 28,157 ordinary nets are held beside the router's copies.

The swaps on the extracted wires are r18's: setup +5.73 ps before and +10.13 ps after 17 swaps,
and the hold check keeps hold at +2.7 ps at FF with no swap.

Sign-off
--------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` (07:40 to 09:16 UTC, on 11 of the
15 cores; a local run of the continuous integration took the other 4). Verdict: ``SIGNOFF FAIL
toulonet_pud_lane_enable (not signed off): 25 passed; failed: routing, lvs, goals; open: drc``.
lvs and goals fail only on their pending rows, which now have nothing under them:

::

    PASS  equiv        6 of 6 items passed, 520 s
    FAIL  lvs          7 of 8 items passed, 1411 s
            fail pending/shorts: nothing fails under the pending row toulonet_pud_lane_enable:lvs:shorts: remove the row
            fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.19, 98.52) in toulonet_pud, (74.84, 91.47) in toulonet_pud [open]
    PASS  electrical   13 of 13 items passed, 2349 s
    PASS  slack        36 of 36 items passed, 2356 s
    FAIL  routing      4 of 8 items passed, 5424 s
            fail pending/shorts: nothing fails under the pending row toulonet_pud_lane_enable:routing:shorts: remove the row
            fail rules/Corner_Spacing/M2: 1 ... _111093_ and _111212_ at 67.828 135.639 um [open]
            fail rules/Corner_Spacing/M3: 5 ... _019029_ and clknet_leaf_315_core_clock at 128.619 18.030 um, ... [open]
            fail rules/Lef58EolKeepOut/M4: 3 ... _110264_ and clknet_6_22__leaf_core_clock at 53.282 124.656 um, ... [open]
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row toulonet_pud_lane_enable:goals:nets_rerouted: remove the row

The ECO level's project checks start with the new comparison of the kept nets' routing:

::

    def_net_diff: 135870 nets in the release, 136007 in the ECO, 561 routed by the ECO, 135446 kept
    def_net_diff: 0 kept nets differ; patches gained by layer: {}; 0 release nets missing

Against r18: no short, LVS clean; DRC 2 markers in the deck's 89 windows (r18: 87, r16: 61); the
router's check 9 violations (r18: 464, r16: 185); 544 nets rerouted (at most 600; r18: 1,860).
Setup +10.1 ps at SS and hold +2.7 ps at FF, IR drop 1.21% (8.45 mV), 90.34 mW, 137 cells added,
0 removed, 0 moved, 17 resized. ``--record`` wrote these figures to runs/signoff.csv.

The 9 violations, read from the routing check's list:

- 7 lie between a net that the ECO routed and a clock net: 4 M3 corner spacing markers with
  ``clknet_leaf_315_core_clock``, ``clknet_leaf_91_core_clock``, ``clknet_3_2__leaf_cfg_clock``
  and ``clock_balance_510_net4039``, and 3 end-of-line keep-out markers at one place with
  ``clknet_6_22__leaf_core_clock``. Clock
  nets were always held as special nets, which the router checks only as supply wires. The two DRC
  markers are two of them: at (74.84, 91.47) um the M3 enclosure of a via of ``net1181`` (routed)
  comes within 2 nm, corner to corner, of a via of ``clock_balance_510_net4039``, and at
  (79.19, 98.52) um ``_057943_`` (routed) does the same with ``clknet_leaf_91_core_clock``;
- 1 lies between ``scan_enable_chain9_leaf_2_net``, one of the three kept nets that the router
  changed, and ``g_lane[2].u_buffer.read_data[40]``: the zone of the stage's checks covers the
  guides of the nets to route, not the shapes that the router changed on a kept net, so that place
  was not looked at;
- 1 lies between ``_111093_`` (routed) and ``_111212_`` (kept) on M2 at (67.828, 135.639) um. In
  r18's DEF, whose route was the same, ``_111212_`` had a router patch there, ``M2 ( 67851 135657 )
  RECT ( -32 -9 -14 9 )``: the router had patched the kept net to mend its corner with the routed
  one, and r19 took the patch away with the rest when it gave the net its own wire back. A kept
  net's patch within the check distance of a routed shape is therefore needed, and the stage
  should keep such a net as routed (with the router's wire) rather than give its wire back.

Next, prepared and not run on the design: clock nets near the routes are held as ordinary nets too
(flow/scripts/eco_route.tcl at commit 5319022; on the platform's gcd its route and checks pass
with the clock net ordinary). Not yet done: keeping the router's wire on a kept net whose patch
lies beside a routed shape, and taking the changed kept nets' new shapes into the zone of the
stage's checks.
