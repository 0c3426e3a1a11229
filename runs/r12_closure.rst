Run r12: short and weighted clock leaves, routed; sign-off not finished in its session
======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked limits, at 8 threads.
The stages up to scan stitching were r11's databases (their inputs hash equal); the run started at
the clock trees on the flow of b0d1b18 and was restarted at global route on 9edfe16, which added
the V1 keep-outs (``flow/scripts/cut_keepout.tcl``) before the first global route had written
anything. Once the final GDS existed, the sign-off recipe's two halves (the project's reports and
views, and the sign-off command with ``-j 8 --record``) were started side by side by hand, with
the recipe's own commands. The session ended while the sign-off command ran: no verdict of r12
exists, and every sign-off figure in the README is still r11's.

Flow figures (the flow's own timing, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Stage
     - r11
     - r12
   * - clock trees: leaves split (buffers added)
     - 17 (17)
     - 106 (183)
   * - clock trees: balance window on the estimate, SS
     - 295.7 to 373.5 ps (77.8 ps), 1,149 buffers
     - 298.4 to 338.8 ps (40.4 ps), 1,005 buffers
   * - hold buffers after the trees
     - 6,818
     - 382
   * - setup after the trees' repair, SS
     - -12.2 ps
     - -1.4 ps
   * - hold buffers in shift
     - 1,033
     - 1,099
   * - global route: first setup on its parasitics, SS
     - -119.5 ps
     - -94.0 ps
   * - global route: end of stage, setup / hold
     - -10.6 / -3.5 ps
     - -6.0 / +10.0 ps
   * - global route: overflow
     - 0
     - 0
   * - detailed route: violations, time, peak memory
     - 0, 106 min, 42 GB
     - 0, 121 min, 42.7 GB
   * - ECO: setup swaps at SS
     - 57, -15.2 to +10.5 ps
     - 40, -12.4 to +10.0 ps
   * - ECO: hold swaps, both corners loaded
     - none kept
     - 2 kept (``scan_in_buffer14``, ``scan_in_buffer15``), -19.3 to -15.9 ps on one endpoint

On r12's global-route database, timed on the global route's parasitics as in
runs/r12_clock_leaves.rst: one clock pin over 60 ps at TT (62.1 ps at
``u_matcher.weighted_q[103]_reg/CLK``, on a gate copy whose two registers lie 24 um apart; r11 on
the same estimate: 116 pins, 152 ps), and ``clk_core`` 306.3 to 376.2 ps at SS (69.8 ps of skew,
r11 107.6), ``clk_cfg`` skew 36.7 ps, 78.9 ps between the two domains. On r11 this estimate read
insertion about 27 ps later than sign-off.

The hold figure of the ECO's two-corner session is not sign-off's: with both corners loaded the
port budgets and the divided clock take the slow latencies at FF too. The one endpoint is behind
the scan input buffers; the slow-corner session alone read -0.56 ps of hold after the setup swaps.

Sign-off groups that had finished when the session ended (from the sign-off command's log): lock,
size, design, structure, bench, coverage, placement, equiv, crossings, lvs and gatesim passed. The rest
had not run.
