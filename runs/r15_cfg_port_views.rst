Run r15: ``clk_cfg`` port arcs in the functional views
======================================================

Release 1.0's functional Liberty views had no arcs for the 120 ports that the block times on
``clk_cfg``: the AXI4-Lite ports, ``accept_valid``, ``accept_crossing[11:0]``, ``accept_ready``,
``scan_in[8]`` and ``scan_out[8]``. r15 writes the views again from r14's final database with arcs
for these ports on the ``clk_core`` pin, and compares timing with the views against flat timing
of the final netlist and SPEF at both corners.

The run used a build folder of its own, into which r14's ``final.odb``, ``final.v``,
``final_slow.spef`` and ``final_fast.spef`` were copied. ``flow/scripts/timing_model.tcl`` ran
for ``func_slow`` and ``func_fast`` (4 threads, 8.9 min and 2.6 GB each), and then
``make view_check THREADS=4`` with ``FLOW_DIR`` set to that folder (12.2 min, 2.2 GB). The views
were written once more after the script's last edits. Only the order of the reset pins' arcs
changed, and the check gave the same figures. The shift views were not written again.

Cause and fix
-------------

``write_timing_model`` refers each arc to the port on which the arc's clock is defined.
``clk_cfg`` is generated on ``u_clock_reset.u_cfg_buffer.u_cell/Y``, so every arc that ends or
starts at a ``clk_cfg`` register was dropped, and the ports kept only their capacitance.

The session now writes the view as before and then writes a second one, after it has added a
clock ``clk_cfg_at_core``, divided by 2 from ``clk_core`` and defined both on the ``clk_cfg``
buffer and on the ``clk_core`` pin, with its propagation stopped at the pin. In the second view
the ``clk_cfg`` registers are reached through the divider from the ``clk_core`` pin, and their
arcs refer to it. The pin groups of the ``clk_cfg`` ports, found from the timing tags, are taken
from the second view into the first. The second view cannot serve alone, because ``clk_core``
holds two clocks there and loses its clock tree path arcs.

::

    timing model: 120 ports timed on clk_cfg
    timing model: 94 clk_cfg ports have arcs to clk_core, 26 have no timed path ({axi_araddr[1]}
      {axi_araddr[0]} {axi_awaddr[1]} {axi_awaddr[0]} {axi_wdata[31]} ... {axi_wstrb[2]})
    timing model: wrote .../views/toulonet_pud_func_slow.lib
    elapsed 530.52 s, peak 2572176 kB

The 26 ports without arcs are the address, data and strobe bits that the block ignores.

A first version wrote the second view in the same state in which the first had been written,
after a timing update. Its output arcs came out later than those of a fresh session (``cfg_phase``
at 2.88 fF: 396.4 ps against 388.7 ps at SS), and the ``clk_cfg`` outputs read less setup slack
than flat timing. The session now reads the SPEF again before the second view. With that, the
first view equals r14's view except for the order of the reset pins' arcs to the lane clocks,
which also changes between two runs of the old script.

.. list-table::
   :header-rows: 1

   * - Output setup, view against flat (ps)
     - SS
     - FF
   * - second view after a timing update
     - -12.7 to -0.9
     - -5.4 to -1.0
   * - second view after the SPEF is read again
     - +1.8 to +5.5
     - +0.7 to +2.4

Some of the new arcs at SS::

    pin("accept_valid") {
      direction : input;
      capacitance : 9.7935;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("151.39720");
      ...
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("21.61982");
    ...
    pin("axi_rdata[0]") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("546.53259,551.84888,561.42145,580.17749,617.07770,690.90613,838.43079");

The library's ``comment`` now states that these arcs count from the ``clk_core`` edge that
raises ``clk_cfg`` and need a multicycle of 2 for setup and 1 for hold.

Check against flat timing
-------------------------

``scripts/view_check_flat.tcl`` reads the final netlist, the SPEF and the functional SDC with the
scan port budgets, and writes each ``clk_cfg`` port's slack and its arrival or required time.
``scripts/view_check.tcl`` then times a top that holds only the view, with ``clk_core`` at
1,039.6 ps, the SDC's uncertainties, driving cell and load, each port's arrival or required time
from the flat table, and a multicycle of 2 for setup and 1 for hold. It fails on a port whose
slack differs by more than 10 ps, or that is timed on one side only.

``write_timing_model`` leaves out ``set_timing_derate``, so flat timing is compared without
derates and without pessimism removal. The signed-off slack, with derates, is listed beside it.
The 10 ps cover the input transition that the views leave out (they are taken with an ideal
transition at every pin), which at SS moves the first cell behind a port by several ps.

Selected ports (all 188 timed comparisons at each corner are in the check's log):

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Check
     - View slack (ps)
     - Flat slack (ps)
     - Difference (ps)
     - Signed-off slack (ps)
   * - ``accept_crossing[4]``
     - SS
     - setup
     - 1055.23
     - 1047.76
     - +7.47
     - 1034.32
   * - ``accept_crossing[9]``
     - SS
     - hold
     - 39.45
     - 41.73
     - -2.28
     - 29.12
   * - ``accept_valid``
     - SS
     - hold
     - 123.92
     - 130.86
     - -6.94
     - 114.64
   * - ``axi_wvalid``
     - SS
     - setup
     - 97.82
     - 92.34
     - +5.48
     - 67.55
   * - ``scan_in[8]``
     - SS
     - hold
     - 90.20
     - 93.51
     - -3.31
     - 76.70
   * - ``axi_rdata[0]``
     - SS
     - setup
     - 906.77
     - 905.02
     - +1.75
     - 897.92
   * - ``axi_rdata[0]``
     - SS
     - hold
     - 277.37
     - 251.38
     - +25.99
     - 244.85
   * - ``axi_bvalid``
     - SS
     - hold
     - 366.91
     - 240.38
     - +126.53
     - 234.39
   * - ``accept_crossing[9]``
     - FF
     - hold
     - 14.62
     - 15.72
     - -1.10
     - 6.71
   * - ``axi_wvalid``
     - FF
     - setup
     - 225.59
     - 223.20
     - +2.39
     - 209.53
   * - ``scan_out[8]``
     - FF
     - hold
     - 112.26
     - 100.10
     - +12.16
     - 97.82
   * - ``axi_bvalid``
     - FF
     - hold
     - 189.26
     - 108.84
     - +80.42
     - 106.13

By group, the view's slack less the flat slack:

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - FF (ps)
   * - input setup (53 ports)
     - +2.2 to +7.5
     - -1.1 to +2.4
   * - input hold
     - -7.3 to -0.5
     - -2.2 to +2.1
   * - output setup (41 ports)
     - +1.8 to +5.5
     - +0.7 to +2.4
   * - output hold
     - +2.8 to +126.5
     - +1.5 to +80.4

The check fails at both corners, on hold at 39 of the 41 outputs (39 failed items at SS and 39
at FF). A clock-to-output arc of ``write_timing_model`` holds one table, the latest arrival, so a
receiver's hold check through the view takes the slowest path out of the block as its fastest.
The two outputs that pass are ``axi_awready`` and ``axi_wready``, whose earliest and latest
changes are close. Everything else agrees within 7.5 ps at SS and 2.4 ps at FF.

Against the signed-off slack, the views read up to 44.3 ps more setup slack and 24.5 ps more hold
slack at the inputs at SS, and 24.5 ps and 16.8 ps at FF. At FF ``accept_crossing[9]`` has 6.7 ps
of signed-off hold slack and 14.6 ps through the view.

The check was also run once on r14's view, which has no ``clk_cfg`` arcs, with the same flat
table at SS. It failed on 182 items: 180 comparisons at ports that have no arc in that view, and
hold at ``axi_awvalid`` and ``axi_wvalid``, which keep only their combinational arcs there::

    FAIL accept_crossing[0] setup: view slack none, flat slack 1056.58
    FAIL accept_crossing[0] hold: view slack none, flat slack 52.28
    ...
    FAIL axi_awvalid hold: view slack 192.43 differs from flat slack 161.24 by 31.19 ps, more than 10.0 ps
    ...
    view_check: 182 item(s) failed

Not checked
-----------

- The lane enable ECO level has no final database yet, so its views were not written. Its view
  session runs the same ``timing_model.tcl`` and finds the ``clk_cfg`` ports by their timing, so
  it needs no change for a register added behind the AXI4-Lite port.
- The shift views were not written again or compared, and no port on ``clk_core`` or a lane clock
  was compared with flat timing.
- The views still give no earliest output change and no derates. Both are listed as gaps in the
  integration guide, and hold at the outputs remains a miss of the check.
- The arcs' dependence on the transition at the pins was not modelled.
