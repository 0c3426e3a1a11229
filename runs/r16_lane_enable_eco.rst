Run r16: the lane enable ECO on release 1.0's routed database
=============================================================

Release 1.1 adds ``LANE_ENABLE`` as a functional ECO. The RTL change is eco/lane_enable/rtl.patch.
``make eco`` runs flow/scripts/eco_lane_enable.tcl on release 1.0's routed database before fill
(``build/flow/5_2_eco.odb``, identical to r14's). The script builds the patch's logic from the
patched RTL's equations, places the new cells beside their loads and legalizes them alone, pads
their hold misses, stitches the new flops into their chains and routes the changed nets. The
build folder was a copy of r14's, whose stage stamps were rewritten to the relative paths that
the Makefile now hashes, so no release stage ran again. Every attempt ran at 8 threads.

The patch
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - ``LANE_ENABLE`` flops (``SDFHx4``, on the clock gate copy nearest the deskew, in chain 8)
     - 8
   * - core copies of the enable beside the missing marks (``SDFHx1``, each ahead of its mark's
       flop in that flop's chain)
     - 8
   * - write and read decode, next state, read data and responses
     - 40
   * - gates on the lock and mark buffer trees, and cells copied where a cone reaches both the
       gated and the ungated side
     - 29
   * - repeaters every 55 um on the enable wires (``BUFx6f`` SLVT)
     - 28
   * - hold pads on the AXI inputs into the new flops (``BUFx2``, three at each ``D``)
     - 24
   * - total
     - 137

The first placement took the enable straight into the ``MISSING`` count's adder, which missed
setup at SS by 107.8 ps, then by 16.7 ps with the flops moved beside the deskew and SLVT repeaters
(placement parasitics). The release path into the same adder has +111.4 ps. The count now takes
the enable from a core copy, one core cycle old, beside the marks (review row E3), and its worst
path is +100.0 ps. The lock gates were first placed at the lock flops, so the enable crossed the
die and the gated level then took the lock's own long wire back to the deskew: -302.5 ps. Each net
of a lock or mark buffer tree that has gated loads now gets its own gate among those loads, and
the worst path through the ECO's cells is +52.4 ps at SS (``u_axi.axi_rdata[0]_reg/D``) at
placement. Hold at FF after the pads: +15.7 ps at least, in both modes.

Routing the changed nets
------------------------

The release's timing ECO routed its pads with a plain ``detailed_route`` after an incremental
global route. The router's own figures show that this routed the whole design again: it read
1,362,153 guides and assigned 626,336 and 447,546 wires to tracks, as many as the release's first
route (1,362,411 guides), and peaked at 45.8 GB (r14). Here every other signal net is held: for
the detailed route it becomes a special net whose shapes are copies of its wire, with its guides
put aside, and it is given back afterwards with its wire unchanged.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Time, peak memory
   * - 1
     - stopped at the start of detailed routing, ``[ERROR DRT-0218] Guide is not connected to
       design for net _101713_``: the held nets kept their guides
     - 525 s, 5.5 GB
   * - 2
     - guides put aside. 3,616 guides, 2,730 track wires, 221 nets and 6,382 um routed. Violations
       469, 128, 67, 28, 28, 14, 14 over seven iterations, all left ``Short`` on M2, where held
       wires run over the new cells' pins. Stopped by hand
     - 30 min, 20 GB
   * - 3
     - nets whose M1 to M3 wires cross a new cell (0.1 um around it) are routed again too: 681
       of them, 20,468 guides. Violations 1,894, 216, 91, 7, 7, 0. The router then crashed while
       writing back: ``Signal 11`` in ``odb::dbITerm::setAccessPoint`` from
       ``drt::io::Writer::updateDbAccessPoints``, on access points left from the release's route
     - 2,597 s, 28.6 GB
   * - 4
     - ``pin_access`` first with every net ordinary, then ``detailed_route -no_pin_access``. The
       route reached 37.8 GB at 20% of iteration 0 (43.8 GB resident). Stopped by hand
     - 25 min, 43.8 GB
   * - 5
     - the release's access points dropped before the route, and only nets whose M1, V1 or M2
       shapes cross a new cell (0.05 um around it) routed again: 329, with 11,550 guides.
       Violations 1,058, 141, 68, 7, 7, 0. The check after the route then found unrouted nets:
       the router's write-back destroys the wires of special nets. A routed gcd of the platform,
       held the same way, lost the wires of all its 430 held nets, and kept them when they were
       detached from their nets during the route
     - 1,634 s, 24.8 GB
   * - 6
     - the held wires are detached from their nets during the route and attached again after it
     - 1,671 s, 25.2 GB: routed with no violation and no antenna violation

The sixth attempt is r16's ECO stage. Its log, in order::

    lane enable: 9 clock gate groups in the register file, flops in u_axi.u_gate.u_cell_copy_4_net
    lane enable: 8 flops stitched ahead of u_axi.live_config\[50\]_reg
    lane enable: 28 repeaters on long wires
    lane enable: 3 hold pads at u_axi.lane_enable\[2\]_reg/D, -17.9 ps at FF
    lane enable: 137 cells added, 221 nets changed
    lane enable: 135331 nets held with 2637473 shapes, 329 nets across new cells routed again
    [INFO DRT-0157] Number of guides:     11550
    [INFO DRT-0199]   Number of violations = 1058.      (then 141, 68, 7, 7, 0)
    [INFO DRT-0267] cpu time = 01:40:25, elapsed time = 00:15:04, memory = 22984.70 (MB), peak = 24565.81 (MB)
    lane enable: 0 routing violations
    [INFO ANT-0002] Found 0 net violations.
    elapsed 1670.79 s, peak 25155388 kB

The router laid 13,655 um of wire and 16,199 vias for the 550 nets (221 changed, 329 over new
cells). The stage takes 28 min at 8 threads: 8 min of pin access over the whole design, 15 min
of detailed routing and the rest in the edits, the hold and the give-back of 135,331 nets. Its
peak of 25.2 GB leaves 22 GB of the machine's 47 GB, where the release's timing ECO left 1 to 2.

Timing after the route
----------------------

The final database of the first finish read -1.0 ps of setup at SS on one release path,
``g_arm[0].u_builder.qualify_q[14]_reg`` to ``g_arm[0].u_builder.qualified_count_q[3]_reg``
(final_func_slow.rpt), against +10.1 ps in release 1.0, and the sign-off run on it was stopped.
No ECO cell is on that path. Some of the 329 nets routed again over the new cells are, and their
new wires cost it 11 ps. The ECO level therefore ends with the release's own threshold voltage
swaps on its extracted wires: ``eco_extract.tcl``, ``eco.tcl``, ``eco_hold_vt.tcl`` and
``eco_apply.tcl``, unchanged, run in the ECO's flow folder on the routed ECO database, which the
route stage now writes as ``5_2_eco_clock.odb``, the name that they read. The route stage was not
run again for that rename: its database was renamed in the build folder and its stage stamp taken
from the renamed script.

::

    worst slack max -1.00
    tns max -1.00
    eco: 16 cells swapped to a faster threshold voltage
    worst slack max 8.79
    worst slack min 14.63

The hold swaps that follow find nothing to do: hold stays at +2.7 ps at FF (``hold vt: 0 swaps
not kept: hold 2.7 -> 2.7 ps, setup 8.8 -> 8.8 ps``).

The chain list that the route stage wrote held no new flop: it read the release's list with
``lassign``, which drops the backslashes of the escaped instance names, so no insertion point
matched. The stage now splits the lines by spaces alone. The list of this build was written once
more from the release's list and the insertion points in the stage's log (chain 8 ahead of
``u_axi.live_config\[50\]_reg``, and each core copy ahead of its mark's flop in chains 10 and
11), again without running the route again, and the scan shift simulation of the final netlist
checks it.

Sign-off
--------

``make signoff_toulonet_pud_lane_enable SIGNOFF_FLAGS=--record`` ran fill, the final database and
GDS, and then the sign-off command beside the project's checks (commit 539b834, with the chain
list written again as above). Verdict: SIGNOFF FAIL toulonet_pud_lane_enable, 26 passed; failed
routing, drc and electrical; 94 min.

::

    PASS  equiv        6 of 6 items passed, 447 s
    PASS  frozen       5 of 5 items passed, 690 s
    FAIL  drc          3 of 6 items passed, 2035 s
            fail rule/M2.S.6: 12 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (80.41, 112.92) ...
            fail rule/M3.S.6: 41 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.19, 98.52) ...
            fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (80.57, 98.03) ...
    FAIL  electrical   12 of 13 items passed, 2364 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_awaddr[3]
    PASS  slack        36 of 36 items passed, 2385 s
    PASS  rtl          7 of 7 items passed, 3252 s
    FAIL  routing      4 of 11 items passed, 5547 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL toulonet_pud_lane_enable (not signed off): 26 passed; failed: routing, drc, electrical

The routing check counted 185 violations once its tiles were merged: corner spacing 39 on M2, 122
on M3, 2 on M4 and 1 on M5, end-of-line keep-out 15 and end-of-line spacing 5 on M4, and metal
spacing 1 on M4, each between a net that the ECO routed and a held one (``_010920_`` and
``_056732_`` at (80.41, 112.92) um, for example). The goals pass: 137 cells added (at most 150),
0 removed, 0 moved, 526 nets rerouted (at most 600), and 16 cells resized by the swaps. The run
wrote its 16 figures to runs/signoff.csv with ``--record``, so that a later run of the level is
compared with them.
Setup is +8.8 ps at SS and hold +2.7 ps at FF in sign-off (timing/func/SS and FF), as the swaps'
own session read, and the static IR drop 1.18% (8.27 mV) on VDD and 1.21% (8.45 mV) on VSS.

Every DRC marker of the ECO lies where its rerouted nets run beside held wires: in the deskew
between (61, 86) and (95, 137) um, around the register file at (105 to 121, 50 to 63) um and
beside the read data flops at the south edge. The router kept its spacing from the held nets'
shapes only as from supply wires, which it took them for. A routed gcd of the platform, with its
held nets left as ordinary nets without guides, kept their wires and saw their spacing, but left
four spacing violations that it could not mend, since it may not move a net without guides. The
next attempt is to route again, as ordinary nets, the held nets that come within a spacing of the
ECO's routes. It was not run.

The port buffer miss is the ECO stage's own: ``axi_awaddr[3]`` has three input buffers, and the
stage took the port's net when it found more than one load. It now takes one buffer's output; the
stage has not run again with it.

The project's checks on the ECO's final database pass: the clock tree reports at SS and FF
(clk_core insertion 335.1 ps at SS, clk_cfg 320.9 ps at a new ``LANE_ENABLE`` flop, every skew
within 80 ps), the Gray bus reports (92.6 ps and 12.4 ps at SS), SLVT 21.63% of 135,101 cells,
utilization 54.86%, the four-state simulation of the patched RTL, and the scan shift simulation
through all 16 chains of the final netlist with the chain list above. The scan shift first ran
through the ``scan_shift`` target, whose chain list rule, in the ECO's flow folder, began to place
and stitch the ECO's netlist from a floorplan again; it was stopped in its timing repair and the
simulation called directly, as the Makefile now does.

Why the release's routes take so much memory
--------------------------------------------

The router's figures from the same database show that its memory follows the routing windows
that an iteration walks, not the nets that it routes. Iteration 0 walks every window of the die
in all three cases below.

.. list-table::
   :header-rows: 1

   * - Route
     - Guides
     - Memory before iteration 0
     - At the end of iteration 0
   * - release, every net (r14 detailed route)
     - 1,362,411
     - 3.5 GB
     - 37.1 GB (peak 41.3 GB in iteration 1)
   * - ECO attempt 2, 221 nets, the rest held
     - 3,616
     - 7.8 GB
     - 15.7 GB (peak 16.9 GB)
   * - ECO attempt 3, 902 nets, the rest held
     - 20,468
     - 7.7 GB
     - 26.2 GB (peak 27.9 GB)

With 0.16% of the nets to route, iteration 0 still grew by 8 GB, and the growth comes with the
windows walked, 10% at a time, while little is routed. The memory that a window's worker takes is
therefore not given back when the worker ends, so the peak depends on the threads and the
windows more than on the design's wiring. Which allocation keeps it was not found: no run with
another allocator setting or thread count was made. The release's timing ECO peaked near the
machine's 47 GB because it was a full route of a design already routed, on top of its loaded
wires. Its scripts stay as they are, and the README lists this margin as open.
