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
