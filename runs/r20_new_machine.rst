Run r20: both levels built again on a new machine, and the lane enable ECO with clock nets and patched kept nets checked
=====================================================================================================================

The machine of runs r13 to r19 was replaced, and its build folder went with it. r20 rebuilds
everything from the committed files on the new machine (15 cores, 47 GB), in the main checkout
with an empty build folder (a link to a folder under /var/cache), at 8 threads, pinned to cores
0 to 7. Release 1.0's flow files are unchanged since r14; the lane enable ECO's stage is at commit
d004f5a:

- clock nets near the routes are held as ordinary nets (commit 5319022, prepared after r19);
- a kept net to which the router adds a patch of metal within the check distance of a routed
  shape keeps the router's wire and counts as routed, and the shapes that kept nets gain are
  checked against the zone like the routed shapes (d5689ea; ``make eco_route_test`` on the
  platform's gcd, f1c6f30);
- special nets beside routes off the zone are listed in ``reports/eco_exposed.txt`` and the stage
  goes on; the ECO level's project checks fail on a list that is not empty (d004f5a).

Release 1.0 from synthesis to the final database
------------------------------------------------

``make signoff_toulonet_pud SIGNOFF_FLAGS=--record`` started at 18:46 UTC. It was stopped by its
process group once it had written ``final.gds`` (22:33 UTC), so that the ECO stage could run alone,
and was run again after the ECO stage for the reports, views and the sign-off command.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (r14 on the old machine)
     - Peak memory
   * - synthesis
     - 7.1 min (15)
     - 0.9 GB
   * - floorplan, macros, taps, power grid, scan flops
     - 1.9 min (3.1)
     - 1.7 GB
   * - global and detailed placement
     - 2.7 min (4.8)
     - 1.6 GB
   * - timing repair
     - 6.3 min (10.1)
     - 1.2 GB
   * - scan stitching
     - 0.3 min (0.4)
     - 0.8 GB
   * - clock trees
     - 4.6 min (7.4)
     - 2.0 GB
   * - repair after the trees, hold in shift
     - 19.1 min (39.2)
     - 3.1 GB
   * - global route with repair
     - 45.5 min (67.9)
     - 5.1 GB
   * - detailed route
     - 80.3 min (133.0)
     - 41.7 GB
   * - timing ECO: extraction, pads, hold, incremental route, swaps
     - 55 min (104), of which the incremental route 41.4 min (79.5)
     - 45.6 GB
   * - fill, final database, GDS
     - 3 min (5)
     - 3.6 GB

Synthesis to detailed routing took 2 h 49 min (r14: 4 h 41 min). The old build folder is gone, so
the databases could not be compared byte for byte with r14's. What could be compared with the
committed records:

- the congestion map at global route, drawn with ``scripts/congestion_map.py`` from this run's
  ``5_1_global_route.odb``, has the same pixels as runs/congestion.png (r14); the two files differ
  only in the path of the table named in the PNG's text chunk;
- the layout picture of this run's ``5_2_detail_route.odb`` (the ``make picture`` commands, written
  to a scratch file) is byte-identical to runs/layout.png (r12, r14);
- the detailed route ended with 0 violations; the timing ECO picked the same 32 pads, its
  incremental route went through 197, 98, 97, 6, 4, 4 and 0 violations as in r14, and it made the
  same 52 setup swaps and 2 hold swaps, ending at +10.1 ps of setup at SS and +2.7 ps of hold at
  FF in its own session.

A local run of the continuous integration (``.ci/run`` in a fresh clone of f1c6f30, an empty
build folder and an empty HOME, on cores 8 to 14 beside the flow) passed in 30 min 15 s.

The lane enable ECO stage
-------------------------

``make eco`` ran alone from 22:33 to 23:47 UTC (route stage 64.9 min at a peak of 45.4 GB; r19:
78 min, 45.2 GB on the old machine; then extraction, 15 threshold voltage swaps and the hold
check, 5.6 min):

::

    lane enable: 137 cells added, 221 nets changed
    lane enable: 337 nets across new cells routed again
    lane enable: 443 boxes added to the route's zone
    eco route: routes 558 nets; keeps 28731 ordinary nets near them and 106592 special nets
    [INFO DRT-0199]   Number of violations = 4662.   (then 1873, 1809, 1768, 1765, 1761, 1761, 1761, 1761)
    eco route: kept net _111212_ keeps the router's wire, patched beside a routed shape: {2 67819 135648 67837 135666}
    eco route: 28727 ordinary kept nets given back their own wires; 1340 had patches or other entries from the router, 1 of them patched beside a routed shape; 3 had their path shapes changed; 4 keep the router's wire
    eco route: leaves 0 markers at routed nets or new cells, 1761 between kept nets and start cells alone, 20 routed shapes off the zone, 22 special nets beside them
    eco route: 135323 kept nets checked: 4 changed by the router: _058893_ _073007_ _111212_ scan_enable_chain9_leaf_2_net
    lane enable: 562 nets routed (4 of them kept nets that the router changed), 1761 router markers between kept nets and start cells alone
    lane enable: the routing runs beside 22 nets that the router did not check: ...

Holding the clock nets near the routes as ordinary nets made 574 more ordinary nets (28,731
against r19's 28,157). The one kept net patched beside a routed shape is ``_111212_``, and its
patch is the one that r18's DEF had and r19 took away (``M2 ( 67851 135657 ) RECT ( -32 -9 -14 9 )``,
the box printed above): it now stays, and the net counts as routed. No marker is left at a routed
net or new cell.

The zone check found 20 shapes off the zone (reports/eco_drc_off_zone.txt of the ECO's flow
folder): 13 of seven routed nets (``eco_lane_enable_net7``, ``_014536_``, ``net13902``,
``_096175_``, ``_106266_``, ``_108279_``, ``_110118_``), where the route with the clock nets held
ordinary left its guides at other places than r18 and r19 did, and 7 that kept nets gained: 3 of
``scan_enable_chain9_leaf_2_net`` (one beside ``g_lane[2].u_buffer.read_data[40]``, r19's
violation, which the new check now finds), 3 of ``_073007_`` and 1 of ``_058893_``. 22 special
nets lie within 0.1 um of them; the router did not check its routes against these, and sign-off
judges those places. The ECO level's project checks fail on this list by design.

The swaps: 15 cells swapped for setup (r19: 17); the hold check reads +2.7 ps at FF and +9.1 ps
of setup at SS in its two-corner session, with no hold swap.

Sign-off
--------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` ran from 23:47 to 01:10 UTC on
cores 0 to 7. The release's ``make signoff_toulonet_pud SIGNOFF_FLAGS=--record`` (its reports,
simulations, views and the sign-off command) ran from 23:49 UTC on cores 8 to 14 beside it, with
a guard that would have ended the release's run had the machine's free memory fallen under
2.5 GB. It never did: the two sign-off processes held up to 12 GB each, and at least 8.7 GB stayed
free (sampled once a minute).

The ECO level: ``SIGNOFF FAIL toulonet_pud_lane_enable (not signed off): 27 passed; failed: drc;
open: routing``. drc failed only on its pending row, under which nothing failed (no marker in the
deck's 89 of 442 windows, r19: 2), and the routing check found one violation:

::

    FAIL  drc          3 of 4 items passed, 1916 s
            fail pending/rule/*: nothing fails under the pending row toulonet_pud_lane_enable:drc:rule/*: remove the row
    OPEN  routing      4 of 5 items passed, 4805 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: g_lane[2].u_buffer.read_data[40] and scan_enable_chain9_leaf_2_net at 35.343 138.701 um [open]
    PASS  goals        6 of 6 items passed, 0 s

The violation is r19's, at the place that the stage's new check of the shapes gained by kept nets
listed: ``scan_enable_chain9_leaf_2_net``'s new M3 shape at (35.352, 138.701) um comes within a
corner's spacing of ``read_data[40]``, which the route held as a special net. The seven
violations with clock nets, r19's two DRC markers beside clock nets' vias and the M2 corner at
``_111212_`` are gone.

The ECO level's project checks pass but for the list of held nets beside shapes off the zone:

::

    def_net_diff: 135870 nets in the release, 136007 in the ECO, 562 routed by the ECO, 135445 kept
    def_net_diff: 0 kept nets differ; patches gained by layer: {}; 0 release nets missing
    eco_exposed: special nets beside routes off the zone:   (22 nets)
    scan_shift_sim: PASS: 16 chains shift through the netlist, with scan_en high at every SE pin
    FOUR-STATE PASS: 12 control outputs known in every one of 400 core cycles

.. list-table:: ECO level, r19 against r20
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - setup at SS, hold at FF
     - +10.1 ps, +2.7 ps
     - +9.7 ps, +2.7 ps
   * - DRC markers, router violations
     - 2, 9
     - 0, 1
   * - nets rerouted, cells resized
     - 544, 17
     - 542, 15
   * - cells added, removed, moved
     - 137, 0, 0
     - 137, 0, 0
   * - IR drop, power
     - 1.21% (8.45 mV), 90.34 mW
     - 1.21% (8.45 mV), 90.34 mW

``--record`` wrote the ECO level's figures to runs/signoff.csv. The layout picture drawn from
r20's ECO database (``make picture_lane_enable`` commands) is byte-identical to the committed one,
since the ECO places the same cells.

Release 1.0: ``SIGNOFF PASS toulonet_pud: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (the sign-off command ended at 01:31 UTC). The 16 figures that
``--record`` wrote to runs/signoff.csv equal r14's, digit for digit (setup +10.1 ps, hold
+2.7 ps, 90.3 mW, 57,050 timed endpoints), so the file's release 1.0 rows did not change. The
project's reports, the four-state simulation and the scan shift simulation of the routed netlist
(16 chains) passed, and the views were written. The release bars (``--release``) were not run
again.

What is left: the next route takes the 20 shapes off the zone into its zone, so that the 22 held
nets beside them become ordinary nets, as r18 did with r17's detours. Not run.
