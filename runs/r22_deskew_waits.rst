Run r22: per-lane waits and late joins in release 1.1's deskew, through the ECO
================================================================================

After r21 two more faults of release 1.1's deskew were found at the ports. Waits were one bit for
all lanes: any release 29 cycles or more after the one before turned every lane's waits off, and
only a release at which every locked lane was read turned them on. Every join after a lock holds
such a release, and a lane that stays locked with bad headers is never read, so healthy lanes that
wandered a cycle late after a relock, or for good beside such a lane, lost their frames. A reading
of the deskew rules after the mend (design review rows D1 to D9) then showed that a lane which had
not joined since it locked had its pause spent when it found a second older group after a
discard. A lane that locks 13 to 14 words late, or one enabled again 9 words or more late with a
group from before at its head, finds exactly that, and it never joined while other lanes stayed
joined. r22 mends both in the RTL patch and builds them with the rest of release 1.1 on release
1.0's routed database, in the build folder of r20 and r21.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Mend
   * - one spent-wait bit for all lanes, set by any late release and cleared only when every
       locked lane is read
     - each lane keeps its own bit (``wait_spent_q[7:0]``), set when its group labelled E is still
       in progress at a release 29 or more cycles after the one before, and cleared when it is read
       (commit aeb9792)
   * - the pause spent at once for any lane that finds a second older group after a discard while
       another lane is joined
     - only for a lane that has been joined in its locked period (``was_joined_q[7:0]``); the
       others keep their pause through two older groups and join at F+2 at the latest (commit
       a35e5ef)

Four bench runs drive the cases (testbench guide, "Deskew runs"): ``deskew_relock`` and
``deskew_parity_lane`` for the waits, ``deskew_enable_late`` and ``deskew_lock_late`` for the late
joins. Each fails on the RTL of r21 and passes on the mended RTL, and so do the 25 runs that passed
before (Verilator 5.046). The config run with ``+skew=12``, which failed on 4 of seeds 1 to 10 with
r21's RTL, passes with seeds 1 to 20. (Correction, run r23: those 20 runs ran the workload case. The config case fails with
9 of seeds 1 to 20 with r22's RTL, as with r21's.)

The ECO
-------

flow/scripts/eco_deskew.tcl builds each lane's spent bit beside its joined flop and ORs it into
that lane's term of the hold register's wait gates, and builds each lane's joined-before bit beside
its pause count and adds it to the gate that spends the pause. Trials before routing
(``ECO_PLACE_ONLY``, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added (deskew)
     - Worst setup slack
     - ``signoff run --only equiv``
   * - r21's stage
     - 298 (161)
     - -11.75 ps at ``u_matcher.offset_time_q[17]``
     - pass
   * - per-lane waits
     - 371 (234)
     - -11.75 ps, the same path
     - pass (6 of 6, 147 s)
   * - per-lane waits and joined-before bits
     - 403 (266)
     - -11.75 ps, the same path; ``pause_count_q[5]`` +6.4 ps
     - pass (6 of 6, 139 s)

-11.75 ps is release 1.0's own figure at this estimate. A first ``make eco`` with the per-lane
waits alone was stopped 16 minutes in, during its route, when the late joins were taken into the
same ECO. The ECO's size goals now come from a synthesis of the two patched units alone
(scripts/unit_cells.sh): 211 cells, so 422 cells and 1,730 nets.

The stage (``make eco`` at commit a35e5ef, 8 threads) ran through:

.. code-block:: text

    deskew: 266 cells added
    lane enable: 403 cells added, 682 nets changed
    lane enable: 666 nets across new cells routed again
    lane enable: 601 boxes added to the route's zone
    eco route: routes 1349 nets; keeps 32276 ordinary nets near them and 102521 special nets
    [INFO DRT-0199]   Number of violations = 1782.   (then down to 1721, held to the end)
    eco route: 32274 ordinary kept nets given back their own wires; 1329 had patches or other entries from the router, 2 of them patched beside a routed shape; 0 had their path shapes changed; 2 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1721 between kept nets and start cells alone, 90 routed shapes off the zone, 0 special nets beside them
    lane enable: 1351 nets routed (2 of them kept nets that the router changed), 1721 router markers between kept nets and start cells alone
    elapsed 4117.21 s, peak 46078052 kB

The stage took 69 minutes at a peak of 46.1 million kB. r21's 138 shapes off the zone, taken into
the zone's boxes, leave 90, and no held net lies beside them, so the list of exposed nets is empty.
The router patched two kept nets (``_004029_``, ``_106042_``) beside a routed shape; they keep the
router's wire and count as routed. The release's timing ECO scripts then swapped 8 cells (7 for
setup, 1 for hold), for setup +9.6 ps at SS and hold +2.7 ps at FF by their own estimate.

Scan chains: the 35 new flops stand in chains 8 (227 flops), 9 (1,688), 10 (1,708) and 11
(1,691), so a full load takes 1,708 cycles.

Sign-off of the ECO level
-------------------------

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 107 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  design       14 of 14 items passed, 209 s
    PASS  bench        24 of 24 items passed, 259 s
    PASS  coverage     4 of 4 items passed, 498 s
    PASS  frozen       5 of 5 items passed, 630 s
    PASS  grid         7 of 7 items passed, 736 s
    PASS  lvs          7 of 7 items passed, 936 s
    PASS  crossings    4 of 4 items passed, 1164 s
    PASS  equiv        6 of 6 items passed, 1262 s
    PASS  gatesim      24 of 24 items passed, 1272 s
    PASS  placement    4 of 4 items passed, 1524 s
    PASS  macros       11 of 11 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  power        11 of 11 items passed, 1707 s
    PASS  parasitics   3 of 3 items passed, 1740 s
    PASS  electrical   13 of 13 items passed, 1740 s
    PASS  slack        36 of 36 items passed, 1745 s
    PASS  corners      11 of 11 items passed, 1748 s
    PASS  mutants      2 of 2 items passed, 1892 s
    PASS  rtl          7 of 7 items passed, 2462 s
    PASS  exceptions   3 of 3 items passed, 2806 s
    PASS  constrained  19 of 19 items passed, 2806 s
    PASS  clocks       37 of 37 items passed, 2806 s
    PASS  sdc          31 of 31 items passed, 2808 s
    PASS  ir           2 of 2 items passed, 2884 s
    PASS  routing      5 of 5 items passed, 3626 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toulonet_pud_lane_enable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=90.388 period_ns=1.0396 setup_slack_ns=0.010129 hold_slack_ns=0.002695 timed_endpoints=57190 ...

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` ran on the files of commit
4951940, beside a local CI run on a fresh clone of the same commit with an empty HOME (passed in
27.4 minutes). The crossings check passes with the reader's read state under ``gated_by``, and the
router's check finds no violation. The bench check and the gate-level runs count the twelve runs of
``design.json``; coverage and mutants also take the extra runs, the ten deskew runs among them.
Mutants score 93.3% (control 90.0%), and the four survivors are those that the testbench guide
("Known limits") shows to be seen at no port.

The project's checks of the ECO level all pass:

.. code-block:: text

    def_net_diff: 135870 nets in the release, 136273 in the ECO, 1351 routed by the ECO, 134921 kept
    def_net_diff: 0 kept nets differ; patches gained by layer: {}; 0 release nets missing
    eco_exposed: no special net beside a route off the zone
    scan_shift_sim: PASS: 16 chains shift through the netlist, with scan_en high at every SE pin
    FOUR-STATE PASS: 12 control outputs known in every one of 400 core cycles
    PASS clk_core.insertion: 335.1 ps at u_matcher.out_clusters_a[98]_reg/CLK, at most 350
    PASS slvt.share: 21.60% of 135367 cells are SLVT, at most 32%
    INFO utilization_pct 54.93, cells, taps and macros over the core

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Cells added by the ECO stage
     - 298
     - 403
   * - Nets routed
     - 1,138
     - 1,351
   * - Routed shapes off the zone, held nets beside them
     - 138, 10
     - 90, 0
   * - Setup at SS (sign-off)
     - +9.5 ps
     - +10.1 ps
   * - Hold at FF (sign-off)
     - +2.7 ps
     - +2.7 ps
   * - Power
     - 90.36 mW
     - 90.39 mW
   * - Verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 29 passed

``make view_check FLOW_DIR=build/eco/lane_enable/flow`` compares the ECO level's functional views
with flat timing of its netlist and SPEF. As for release 1.0 (r15), hold at the 39 timed
``clk_cfg`` outputs reads better through the views, by up to 128.8 ps at SS and 81.6 ps at FF
(r15: 126.5 and 80.4), and setup agrees within 7.4 ps; the pending row stands.

Not checked here: a second lane whose waits run out again and again while a locked lane is never
read (design review row D7). Row D3 stays open.
