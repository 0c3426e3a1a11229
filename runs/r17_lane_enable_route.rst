Run r17: routing the lane enable ECO against ordinary neighbours
===================================================================

Run r16's ECO left 185 router-check violations and 61 DRC markers beside its routes (corner
spacing on M2 and M3, end-of-line rules on M4), because the detailed router took every held net
for a special net and keeps only the spacing of supply wires from special wires. r17 routes the
same changed nets while the held nets near them stay ordinary nets, whose wires the router checks
by every rule. The route is flow/scripts/eco_route.tcl, called by the ECO stage
(flow/scripts/eco_lane_enable.tcl); the logic, placement, hold pads and chain stitching are r16's,
with the port buffer fix (``axi_awaddr[3]`` now feeds the ECO's gate from one of its input
buffers). The build folder is r16's, so no release stage ran again. Every attempt started from
release 1.0's routed database (``build/flow/5_2_eco.odb``) and ran at 8 threads unless the table
says otherwise.

How a net is kept
-----------------

The router routes the nets that have route guides. A net without guides keeps its wire, and the
router's check sees it as an ordinary net. A net to route keeps its guides and loses its wire. A
routed gcd of the platform, with one net's pin moved and routed again, showed both: the moved net
routed, and every other net's shapes were the same after the route as before (430 nets, compared
shape by shape). It also showed two limits:

- a second ``detailed_route`` in the same session does not start afresh: it wrote a wire again to
  a net that the first had kept as an ordinary net and the second held as special. The stage
  routes once, and stops with the list of the kept nets beside any marker that it leaves;
- a clock net kept as an ordinary net gets markers on its own M1 pins (``Metal Spacing`` between
  the net and the cell that it drives), which the router cannot mend, since it may not route the
  net. Clock nets and nets with a non-default rule therefore stay special.

The stage's own checks after the route: no net is unrouted; no marker of the router's final check
touches a routed net or a new cell; every kept net's shapes are compared with those before the
route, and a kept net that the router changed counts as routed (nets rerouted); and a routed shape
that lies beyond the margin less the check distance of the guides (on its layer or the next) has
no special wire within the check distance, on its layer or the next. The last was seen to fail on
the gcd with a margin of 0.001 um: 9 routed shapes off the zone, and the special net ``_019_``
beside them. The marker check reported the gcd's clock net once one of its buffers was named a new
cell, and the check for unrouted nets stopped r16's fifth attempt.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Kept nets
     - What happened
     - Time, memory
   * - 1
     - every kept net ordinary (135,323)
     - 558 nets to route (221 changed, 337 over new cells). The router's memory rose from 6.5 GB
       to 36.9 GB at 20% of its first iteration; stopped by hand before it ran out of memory
     - 20 min, 43.9 GB peak
   * - 2
     - ordinary within 1 um of a guide to route, on its layer or the next (34,960); special
       elsewhere (100,363)
     - 24.7 GB at 10% of the first iteration, 37.7 GB at 20%, 42.0 GB at 30%; stopped by hand
     - 22 min, 43.4 GB
   * - 3
     - as attempt 2, with the allocator held to two arenas and a fixed mapping threshold
       (``MALLOC_ARENA_MAX=2``, ``MALLOC_MMAP_THRESHOLD_=262144``), to test whether the memory that
       the windows take is kept by the allocator
     - pin access ran 2.5 to 3 times slower (4,284 s of its 10,467 s of processor time in the
       kernel, 18.7 million voluntary context switches) and had not ended after 25 minutes;
       stopped by hand before the route, so the allocator question stays open
     - 56 min, 9.3 GB
   * - 4
     - ordinary within 0.3 um (28,239); special elsewhere (107,084); the router on 4 threads
     - 23.7 GB at 10% of the first iteration, then level at 41.2 to 41.8 GB from 20% to 70%: the
       thread count does not set the memory. 1,763 markers at 30% and 2,811 at 60%, which the
       later iterations (up to 24) could not mend if they lie between kept nets; stopped at 70% of
       the first iteration, which had taken 18 minutes
     - 45 min, 41.8 GB
   * - 5
     - ordinary within 0.3 um (27,673), clock nets special (107,650 special); 8 threads, 8
       iterations
     - 41.2 GB at 70% of the first iteration. Markers 4,581, 1,839, 1,786, 1,749, then 1,737 in
       the last four iterations. The stage then found **no marker at a routed net or a new
       cell**: all 1,737 lie between two kept nets (end-of-line keep-out 1,489, end-of-line
       spacing 241, metal spacing 6, short 1; 1,179 on M3, 394 on M4, 153 on M6). 424 routed
       shapes lay off the guides' zone, and the router had
       changed the shapes of 3 kept ordinary nets (``_058893_``, ``_073007_``,
       ``scan_enable_chain9_leaf_2_net``). The stage stopped on the last, as it then did on any
       changed kept net, before writing a database
     - 67 min, 44.6 GB
   * - 6
     - as attempt 5; a kept net that the router changed now counts as routed, and a routed shape
       off the zone must have no special wire within 0.1 um on its layer or the next
     - the same route as attempt 5, figure for figure: markers 4,581 to 1,737, none at a routed
       net or new cell, 424 routed shapes off the zone, the same 3 kept nets changed (561 nets
       routed in all). **96 special nets** have a wire within 0.1 um of a routed shape off the
       zone (their shapes there: 17 on M2, 59 on M3, 7 on M4, 13 on M5), so the router did not
       check its routes against them there. The stage stopped and wrote the routed database as
       ``5_2_eco_violations.odb`` in the ECO's flow folder, in place of ``5_2_eco_clock.odb``
     - 69 min, 44.3 GB

The markers between kept nets come from the border between ordinary and special nets. On the gcd,
all four that were left lay between an ordinary kept net and a special one (``net36`` and
``net107``, end-of-line keep-out and spacing on M3), on wires that the platform's own route had
left with no violation: the special copy gives the router each segment and via of the wire as a
box of its own, with line ends where the wire goes on. The router cannot mend them, since it may
not route either net, and each further iteration walks their windows again. Where the 424 routed
shapes of attempt 5 left the guides' zone was not looked into (no database was written). The stage leaves
these markers to the sign-off checks, which read the final database with every net ordinary.

Where it stands
---------------

The fifth and sixth attempts show that routing against ordinary neighbours removes the markers
that r16 left at the ECO's routes, as far as the router's own check sees: none is left at a routed
net or a new cell. The route still runs off its guides in places, and there it passes 96 held nets
that were handed to the router as special, whose rules it did not check. Neither the threshold
voltage swaps, nor the final database, nor the sign-off command has run on r17's route, so the ECO
level's sign-off figures are still r16's (signoff/pending).

Next, not run: route again with those 96 nets held as ordinary nets too (the route is the same
from run to run at 8 threads, as attempts 5 and 6 show), and take the zone's margin from where the
route left its guides; then the swaps and the sign-off of both levels. The memory of the ordinary
nets (44.3 GB of 47) leaves no room for a wider zone, so the ordinary nets must stay few.
