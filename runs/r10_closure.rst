Run r10: closure run with the gate copies, the scan enable tree and the tracker columns
=======================================================================================

Run r10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the project beside the
locked limits, with an empty build folder, at 8 threads. It started at commit 5331bae, stopped
three times on faults of the new stages and resumed after each fix (3d8821c, 69ecff1, 387d637);
the last fix changed a file that every stage reads, so every stage from the floorplan on ran again
on the flow files of commit 387d637, which are those of 0b46b87. The sign-off stage ran at
0b46b87.

Faults on the way
-----------------

- Detailed placement stopped with ``[ERROR EST-0104] inconsistent parasitics state``: the gate
  copies were made after the parasitics had been estimated. They are now made first.
- The tree stage found no clock net (``[INFO CTS-0008] TritonCTS found 0 clock nets.``) once the
  root buffers had become BUFx16f SLVT, the tree builder's own root cell. The root buffer is LVT
  again.
- The shift hold stage stopped on ``Error: scan_ports.sdc, 15 STA-0138``: the scan ports' file
  names the functional clocks. Shift now reads ``constraints/shift.sdc`` alone, as sign-off does.

Stages
------

.. list-table:: Worst slack at the end of each stage, ps (SS for setup, both corners for hold)
   :header-rows: 1

   * - Stage
     - setup
     - hold
     - elapsed
     - note
   * - timing repair after placement
     - -13.5
     - not timed
     - 290 s
     - r09: +6.2
   * - clock trees
     - -233.1
     - -290.3
     - 84 s
     - 279 gate copies in their placeholders' places, no delay buffer
   * - repair after the trees
     - +6.4
     - +12.2
     - 969 s
     - 4,165 hold buffers (r09: 5,537)
   * - hold repair in shift
     - +267.7 (shift)
     - +14.8 (shift)
     - 129 s
     - 564 endpoints, 2,190 buffers; lane data ports into D pins and the AXI outputs
   * - global route and its repair
     - -12.5
     - +9.6
     - 1,597 s
     - overflow 0 (r09: -67.3 after repair); 178 hold buffers
   * - detailed route
     - not timed
     - not timed
     - 4,921 s
     - 0 violations after 6 iterations, 41.4 GB peak
   * - timing ECO
     - -1.9
     - +30.0
     - 140 s
     - 45 threshold-voltage swaps from -18.1 ps; the last path (into
       ``g_arm[1].u_builder.slot_difference_q[71]_reg/D``) has no faster flavour left

Placement at a density of 0.53 spreads the cells over the south band (r10's map against
runs/congestion_r09.png; runs/congestion.png was then r11's, at the same density, with M2 at 58.0%, and is now r14's, whose table equals that of r12's global route, the release run's, with M2 at 57.8%). The average M2 demand rose from 52.6% to 58.1% of its capacity, since the
wire length grew by 7.6% at detailed placement, and no layer overflows.

Clock trees
-----------

.. list-table:: Clock tree report on the final database, ps
   :header-rows: 1

   * - Figure
     - r09 SS
     - r10 SS
     - r10 FF
     - limit
   * - clk_core insertion
     - 469.6
     - 331.6
     - 241.4
     - 350
   * - clk_core skew
     - 84.6
     - 101.6
     - 84.3
     - 80
   * - clk_cfg insertion from the clk_core pin
     - 576.8
     - 338.3
     - 237.7
     - 420
   * - clk_cfg skew
     - 52.3
     - 87.8
     - 79.9
     - 80
   * - skew between clk_core and clk_cfg leaves
     - 191.8
     - 108.2
     - 83.6
     - 80
   * - lane insertion
     - 139.9 to 155.4
     - 127.8 to 150.3
     - 81 to 101
     - 350

Both insertion targets are met. The skews miss: the gated registers see one stage more than the
free ones (the gate, about 25 ps), and the leaves of the tree builder end at different depths.
The earliest core leaf is ``u_trigger.store_word_a[32]_reg`` at 230.0 ps, and the latest cfg leaf
``u_axi.live_config[76]_reg`` at 338.3 ps. These are the first structure from the derived budget,
so the skew items stay open with their figures; the trunk to taps of equal length that the budget
asks for is not built yet.

Reports
-------

Synthesis gave 118,295 cells against r09's 116,886, although the RTL changed only in assertion
blocks that synthesis leaves out; the cause of the 1.2% is not established.

The Gray buses stay within their bounds (at most 102.5 ps a bit and 14.7 ps of spread at SS, 52.0
and 7.2 at FF). SLVT is 21.17% of 134,272 cells. The outline is the frozen 259.2 x 162.0 um
(41,990.4 um2) at 53.97% utilization.

Sign-off
--------

The verdict reads::

   SIGNOFF FAIL toulonet_pud (not signed off): 24 passed; failed: drc, slack, electrical; open: clocks

Hold is met in both modes at every corner (+0.3 ps at worst), and so is signal slew; the
electrical and slack checks also failed on the r09 rows of signoff/pending that nothing failed
under, which are removed. What stays open: setup at SS (-1.9 ps, one endpoint), two V1.S.2 markers
in the deck's windows, and clock pin slew at TT (97.3 ps at ``g_arm[0].u_cluster.out_tag[10]_reg``,
29 pins, against 60). Lock is compared and passes. Power is 83.2 mW.
