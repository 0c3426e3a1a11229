Run r03: narrowed builder and setup repair after placement
==========================================================

The candidate builder was narrowed (14-bit relative times in the table, one running sum per
entry, a 30-bit compaction, and the compare moved ahead of the table loop), and a setup repair
stage was added after detailed placement. Synthesis gave 117,817 cells and 14,709 um2 of cell
area, and the outline stayed at 259.2 by 162.0 um.

Before the repair the worst ``clk_core`` endpoints were the reset-gated outputs and the three
datapath units::

    readout_valid (output)     -569 ps
    trigger_valid (output)     -229 ps
    g_arm[].u_builder          -146 ps   192 of the 400 worst endpoints
    g_arm[].u_cluster          -123 ps   168
    u_matcher                   -73 ps

The repair found 432 failing endpoints and fixed all but a few by Vt swaps and upsizing::

    [INFO RSZ-0094] Found 432 endpoints with setup violations.
    [INFO RSZ-0051] Resized 207 instances: 85 up, 0 up match, 0 down, 122 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -11.95
    tns max -23.81
    clk_core period_min = 1032.44 fmax = 968.58

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03 before repair
     - r03 after repair
   * - synthesized cells
     - 116,272
     - 117,817
     - 117,817
   * - worst setup slack at SS (ps)
     - -797
     - -569
     - -12
   * - total negative slack (ns)
     - -190.2
     - -20.7
     - -0.02

Not checked here: hold (no clock tree), routing, and the slew limit. ``test_mode`` reaches every
clock multiplexer through one shared inverter whose net has about 1.07 ns of slew. Repair leaves
it alone because the constraints hold ``test_mode`` constant, so this must be fixed in the clock
multiplexer wrapper or by buffering before the clock tree. The placer spreads the tracker
pipeline's flops over the middle of the die instead of the west and east columns of the plan,
because no region holds them yet.
