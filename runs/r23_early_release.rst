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

STAGE_D10

Sign-off of the ECO level
-------------------------

SIGNOFF_D10

Not checked here: row D11 (a lane enabled while its reader discards, joining one crossing late) was
found by reading and not simulated. Row D3 stays open, and a lane whose good headers stay two or
more crossings behind for good, which is outside the link's contract, still stops the early
releases while it is locked (row D7).
