Run r12: short and weighted clock leaves, routed; SIGNOFF FAIL on one hold path, one slew pin and the clock report
===================================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone beside the locked limits, at 8 threads.
The stages up to scan stitching were r11's databases (their inputs hash equal); the run started at
the clock trees on the flow of b0d1b18 and was restarted at global route on 9edfe16, which added
the V1 keep-outs (``flow/scripts/cut_keepout.tcl``) before the first global route had written
anything. Once the final GDS existed, the sign-off recipe's two halves (the project's reports and
views, and the sign-off command with ``-j 8 --record``) were started side by side by hand, with
the recipe's own commands. The session ended while the sign-off command ran: no verdict of r12
existed then. The next session ran the sign-off command again (``signoff run
signoff/toulonet_pud.toml -j 8 --record``) on the same databases in the same clone at 9edfe16,
and the project's scan shift simulation; the reports and views had finished in the first session.
The scan chain list that scan stitching writes was copied from r11's build folder, whose scan
stitching r12 reused (equal netlists); without it the scan shift simulation failed on the missing
list in the first session.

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

Sign-off
--------

``SIGNOFF FAIL toulonet_pud (not signed off): 24 passed; failed: drc, slack, clocks, electrical``
(sign-off command log; figures in runs/signoff.csv of that run).

.. list-table::
   :header-rows: 1

   * - Group
     - r11
     - r12
   * - drc
     - 2 markers of V1.S.2
     - no marker in 89 of 442 windows; fails only because the V1.S.2 pending row has nothing left
       under it
   * - clocks (clock pin slew at TT)
     - 155.2 ps, 89 pins
     - met; fails only because the slew pending row has nothing left under it
   * - slack, setup
     - met, +10.5 ps at SS
     - met, +10.0 ps at SS
   * - slack, hold
     - -3.0 ps func FF (6 endpoints), -1.6 ps shift FF
     - one path, ``scan_in[15]`` to ``u_readout.readout_data[6]_reg/SI``: -6.4 ps func FF,
       -12.2 ps shift FF, -3.0 ps shift TT
   * - electrical (slew at SS)
     - met
     - one pin, ``g_arm[1].u_builder.slot_reference_q[83]_reg/D``, 338.8 ps (at most 320) in both
       modes, behind an OR5x1 SLVT
   * - power
     - 85.9 mW
     - 90.4 mW, IR drop within the limit

The project's reports (``make -k reports``, first session): the Gray bus reports, SLVT share
(21.60% of 134,991 cells) and utilization (54.82%) passed, and the four-state and scan shift
simulations passed. The clock tree report failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (SS / FF)
     - r12 (SS / FF)
     - Limit
   * - ``clk_core`` insertion
     - 384.5 / 266.3 ps
     - **359.9** / 259.1 ps
     - 350 ps
   * - ``clk_core`` skew
     - 100.5 / 66.2 ps
     - 75.4 / 67.7 ps
     - 80 ps
   * - ``clk_cfg`` insertion from the ``clk_core`` pin
     - 342.3 / 216.8 ps
     - 314.3 / 214.2 ps
     - 420 ps
   * - ``clk_cfg`` skew
     - 31.3 / 26.1 ps
     - 32.8 / 41.5 ps
     - 80 ps
   * - skew between ``clk_core`` and ``clk_cfg`` leaves
     - 73.5 / 75.6 ps
     - 78.4 / **86.4** ps
     - 80 ps
   * - lane clocks, insertion / skew
     - up to 147.9 ps / 24.2 ps at SS
     - up to 155.5 ps / 30.8 ps at SS
     - 350 / 80 ps

Cause of the clock misses, from the sinks that the report writes and a trace of each sink's
clock path on the routed database (scratch script, not committed): every ``clk_core`` sink over
340 ps at SS (253 of 11,815) lies below ``clkbuf_3_5_0_core_clock`` at (188.1, 39.7). Its four
level-5 buffers and their level-6 buffers stand at x = 210 to 217 um, while most of their leaves
lie at x = 169 to 186 um: the net below ``clkbuf_3_5_0`` carries 106 um of wire on M5 and M6 and
``clknet_6_45__leaf`` 96 um, each taking 20 to 25 ps at SS. Many of these leaves carry one or two
delay pads from the leaf balancing, which read them early on placement parasitics. The latest sink,
``u_matcher.offset_time_q[23]_reg/CLK`` at 359.9 ps, sits behind two such pads of about 21 ps
each. The same registers set the latest ``clk_core`` sink at FF, and with it the skew to the
earliest ``clk_cfg`` leaf (172.7 ps at ``u_axi.axi_rdata[9]_reg/CLK``).

The hold path: ``scan_in[15]``'s budget counts from a clock pin near the mean of ``clk_core``'s
leaves (``g_arm[1].u_builder.near_q[11]_reg/CLK``, 194.7 ps at FF), and the chain's first
register, ``u_readout.readout_data[6]_reg``, is clocked at 250.4 ps in shift at FF, also behind two
balancing pads. The hold swaps after routing had already slowed the two scan input buffers on it.

Run r13 takes these three misses into the timing ECO (runs/r13_closure.rst).
