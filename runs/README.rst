Runs
====

Each run that decided something has a short record beside this file. Slack is setup slack at the
SS corner with 5% derates and the SDC's uncertainty, from placement parasitics (no clock tree, so
clocks are ideal). Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - ``clk_core`` WNS (ps)
     - ``clk_core`` TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Synthesized cells
     - Die (um)
   * - r01
     - 727e526
     - global placement, stopped after 54 min
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 185,295
     - 302.5 x 187.9
   * - r02
     - 56fba00
     - detailed placement
     - -797
     - -190.2
     - not run
     - not run
     - not run
     - 116,272
     - 259.2 x 162.0
   * - r03
     - db2dae5
     - timing repair after placement
     - -12
     - -0.02
     - not run
     - not run
     - not run
     - 117,817
     - 259.2 x 162.0
   * - r04
     - 51eb116
     - timing repair after placement, from a clean build folder
     - +7.7
     - 0
     - not run
     - not run
     - not run
     - 117,807
     - 259.2 x 162.0
   * - r05
     - b7e0a03
     - scan flops, timing repair after placement
     - +5.0
     - 0
     - not run
     - not run
     - not run
     - 117,807
     - 259.2 x 162.0

   * - r06
     - 15f1f31
     - clock tree trials on copies of placed databases
     - -489 to -1,193 before repair
     - not read
     - not run
     - not run
     - not run
     - 116,886
     - 259.2 x 162.0
   * - r07
     - a029c81
     - routed GDS and a whole sign-off (SIGNOFF FAIL)
     - -45.3 (sign-off, SS); -9.6 at global route
     - -0.87
     - -50.5 ps func, -137 ps shift (sign-off)
     - 0
     - 0 router, 0 deck
     - 116,886
     - 259.2 x 162.0
   * - r08
     - 42eb6b3
     - timing ECO trial on r07's routed database, stopped for memory while rerouting
     - +5.1 after repair, extracted
     - 0
     - -27.2 ps (axi_awready, two corners)
     - not run
     - not run
     - 116,886
     - 259.2 x 162.0
   * - r09
     - 3d201ec (from 990f9be)
     - routed GDS, timing ECO and a whole sign-off from an empty build folder (SIGNOFF FAIL)
     - +10.1 (sign-off, SS); -67.3 at global route
     - 0
     - -12.1 ps func, -23.4 ps shift (sign-off)
     - 0
     - 0 router, 0 deck
     - 116,886
     - 259.2 x 162.0

   * - r10
     - 0b46b87 (stages from 387d637, the same flow files)
     - routed GDS, timing ECO and a whole sign-off from an empty build folder beside the locked
       limits (runs/r10_closure.rst)
     - -1.9 (sign-off, SS); -12.5 at global route
     - 0
     - met in both modes (sign-off)
     - 0
     - 0 router, 2 deck (V1.S.2)
     - 118,295
     - 259.2 x 162.0
   * - r11
     - e751e3e (stages from 71e6520, f63787e and f72d5e4, the same flow files)
     - routed GDS, timing ECO with hold swaps and a whole sign-off from an empty build folder
       beside the locked limits (runs/r11_closure.rst, trials in runs/r11_clock_balance.rst)
     - +10.5 (sign-off, SS); -10.6 at global route
     - 0
     - -3.0 in func and -1.6 in shift at FF (sign-off)
     - 0
     - 0 router, 2 deck (V1.S.2)
     - 118,295
     - 259.2 x 162.0
   * - r12
     - 9edfe16 (clock trees from b0d1b18, the stages before them r11's)
     - routed GDS, timing ECO and a whole sign-off, the sign-off command run again in the next
       session on the same databases (runs/r12_closure.rst, trials in
       runs/r12_clock_leaves.rst)
     - +10.0 (sign-off, SS); -6.0 at global route
     - 0
     - -6.4 in func and -12.2 in shift at FF on one port path (sign-off)
     - 0
     - 0 router, 0 deck
     - 118,295
     - 259.2 x 162.0
   * - r13
     - 26c61df (flow files of 80d221c; stages to detailed routing r12's, before the trees r11's)
     - timing ECO with clock trim, hold pads and slew upsizing on r12's routed database, GDS and a
       whole sign-off: SIGNOFF PASS (runs/r13_closure.rst)
     - +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - 0 router, 0 deck
     - 118,295
     - 259.2 x 162.0
   * - r14
     - dec256b (the flow files of 26c61df)
     - one ``make signoff`` from an empty build folder, stopped once in the timing ECO and run
       again from its stage stamps: every database identical to r11's, r12's and r13's, SIGNOFF
       PASS, and SIGNOFF PASS with the release bars (29 passed) (runs/r14_clean_build.rst)
     - +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - 0 router, 0 deck
     - 118,295
     - 259.2 x 162.0
   * - r15
     - 0d89247 (views only)
     - the functional views of r14's final database written again with arcs for the ``clk_cfg``
       ports; ``make view_check`` agrees within 7.5 ps on setup and input hold and fails on output
       hold (runs/r15_cfg_port_views.rst)
     - +10.1 (r14, not run again)
     - 0
     - met (r14)
     - 0
     - 0 router, 0 deck (r14)
     - 118,295
     - 259.2 x 162.0
   * - r16
     - 539b834, 2178178 (ECO flow files)
     - the lane enable ECO on r14's routed database: four attempts at routing only the changed
       nets, then the release's threshold voltage swaps, final database, GDS and sign-off: SIGNOFF
       FAIL, 26 passed, routing, drc and electrical failed (runs/r16_lane_enable_eco.rst)
     - +8.8 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - 0 router in the stage; 61 deck markers in 89 of 442 windows
     - 118,012 (patched RTL)
     - 259.2 x 162.0
   * - r17
     - d4b7f11 (ECO route)
     - the lane enable ECO's route again, with the held nets near the routes as ordinary nets:
       six attempts (runs/r17_lane_enable_route.rst); the last stopped on 96 held
       special nets beside routed shapes off the guides; no swaps, final database or sign-off
     - not measured
     - not measured
     - not measured
     - 0
     - no router marker at a routed net or new cell (fifth and sixth attempts); sign-off not run
     - 118,012 (patched RTL)
     - 259.2 x 162.0
   * - r18
     - 03d3ecb (ECO route zone)
     - the lane enable ECO routed with r17's detours in its zone: no router marker at the ECO's
       nets and no routed shape off the zone; swaps, final database and sign-off: SIGNOFF FAIL, 24
       passed; routing, lvs, electrical (a pending row to remove) and goals failed, drc open, at
       1,587 router patches on kept nets (runs/r18_lane_enable_signoff.rst)
     - +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - 464 router violations in sign-off; 87 deck markers in 89 of 442 windows
     - 118,002 (sign-off's count, patched RTL)
     - 259.2 x 162.0
   * - r19
     - 1a314f0 (kept wires given back)
     - the lane enable ECO routed as r18, with every kept ordinary net given its own wire back
       after the route (1,316 had router patches); swaps; sign-off: SIGNOFF FAIL, 25 passed,
       routing and drc missed, lvs and goals failed only on r18's pending rows
       (runs/r19_lane_enable_kept_wires.rst)
     - +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - 9 router violations in sign-off (7 with clock nets); 2 deck markers in 89 of 442 windows
     - 118,002 (patched RTL)
     - 259.2 x 162.0
   * - r20
     - d004f5a (new machine)
     - both levels built again from an empty build folder on a new machine: release 1.0 as r14
       (same congestion map and layout picture, same timing ECO); the lane enable ECO with clock
       nets near the routes held ordinary and router patches beside routed shapes kept; ECO level
       sign-off: SIGNOFF FAIL, 27 passed, routing open with 1 violation, drc failed only on its
       pending row; release sign-off SIGNOFF PASS, 28 passed, with r14's figures (runs/r20_new_machine.rst)
     - ECO level +9.7 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - ECO level: 1 router violation in sign-off; no deck marker in 89 of 442 windows
     - 118,002 (patched RTL)
     - 259.2 x 162.0

   * - r21
     - 9e917e9, 0493382
     - the deskew mend of release 1.1 built by the ECO on release 1.0's routed database: 298
       cells, 1,138 nets routed, no router marker at a routed net or new cell, 10 held nets beside
       138 shapes off the zone; ECO level sign-off: SIGNOFF FAIL, 27 passed, on crossings, which
       passes with the reader's read state under gated_by, and on routing's stale pending row
       alone (runs/r21_deskew_mend.rst)
     - ECO level +9.5 (sign-off reports, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off reports)
     - 0
     - ECO level: no deck marker, no router violation
     - 117,166 (patched RTL)
     - 259.2 x 162.0
   * - r22
     - a35e5ef, 4951940
     - the deskew mend of release 1.1 with per-lane waits and late joins, built by the ECO on
       release 1.0's routed database: 403 cells, 1,351 nets routed, no router marker at a routed
       net or new cell, 90 shapes off the zone with no held net beside them; ECO level sign-off:
       SIGNOFF PASS, 29 passed, and the project's checks pass (runs/r22_deskew_waits.rst)
     - ECO level +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - ECO level: no deck marker, no router violation
     - 119,620 (sign-off's synth_cells, patched RTL)
     - 259.2 x 162.0
   * - r23
     - d725e38, 27ef464, 18a9c21
     - the deskew mend of release 1.2 with early releases past a lane that is never read and waits
       after a lane has left, built by the ECO on release 1.0's routed database: 452 cells, 1,474
       nets routed, no router marker at a routed net or new cell, 6 shapes off the zone with no
       held net beside them; ECO level sign-off: SIGNOFF PASS, 29 passed, and the project's checks pass
       (runs/r23_early_release.rst)
     - ECO level +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - ECO level: no deck marker, no router violation
     - 117,572 (sign-off's synth_cells, patched RTL)
     - 259.2 x 162.0
   * - r24
     - e4b136a, 22392e3
     - the mend of release 1.3, no lane joined while E is not valid, built by the ECO on release
       1.0's routed database, rebuilt from the committed files on a new machine: 464 cells, 1,491
       nets routed, no router marker at a routed net or new cell, 20 shapes off the zone with no
       held net beside them; ECO level sign-off: SIGNOFF PASS, 29 passed, and the project's checks
       pass (runs/r24_forget_e.rst)
     - ECO level +10.1 (sign-off, SS)
     - 0
     - met in both modes, +2.7 at FF (sign-off)
     - 0
     - ECO level: no deck marker, no router violation
     - 118,540 (sign-off's synth_cells, patched RTL)
     - 259.2 x 162.0

From r06 on, slack is read with propagated clocks after the trees. The synthesized cells are
Yosys's count, with the ten macros. The sign-off command's ``synth_cells`` in signoff.csv is ten
lower (118,285), which matches the ten macros.

The picture layout.png is the routed design before the timing ECO and fill (r12's detailed route, from which r13's ECO started; r14's, drawn again, is the same picture byte for byte), drawn by ``make picture``: lane buffers (dark) along
the north edge with the lane receivers (orange) in their slots, the deskew (light blue) below
them, the candidate builders (green), the sort and clusterers (yellow), the matcher and tap
(red-orange), the stores (dark) in the east column with the readout and the configuration
(blue) in the channel between them, and the tracker pipeline (pink), fixed in its columns at the west and east edges. Pins are drawn in red.
