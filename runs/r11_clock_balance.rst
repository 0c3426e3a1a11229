Run r11 trials: smaller gate groups and leaf balancing
=====================================================

The trials ran the clock tree stage on run r11's stitched database (commit 71e6520, the flow of
r10 with the clock gates copied in groups of up to 16 registers within 30 um instead of 30 within
50 um), at 4 threads, in a scratch folder. Arrivals are late, at SS, with propagated clocks.
Two estimates appear below and must not be mixed:

- *balance*: the balancing script's own timing, with clock wires estimated on M5 as in the tree
  stage, over the 12,034 leaves of ``clk_core`` and ``clk_cfg`` (the divider left out);
- *report*: ``scripts/clock_tree_report.tcl`` with ``REPORT_PARASITICS=placement``, which
  estimates every wire with the platform's average layer, nearly three times M5's resistance.

Structure D3
------------

D2 of r10 stays: each gate copy stands at a leaf in its placeholder's place. After the trees
are legalized, ``flow/scripts/clock_balance.tcl`` brings the leaves of both domains into a
window of 40 ps below the latest leaf. Each round gives every early leaf driver a delay buffer
ahead of its clock input, or, where a late gate copy shares the leaf net, a BUFx12f ahead of the
free registers of that leaf. A pad may not take its leaf past the latest leaf of the first
timing.

.. list-table:: Trials of the balancing, SS
   :header-rows: 1

   * - Trial
     - pads
     - balance spread (ps)
     - balance latest (ps)
     - report ``clk_core`` (ps)
     - report ``clk_cfg`` skew (ps)
     - report pair skew (ps)
   * - no balancing (first timing of every trial)
     - 0
     - 124.6 (244.2 to 368.8)
     - 368.8
     - not run
     - not run
     - not run
   * - 1: fixed pad delays (BUFx2 L 30, R 22, SL 15 ps), six rounds
     - 1,701
     - 95.6
     - 400.4
     - 343.5 to 446.3, skew 102.8
     - 34.2
     - 75.8
   * - 2: measured pad delays, up to three pads a round
     - 1,149
     - 77.8
     - 373.5
     - 337.9 to 422.1, skew 84.3
     - 32.1
     - 82.3

Trial 1 took the pads' delays from the cell tables and overshot: a BUFx2 ahead of a BUFx16f
leaf buffer slows the leaf buffer's input edge too, so a pad moved its leaf by up to 49 ps, and
the latest leaf rose by 31.6 ps over six rounds. Trial 2 starts from high delays, measures the
median shift of each pad cell from the round before (BUFx2 L 18.6 ps, R 18.4 to 28.2, SL 12.5 to
15.8, BUFx12f SL ahead of a leaf 26.0), and pads a leaf far below the window with up to three in
one round. Two further attempts stopped on faults of the script: a list of names passed to
``get_pins`` lost its escaped brackets (``RSZ-3015``), and a swap of a pad's master through the
database after the parasitics were estimated gave ``EST-0104``. The flow keeps trial 2, without
the swap.

What is left in trial 2: one leaf (``clkbuf_leaf_141_core_clock``) whose gate copy ends at the
latest leaf, 373.5 ps, while its free registers end at 295.7 ps, which sets the spread; and 29
leaves between 322 and 329 ps, up to 7 ps below the window, where no pad fits under the latest
leaf. Without the first, the spread would be about 52 ps.

Not checked in these trials: the trees after routing, the clock pin slew at TT, and the hold
buffers that the repair then needs. Run r11 gives them.
