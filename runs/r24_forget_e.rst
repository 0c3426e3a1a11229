Run r24: no lane joined while E is not valid
============================================

Release 1.2 (r23, tag ``v1.2``) forgot E in the cycle after the last joined lane left. The read
classes are registered a cycle before the release against the E of that cycle, so a lane that
joined at a release in the cycle of the forgetting, or in the cycle after it, was read with E no
longer valid. A joined lane with E not valid is never read, and E cannot be loaded while a lane is
joined, so the lane was marked missing four times while every other lane stayed out. E was then
loaded from a head group crossings old, trigger words repeated, and healthy lanes were missing for
dozens of crossings. A ``LANE_ENABLE`` write that disables every joined lane one or two cycles
before the release at which another lane, enabled just before, joins was enough. r24 mends it in
the RTL patch and builds release 1.3 with the lane enable ECO on release 1.0's routed database, on
a new machine from an empty build folder.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Mend
   * - a lane read at a release in the cycle of the forgetting joined, and E was forgotten
       under it
     - a release that reads a lane in that cycle keeps E (commit e4b136a)
   * - a lane whose class was taken against the valid E was read at a release one cycle after
       the forgetting, with E no longer valid
     - ``read_now`` takes E's valid bit, so no lane is read, and none joins, while E is not valid
   * - with the lanes leaving in the cycle before the load point, the load was taken but E was
       marked not valid in the same cycle, so a release went out with every lane missing and a
       crossing number was skipped and then repeated
     - a load of E in that cycle keeps the loaded value valid

The bench run ``deskew_enable_forget`` (testbench guide, "Deskew runs") drives the case with two
disable trials, the write one and two cycles before the scheduled release, and ten lane reset
trials, the pins falling 1 to 10 cycles before it. With seeds 1 to 20:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - First error
   * - release 1.2
     - fails with all 20, in the first disable trial
     - ``crossing 124 (case index 24): healthy lanes 02 missing``, then ``crossing 126 follows
       crossing 127``
   * - the first mend alone (E kept at a release that reads a lane)
     - fails with all 20, in the trial with the pins 8 cycles early as in the row below, and in
       that with the pins 5 cycles early
     - ``crossing 236 (case index 136): healthy lanes 02 missing`` in the second
   * - both read mends, forgetting over a load in the same cycle
     - fails with all 20, in the trial with the pins 8 cycles early
     - ``crossing 195 released with every lane missing after E was loaded again``, then
       ``crossing 195 follows crossing 195``
   * - release 1.3
     - passes with all 20
     -

A disable drops the lock at once, so in both disable trials the release comes, a cycle early or on
schedule, while E is still valid. Only a lane reset, which leaves the lane locked but neither joined
nor read for a cycle and so stops the early release, reaches the release with E already forgotten.
``make deskew_runs`` passes all thirteen runs, and config, reset_lane (seeds 1 and 3) and workload
print the same lines as with release 1.2's RTL. The config run with ``+skew=12``, not a listed run,
still fails with seeds 2, 5, 8, 10, 11, 14, 15, 17 and 20 and with ``+skew=10`` seeds 5, 6 and 10,
as with release 1.2.

The ECO
-------

flow/scripts/eco_deskew.tcl gates every functional load of the eight read class registers with E's
valid QN, by the same cone gating that the lane reset hold uses, so the scan chain keeps the raw
value. Each register's tree needed one OR gate and moved 3 or 4 pins. The forgetting term gains the
release that reads a lane and the load, in an OR4. No flop is added, so the chains are r23's:
chain 8 227 flops, 9 1,689, 10 1,715 and 11 1,691, a full load 1,715 cycles.

A trial before routing (``ECO_PLACE_ONLY``, 102 s) added 464 cells, 327 of them the deskew's, and
``signoff run --only equiv`` on its database passed (6 of 6, 147 s). Its worst deskew setup slack
at placement parasitics at SS is release 1.0's own path from a read pointer through the head
complete flag into ``pause_count_q[5]``, +1.1 ps (r23's trial: +3.6), with no new gate on it.
The ECO's size goals come from a synthesis of the patched units alone (scripts/unit_cells.sh): 274
cells, so 548 cells and 2,247 nets.

``make eco`` (8 threads) ran through:

.. code-block:: text

    deskew: 327 cells added
    lane enable: 464 cells added, 760 nets changed
    lane enable: 727 nets across new cells routed again
    eco route: routes 1488 nets; keeps 32817 ordinary nets near them and 101902 special nets
    [INFO DRT-0199]   Number of violations = 5670.   (then down to 1733, held to the end)
    eco route: 32814 ordinary kept nets given back their own wires; 1342 had patches or other entries from the router, 3 of them patched beside a routed shape; 0 had their path shapes changed; 3 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1733 between kept nets and start cells alone, 20 routed shapes off the zone, 0 special nets beside them
    lane enable: 1491 nets routed (3 of them kept nets that the router changed), 1733 router markers between kept nets and start cells alone
    elapsed 3890.65 s, peak 45779820 kB

The route took 65 minutes at a peak of 45.8 million kB. The router patched three kept nets
(``_106013_``, ``_106042_``, ``_110682_``) beside a routed shape, and they count as routed. The
release's timing ECO scripts then swapped 14 cells (13 for setup, 1 for hold), for setup +9.6 ps at
SS and hold +2.7 ps at FF by their own estimate.

Release 1.0's database was rebuilt for this run from the committed files, in 3 h 32 min from
synthesis to its timing ECO, and gave r20's figures: the timing ECO's 52 setup and 2 hold swaps,
setup +10.1 ps at SS and hold +2.7 ps at FF by its estimate.

Sign-off of the ECO level
-------------------------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` ran on the files of commit
22392e3 in 65 minutes, beside a local CI run on a fresh clone of the same commit with an empty HOME
(passed in 25 minutes).

.. code-block:: text

    PASS  bench        24 of 24 items passed, 228 s
    PASS  coverage     4 of 4 items passed, 427 s
    PASS  frozen       5 of 5 items passed, 605 s
    PASS  crossings    4 of 4 items passed, 715 s
    PASS  equiv        6 of 6 items passed, 1060 s
    PASS  gatesim      24 of 24 items passed, 1174 s
    PASS  lvs          7 of 7 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  slack        36 of 36 items passed, 1567 s
    PASS  mutants      2 of 2 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 3096 s
    PASS  routing      5 of 5 items passed, 3707 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS toulonet_pud_lane_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=1.1854e+05 ... power_mw=90.403 period_ns=1.0396 setup_slack_ns=0.010129 hold_slack_ns=0.002695 timed_endpoints=57222 ...

Every other check passed too (lock, size, structure, design, placement, grid, macros, parasitics,
electrical, corners, rtl, exceptions, clocks, constrained, sdc, power). Coverage is 100% of lines
and branches with the extra runs, 99.5% and 99.2% by the design's own bench alone. Mutants score
93.3% (28 of 30) and control mutants 90.0% (18 of 20). The goals read 464 cells added and 1,447
nets rerouted, against 548 and 2,247. IR drop is 1.18% on VDD and 1.21% on VSS.

The project's checks of the ECO level all pass:

.. code-block:: text

    def_net_diff: 135870 nets in the release, 136334 in the ECO, 1491 routed by the ECO, 134842 kept
    def_net_diff: 0 kept nets differ; patches gained by layer: {}; 0 release nets missing
    eco_exposed: no special net beside a route off the zone
    scan_shift_sim: PASS: 16 chains shift through the netlist, with scan_en high at every SE pin
    FOUR-STATE PASS: 12 control outputs known in every one of 400 core cycles
    PASS clk_core.insertion: 335.1 ps at u_matcher.out_clusters_a[98]_reg/CLK, at most 350
    PASS clk_cfg.insertion: 321.4 ps at u_axi.lane_enable[7]_reg/CLK, at most 420
    PASS slvt.share: 21.61% of 135428 cells are SLVT, at most 32%
    INFO utilization_pct 54.95, cells, taps and macros over the core

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Cells added by the ECO stage
     - 452
     - 464
   * - Nets routed
     - 1,474
     - 1,491
   * - Routed shapes off the zone, held nets beside them
     - 6, 0
     - 20, 0
   * - Setup at SS (sign-off)
     - +10.1 ps
     - +10.1 ps
   * - Hold at FF (sign-off)
     - +2.7 ps
     - +2.7 ps
   * - Power
     - 90.40 mW
     - 90.40 mW
   * - Longest scan chain
     - 1,715
     - 1,715
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

``make view_check FLOW_DIR=build/eco/lane_enable/flow`` (8 minutes, after the sign-off) gives
r23's result: hold at the 39 timed ``clk_cfg`` outputs reads better through the views by up to
128.9 ps at SS and 81.7 ps at FF, and setup agrees within 7.4 ps, so the pending row stands.

Not checked here: release 1.0's sign-off was not run again on its rebuilt database, whose timing
ECO gave r20's swaps and slack. Row D11 (a lane enabled while its reader discards, joining one
crossing late) stays open and not simulated, as do row D3 and the remainder of row D7. The config
run with ``+skew=12`` still fails with the seeds listed above.
