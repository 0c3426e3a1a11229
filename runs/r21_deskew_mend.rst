Run r21: the deskew mend of release 1.1, through the ECO on release 1.0's routed database
========================================================================================

Release 1.1's deskew unit and lane readers missed the specification in four ways, each seen at
the ports with legal input: the release schedule only ever moved later, so the earliest lanes
dropped frames after a reload, a rejoining lane's pause or waits on groups labelled a crossing
behind; a locked lane that had not joined was blocked by a head group labelled later than E+1; E
was not loaded again while lanes stayed locked with none joined; and a lane reset during the reads
of a release cut that lane's records while the trigger word marked it present. r21 mends the RTL
patch (commit e33e41d, with the spacing gate of 9e917e9) and builds the mend on release 1.0's
routed database with the lane enable ECO, in the build folder of r20.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Mend
   * - every release restarts the 24-cycle count, so every hold moves every later release, and
       nothing moves the schedule back
     - from 21 cycles on, a release comes as soon as a lane is joined and every locked lane is
       read, decided a cycle ahead (``early_q``)
   * - a ``WAIT`` holds up to 6 cycles at every check where a group labelled E is late
     - after a release held past the wait window, no lane waits until every locked lane is read
       at a release (``wait_spent_q``)
   * - a lane that leaves while locked pauses for older groups that are still being written
     - a lane that finds another older group right after discarding one, while another lane is
       joined, has its pause spent
   * - at a reload with no lane joined, E is loaded from a head group that is already complete
     - E is loaded a cycle earlier and stepped on to the next crossing when the group is already
       complete (``load_ahead_q``)
   * - only a joined lane discards a complete group labelled later than E+1
     - every locked lane does, while E is valid
   * - E stays valid while any lane is locked
     - E stops being valid in the cycle after the last joined lane leaves (``joined_any_q``)
   * - the core copy of a lane reset ends the reader's reads at once
     - the deskew holds it while that lane's reader reads a release's records

A first trial that stopped every pause for an older group still being written kept lane 0 of the
faults run, 8 words behind the others, from ever joining, and was dropped. A first trial without
the step of E kept lanes 5 to 7 of the reload run two groups ahead of E, discarding one group at
every release.

Bench
-----

Six runs of the bench patch drive the cases at the ports (testbench guide, "Deskew runs"). Each
ended in BENCH FAIL on the RTL before the mend and ends in BENCH PASS with it, and the twelve runs
of ``design.json`` and the seven extra runs pass too (Verilator 5.046). ``make deskew_runs``
builds and runs the six. A probe beyond the runs, the config run with ``+skew=12`` and seeds 1 to
10, fails on 4 seeds with the mend (6 before it): seeds 5 and 10 on the bench's and model's
expectation of the crossing at which the lanes come back after every lane was enabled again,
which the step of E moves by one, and seeds 2 and 8 with a healthy lane missing five crossings
after such a reload. Neither is mended.

The ECO
-------

flow/scripts/eco_deskew.tcl builds the mend from the patched deskew's equations on the lane
enable stage's netlist. Nets of the start database were found by their function
(scripts/eco_net_finder.py), and each is checked by its driver before use.

Trials before routing (``ECO_PLACE_ONLY``, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst setup slack
     - Cause
   * - early release taken straight from the lanes' classes, E's valid bit cleared from the
       joined bits' next state
     - -405.9 ps at ``expected_valid_q``
     - the early release's gates ahead of the release's buffer tree, and the joined bits' next
       state behind it
   * - both registered
     - -87.4 ps at ``load_ahead_q``
     - the lowest lane's complete flag chosen by a chain of eight gates after the late flags
   * - the flag chosen by a tree, the pause counts' OR in the fastest threshold voltage
     - -11.75 ps at ``u_matcher.offset_time_q[17]``
     - none of the patch: release 1.0's database gives the same figure at this estimate

``signoff run --only equiv`` on the placed trial against the patched synthesis failed first on
six bits of E, where the start netlist's load multiplexer takes a release and a load in one cycle
as impossible and the early release without the spacing decode allowed both; the RTL again gates
the early release with spacing 21 and up. It then failed only on the sorts' stage 3 tag registers
and the clusterer registers that they feed: synthesis merges each pair of the two arms' equal tag
registers, release 1.0's netlist keeps arm 1's and the resynthesis arm 0's, and the registers are
not reset. With them listed under ``[[retimed]]`` the check passed (6 of 6 items).

The first route of the ECO stage stopped after 46 minutes, in the router's third iteration, on
DRT-1231 at ``g_arm[1].u_builder.high_bias_q[44]_reg/SE``, a pin of a kept net that the router
patched; no new cell stands beside it. The stage now routes that net again whole.

The second route (``make eco`` with the stage's scripts as committed in 0493382, 8 threads) ran through:

.. code-block:: text

    lane enable: 298 cells added, 542 nets changed
    lane enable: 595 nets across new cells routed again
    eco route: routes 1138 nets; keeps 31996 ordinary nets near them and 102907 special nets
    [INFO DRT-0199]   Number of violations = 5489.   (then 1900, 1810, 1762, 1761, 1761, 1761, 1761)
    eco route: 31996 ordinary kept nets given back their own wires; 1325 had patches or other entries from the router, 0 of them patched beside a routed shape; 0 had their path shapes changed; 0 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1761 between kept nets and start cells alone, 138 routed shapes off the zone, 10 special nets beside them
    elapsed 4091.41 s, peak 45392852 kB

The stage took 68 minutes, its route 52, at a peak of 45.4 GB. It leaves no router marker at a
routed net or new cell, and no kept net changed by the router. 138 routed shapes lie off the
route's zone, and the stage lists the 10 special nets beside them (``reports/eco_exposed.txt``),
which fails the ECO level's project checks. Nine of the ten run beside shapes between x = 79 and
83 um at y = 138 to 139 um, by lane 3's buffer.

Sign-off of the ECO level
-------------------------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` started at 07:06 UTC, beside a
local CI run on a fresh clone of 0493382 (passed in 2,326 s). Every check that had ended by
08:13 UTC passed but one:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 1292 s
    PASS  frozen       5 of 5 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1743 s
    PASS  slack        36 of 36 items passed, 1918 s
    PASS  ir           2 of 2 items passed, 3353 s
    PASS  mutants      2 of 2 items passed, 2012 s
    FAIL  crossings    3 of 4 items passed, 1394 s
            fail synchroniser/g_lane[*].u_receiver.write_pointer_gray[*]_reg: ... logic between stage 1
            (u_deskew.g_reader[0].u_reader.u_write_sync.stage1_q[0]_reg) and ...data_out[0]_reg takes
            u_deskew.g_reader[0].u_reader.state_q[1]_reg (a clear or an enable goes under gated_by)

The reader's synchronizers are cleared by the lane reset, which the deskew now holds while the
reader is in its read state, as the specification's Resets section says. The crossing entry names
that state register under ``gated_by``; ``signoff run --only crossings`` with it passed on the same
database (build/signoff/r21_crossings). Timing from the run's reports: setup +9.5 ps at SS in
``func`` (r20: +9.7), hold +2.7 ps at FF (r20: +2.7).

The project's checks of the ECO level: every kept net equals the release's DEF (0 of 135,029
differ), the four-state simulation and the reports pass (clk_core insertion 334.8 ps at SS,
SLVT 21.63% of 135,262 cells, utilization 54.90%), the scan shift simulation fails because the
chain list misses ``u_deskew.joined_any_q_reg``, and the list of held nets beside shapes off the
zone is not empty (10).

The run ended at 08:23 UTC with SIGNOFF FAIL, 27 passed:

.. code-block:: text

    FAIL  routing      5 of 6 items passed, 4101 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row toulonet_pud_lane_enable:routing:rules/Corner_Spacing/M3: remove the row
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL toulonet_pud_lane_enable (not signed off): 27 passed; failed: crossings, routing; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=90.362 ... setup_slack_ns=0.009496 hold_slack_ns=0.002695 ...

The router's check finds no violation (r20: 1), and r20's pending row is removed. The next
sign-off runs with the crossings entry and the pending file as they now stand; the ECO level's
project checks still fail on the held nets beside shapes off the zone and on the chain list.
