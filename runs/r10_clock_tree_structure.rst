Run r10 trials: clock gates at the leaves
==========================================

The trials ran the clock tree stage and its repair on a copy of r09's stitched database (commit
3d201ec), at 8 threads, with placement parasitics and clock wires estimated on M5. Latencies are
at SS.

Cause of r09's insertion
------------------------

The tree builder treats every clock gate as a macro. In r09 the log reads::

   [INFO CTS-0011]  Clock net "core_clock" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "core_clock_regs" for registers has 6470 sinks.
   [INFO CTS-0010]  Clock net "u_matcher.pipeline_clock" has 1490 sinks.

Each gate (ICGx1, 120 ps into 15 fF with 216 ps of slew) drove a whole subtree of up to 1,490
registers, and the builder then delayed the 6,470 free core registers, and the cfg registers behind
14 buffers, to match the gated branches. The free registers sat at 466 to 515 ps.

Structure
---------

Each gate is copied once for each group of up to 30 of its registers within 50 um, the size of a
leaf of the tree, and placed at its group (275 copies of 10 gates). The copies are ICGx8DC, whose
clock-to-output at SS matches the BUFx16f leaf buffer (23 to 25 ps against 26 to 29 ps into
15 fF). Before the trees are built every gate is taken off its clock net and a placeholder register
stands at its place, so the builder sees only registers and adds no balancing buffers.

Trial D1 hung each gate, once the trees were built, on the input of the leaf buffer that clocked
its placeholder, so that a gate stood at a leaf buffer's level. Where a region holds only gated
registers (the builders, the matcher pipeline), the placeholders formed leaves of their own, and up
to 27 gates landed on one net of the level above, spread over its whole span::

     35  210.74  164.35   54.48  248.99 ^ clkbuf_5_29_0_core_clock/Y (BUFx16f_ASAP7_75t_SL)
   ------- input_net_transition = 362.98        (at u_matcher.u_pipeline_gate.u_cell_copy_65/CLK)

Trial D2 puts each gate in its placeholder's place on the leaf net instead. A gated register then
sees one stage more than a free one, the gate, 23 ps at SS with a leaf's slew::

     10   35.91   37.61   33.85 1300.99 ^ clkbuf_leaf_54_core_clock/Y (BUFx16f_ASAP7_75t_SL)
     29   17.37   27.88   23.08 1331.06 ^ g_arm[0].u_builder.u_table_gate.u_cell_copy_21/GCLK (ICGx8DC_ASAP7_75t_SL)

The flow keeps D2. Run r10 adds stronger SLVT cells from the clk_core pin through the multiplexers,
the divider, its inverter and the cfg buffer, which took 257 ps of clk_cfg's insertion in D2.

.. list-table:: Clock tree stage and its repair, SS, placement parasitics
   :header-rows: 1

   * - Figure
     - r09
     - D1
     - D2
   * - delay buffers in the trees
     - 25 on the core, 14 at the cfg root
     - 0
     - 0
   * - clk_core registers (ps)
     - 466 to 515
     - up to 449
     - 306 to 395 (median 327)
   * - clk_cfg registers from the clk_core pin (ps)
     - 594 to 707 (r06 trial A)
     - 424 to 514
     - 424 to 539
   * - worst setup before repair (ps)
     - -269
     - -402
     - -380
   * - worst setup after repair (ps)
     - -22.9
     - not run
     - -23.3
   * - hold endpoints before repair
     - 5,377
     - not run
     - 4,480
   * - hold buffers
     - 5,537 (+4.6% area)
     - not run
     - 8,159 (+2.9% area)
   * - worst hold after repair (ps)
     - -50.4
     - not run
     - -65.5 (axi_awready)

The setup misses before repair are the copies' enable pins: the enable now fans out to up to 80
gates whose clock arrives at the leaf level. Setup repair brings them to +10 ps, and hold repair
then takes back 33 ps, as in r09. The free registers' latency clears the 350 ps target; the gated
ones and the spread between leaves do not yet (the clock tree report of the routed run decides).

Hold buffers
------------

The flow's repair loads both corners, and the divided clock then takes the slow latency at the fast
corner. Counted on r09's database at FF with 15 ps of margin, that trap is not where the buffers go:

.. list-table::
   :header-rows: 1

   * - Session
     - endpoints under 15 ps at FF
     - clk_core to clk_core
     - clk_core to clk_cfg
     - clk_cfg to clk_cfg
   * - fast corner alone
     - 5,339
     - 4,573
     - 32
     - 72
   * - both corners
     - 5,347
     - 4,573
     - 38
     - 74

Of the 5,339 endpoints, 3,768 are scan inputs (SI) and 900 are D pins. The scan links join
neighbouring flops that sit on different leaves of the trees, and each link is a flop's
clock-to-output with a few microns of wire, so any skew between two leaves shows as a hold miss.
D2 cuts the endpoints to 3,140 SI and 666 D pins, but the repair pads them with smaller buffers
(8,159 for 2.9% of area against 5,537 for 4.6%). Ordering each chain by leaf after the trees are
built would remove most of the links across leaves; it is not done, because the chain list, the
stitch and the shift simulation would all follow from the tree stage.

Not checked in these trials: the trees after routing, clock pin slew at TT, and the cfg tree with
the stronger cells (first seen in r10).
