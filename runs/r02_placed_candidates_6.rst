Run r02: first detailed placement, six candidate slots
======================================================

With ``CANDIDATES`` = 6, the matcher at one hypothesis a cycle, the tap table clock gated and the
builder's window compare in its own stage, synthesis gave 116,272 cells (13,389 flops) and
14,537 um2 of cell area. The floorplan script sized the core at 46% with the macros to a die of
259.2 by 162.0 um. Global placement without the timing-driven mode took 71 s and detailed
placement 72 s, with the ten macros, pins and grid as the floorplan check expects.

Placed timing at SS, no repair and ideal clocks::

    worst slack max -797.04
    tns max -190194.52
    clk_core period_min = 1836.64 fmax = 544.47
    clk_rx0 period_min = 1045.80 fmax = 956.21
    clk_cfg period_min = 392.05 fmax = 2550.71

The 400 worst ``clk_core`` endpoints fall in three units::

    187 g_arm[].u_builder     -797 ps  out_candidates (mean of a slot)
    155 g_arm[].u_cluster     -300 ps  out_clusters
     50 u_matcher             -332 ps  weighted_q (distance times weight)

The 48 Gray pointer bits arrive at their first synchronizer flop in 68 to 76 ps of the 600 ps
bound, and the reset pins reach their synchronizers in at most 263 ps.

Cause. The builder's final stage gathers a slot from up to 23 entries and then adds the lane
differences and divides in the same cycle. The clusterer's output register is loaded from the
merge loop through a wide multiplexer, and the matcher's weighting stage multiplies a 8-bit
distance by a 4-bit weight after the subtraction. No timing repair ran in this placement.

Next. The builder is narrowed and its finalize split (a running sum per entry, 15-bit relative
times), and repair_design and repair_timing run after global placement.
