Run r05: scan flops in placement
================================

A scan stage after the power grid swaps every flop for the scan flop of the same drive and Vt
(DFFHQNx1 to SDFHx1 and so on), with its enable on ``scan_en``. Its scan input takes the flop's
own data net until the chains are stitched, so the function does not depend on ``scan_en`` and
no synchronizer stage gains a load. Placement and repair then ran on the scan netlist, from the
grid database of r04.

::

    scan_swap: 13379 flops swapped, 0 plain flops left
    worst slack max -418.53    (after detailed placement, before repair)
    [INFO RSZ-0094] Found 970 endpoints with setup violations.
    [INFO RSZ-0051] Resized 742 instances: 381 up, 0 up match, 0 down, 361 VT
    worst slack max 5.02
    tns max 0.00
    clk_core period_min = 1034.58 fmax = 966.58
    check_floorplan: all items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (plain flops)
     - r05 (scan flops)
   * - worst setup slack before repair (ps)
     - -373
     - -419
   * - endpoints repaired
     - 258
     - 970
   * - worst setup slack after repair (ps)
     - +7.7
     - +5.0
   * - cell area after repair (um2)
     - 18,655
     - 19,682
   * - placed cells (no taps)
     - 118,485
     - 118,835
   * - SLVT share
     - 22.6%
     - 22.7%

The scan flops cost 46 ps before repair and 1,000 um2 of area. The chains are not stitched, so
nothing is timed in the shift mode yet.

Worst setup endpoint of each group after the repair, at SS with ideal clocks::

    clk_core    g_arm[1].u_builder.slot_difference_q[47]_reg/D     5.02 ps
    clk_cfg     axi_wready (output)                             210.63 ps
    clk_rx0..7  g_lane[N].u_receiver.rx_data_q[*]_reg/D      1576 to 1596 ps
    max delay   u_clock_reset.g_lane[7].u_rx_core_reset_sync    255.71 ps (of 600)
