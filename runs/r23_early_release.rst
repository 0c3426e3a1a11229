Run r23: early releases past a lane that is never read, and waits after a lane has left
======================================================================================

Release 1.1 (r22, tag ``v1.1``) let a release come early only while every locked lane was read. A
lane that keeps its lock but is never read, because every header has a parity error, therefore
stopped every early release. A hold added by a wait that ran out was then never given back, and
with two such holds a healthy lane 12 words ahead of the latest one overflowed and lost frames. r23
mends that in the RTL patch, mends a second fault that a reading of the new rule found, and builds
both with the rest of the lane enable ECO on release 1.0's routed database, in the build folder of
r20 to r22. The result is release 1.2.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Mend
   * - the early release needed every locked lane read, so a locked lane with bad headers stopped
       it for as long as it stayed locked
     - it needs every joined lane read and no other locked lane behind E (``counted_q[7:0]``, the
       joined bit or the lock and ``behind`` term, registered beside the read class; commit
       d725e38)
   * - a lane that left on headers two crossings behind and wandered later had its pause spent and
       could not ``WAIT``, so it never joined again and, being behind E, stopped the early releases
       (design review row D10)
     - a lane that has been joined in its locked period may ``WAIT`` as a joined lane does
       (commit 27ef464)

A first form of the mend counted only joined and pausing lanes. It failed ``deskew_pause`` with
every seed: after lane 0 leaves on its shifted headers its pause is spent, the early releases then
ran the schedule ahead of it, and it never joined again. Counting the lanes behind E keeps the
schedule where it was while such a lane stays behind, and the second mend lets it join when it has
also wandered later.

Two bench runs drive the cases (testbench guide, "Deskew runs"). ``deskew_unread_lane`` puts lane 3
on bad parity beside two lanes whose shifted headers hold releases. It fails on release 1.1's RTL
with 16 of seeds 1 to 20, first with lane 6 missing at crossing 3108, and passes with all 20 after
the mend. ``deskew_pause_wander`` moves lane 0 a word later over its six shifted frames. It fails
on the RTL of commit f52cde8 with all of seeds 1 to 20 and passes with all 20 after the second
mend. The other 29 listed runs pass (Verilator 5.046), and so do the eleven other deskew runs with
seeds 1 to 5.

The ECO
-------

flow/scripts/eco_deskew.tcl builds each lane's counted flop beside its read class, with the
``behind`` term made of the catching-up, head-equal and head-older registers, the complete flag and
the locked-with-good-header net, and takes the flop into the term of the early release that stood
for a locked lane not read. Each lane's wait gate and group-in-progress term take the AND of the
joined and joined-before QNs. Trials before routing (``ECO_PLACE_ONLY``, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added (deskew)
     - ``pause_count_q[5]`` setup
     - ``signoff run --only equiv``
   * - r22's stage
     - 403 (266)
     - +6.4 ps
     - pass
   * - early release mend
     - 444 (307)
     - +3.6 ps
     - pass (6 of 6, 109 s)
   * - and waits after a lane has left
     - 452 (315)
     - +3.6 ps
     - pass (6 of 6, 54 s)

The worst setup slack of each trial is release 1.0's own -11.75 ps at
``u_matcher.offset_time_q[17]`` at this estimate. The ECO's size goals come from a synthesis of the
two patched units alone (scripts/unit_cells.sh): 268 cells, so 536 cells and 2,198 nets.

A first ``make eco`` with the early release mend alone (commit d725e38) ran to its end: 444 cells,
1,441 nets routed, no router marker at a routed net or new cell, 110 shapes off the zone with no
held net beside them, 45 minutes at a peak of 45.6 million kB, 10 swaps. The reading of its rule
then found row D10, so its database was kept aside and not signed off.

The stage that was signed off (``make eco`` at commit 18a9c21, 8 threads) ran through:

.. code-block:: text

    deskew: 315 cells added
    lane enable: 452 cells added, 748 nets changed
    lane enable: 723 nets across new cells routed again
    eco route: routes 1472 nets; keeps 32926 ordinary nets near them and 101797 special nets
    [INFO DRT-0199]   Number of violations = 5702.   (then down to 1747, held to the end)
    eco route: 32924 ordinary kept nets given back their own wires; 1343 had patches or other entries from the router, 2 of them patched beside a routed shape; 0 had their path shapes changed; 2 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1747 between kept nets and start cells alone, 6 routed shapes off the zone, 0 special nets beside them
    lane enable: 1474 nets routed (2 of them kept nets that the router changed), 1747 router markers between kept nets and start cells alone
    elapsed 2613.69 s, peak 45294668 kB

The stage before it, at commit 27ef464, left 125 routed shapes off the zone with three held nets
beside them (``_015779_``, ``_030913_``, ``_109425_``). The 235 shapes that the two stages of r23
left off the zone were then added to flow/eco_route_zone.txt, and the stage was run again: 6 shapes
off the zone and no held net beside them, so the list of exposed nets is empty. It took 44 minutes
at a peak of 45.3 million kB. The router patched two kept nets (``_106013_``, ``_106042_``) beside
a routed shape; they keep the router's wire and count as routed. The release's timing ECO scripts
then swapped 13 cells (12 for setup, 1 for hold), for setup +9.7 ps at SS and hold +2.7 ps at FF by
their own estimate.

Scan chains: the 43 new flops stand in chains 8 (227 flops), 9 (1,689), 10 (1,715) and 11
(1,691), so a full load takes 1,715 cycles. Chains 9 and 10 now return their input inverted.

Sign-off of the ECO level
-------------------------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` ran on the files of commit
18a9c21, beside a local CI run on a fresh clone of the same commit with an empty HOME (passed in 19
minutes).

.. code-block:: text

    PASS  bench        24 of 24 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  coverage     4 of 4 items passed, 221 s
    PASS  frozen       5 of 5 items passed, 425 s
    PASS  crossings    4 of 4 items passed, 513 s
    PASS  gatesim      24 of 24 items passed, 905 s
    PASS  slack        36 of 36 items passed, 1118 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  lvs          7 of 7 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 2123 s
    PASS  routing      5 of 5 items passed, 2570 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS toulonet_pud_lane_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=90.402 period_ns=1.0396 setup_slack_ns=0.010063 hold_slack_ns=0.002695 timed_endpoints=57222 ...

Every other check passed too (lock, size, structure, design, placement, grid, parasitics,
electrical, corners, macros, power, rtl, constrained, clocks, exceptions, sdc). Coverage is 100% of
lines and branches. Mutants score 90.0% (27 of 30) and control mutants 85.0% (17 of 20), against
93.3% and 90.0% in r22. Five of the six survivors are those that the testbench guide ("Known
limits") shows to be seen at no port. The sixth, lane 6's receiver reset synchronizer stuck released
(``reset_sync.sv`` line 14, survivor 10), is new to the draw. The lane reset run did not see it,
because the core side of the lane reset still marked the lane missing and rejoined it. The run now
also needs the lane missing from at least four trigger words, since a reset receiver locks again
only at its fourth good header: the mended design gives 5 to 7, and a copy with lane 6's receiver
reset tied off gives 1 and 3 and fails. ``signoff run --only bench,mutants,coverage`` with that
bench (same draw) passes with mutants at 93.3% (28 of 30) and control mutants at 85.0%, the
survivors being the five of the guide. The gate-level runs and the rest of sign-off were not
repeated with that bench.

The project's checks of the ECO level all pass:

.. code-block:: text

    def_net_diff: 135870 nets in the release, 136322 in the ECO, 1474 routed by the ECO, 134847 kept
    def_net_diff: 0 kept nets differ; patches gained by layer: {}; 0 release nets missing
    eco_exposed: no special net beside a route off the zone
    scan_shift_sim: PASS: 16 chains shift through the netlist, with scan_en high at every SE pin
    FOUR-STATE PASS: 12 control outputs known in every one of 400 core cycles
    PASS clk_core.insertion: 335.1 ps at u_matcher.out_clusters_a[98]_reg/CLK, at most 350
    PASS slvt.share: 21.60% of 135416 cells are SLVT, at most 32%
    INFO utilization_pct 54.95, cells, taps and macros over the core

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - Cells added by the ECO stage
     - 403
     - 452
   * - Nets routed
     - 1,351
     - 1,474
   * - Routed shapes off the zone, held nets beside them
     - 90, 0
     - 6, 0
   * - Setup at SS (sign-off)
     - +10.1 ps
     - +10.1 ps
   * - Hold at FF (sign-off)
     - +2.7 ps
     - +2.7 ps
   * - Power
     - 90.39 mW
     - 90.40 mW
   * - Longest scan chain
     - 1,708
     - 1,715
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

``make view_check FLOW_DIR=build/eco/lane_enable/flow`` compares the ECO level's functional views
with flat timing of its netlist and SPEF. As before, hold at the 39 timed ``clk_cfg`` outputs reads
better through the views, by up to 128.9 ps at SS and 81.7 ps at FF, and setup agrees within
7.4 ps; the pending row stands.

The config run with ``+skew=12``, which is not a listed run, fails with 9 of seeds 1 to 20 with
this RTL and with r22's alike (testbench guide, "Lane enable cases"). r22's record had it passing,
but those runs had run the workload case.

Not checked here: row D11 (a lane enabled while its reader discards, joining one crossing late) was
found by reading and not simulated. Row D3 stays open, and a lane whose good headers stay two or
more crossings behind for good, which is outside the link's contract, still stops the early
releases while it is locked (row D7).
