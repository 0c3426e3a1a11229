Run r04: the flow from a clean build folder
===========================================

``make place check_floorplan`` rebuilt synthesis, the floorplan, the grid, placement and the
setup repair from the committed files, with the east pins reordered so that the readout pins
sit beside the store channel. It took about 25 minutes on 8 threads, 6 of them in synthesis.

::

    synthesized_cells 117807
    die_width_um 259.200
    die_height_um 162.000
    utilization 0.4600
    [INFO RSZ-0094] Found 258 endpoints with setup violations.
    [INFO RSZ-0051] Resized 231 instances: 137 up, 0 up match, 0 down, 94 VT
    worst slack max 7.67
    tns max 0.00
    clk_core period_min = 1031.93 fmax = 969.06
    check_floorplan: all items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - worst setup slack at SS before repair (ps)
     - -569
     - -373
   * - worst setup slack at SS after repair (ps)
     - -12
     - +7.7
   * - placed cells (no taps)
     - about 118,000
     - 118,485
   * - SLVT share of placed cells
     - not counted
     - 22.6%

Setup is met at placement with ideal clocks and a 10 ps repair margin. Hold, the clock trees,
scan and routing are not built, and the placed design still carries the 1.07 ns slew on the
``test_mode`` net of the clock multiplexers that r03 found.
