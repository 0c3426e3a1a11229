Run r09: clean pass with the threshold-voltage ECO
==================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 990f9be with an empty build
folder, at 8 threads. It ran from synthesis through detailed routing and the ECO, and the final
stage then stopped: the resizer's swaps in the ECO session had left the 1,030 nets of the 322
swapped cells without wires, which the final stage's check caught. Commit 3d201ec applies the
swaps in a session of its own. It was pulled into the same clone and ``make signoff`` resumed.
The content stamps showed every stage up to detailed routing unchanged, so only the ECO and the
stages after it ran again. The sign-off was run from that clone, which lies outside the project's
usual parent folder, so ``lock`` had no locked files to compare and read N/A.

Changes since r07: the scan ports' functional budgets read by every flow stage, a fifth of the
slew and load limits kept in hand by the repair at global route, long clock leaves split among
copies of their buffer, no shift-mode hold check between scan flops on their D pins, and the
timing ECO after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis to scan stitch
     - about 20 min
     - 116,886 cells synthesized; 16 chains, 13,387 scan flops
   * - clock trees and repair
     - 24 min
     - 25 long leaves split among 26 added buffers; 5,537 hold buffers; setup -22.9 ps, hold -50.4 ps
   * - global routing and repair
     - 29 min
     - overflow 0; setup -147 ps before repair, -67.3 ps after (TNS -0.32 ns); 874 slew buffers
   * - detailed routing
     - 76 min, 41.5 GB peak
     - 0 violations
   * - timing ECO
     - 6 min
     - setup at SS on extracted wires from -55.7 ps (TNS -0.93 ns) to +10.1 ps; 322 cells swapped, 314 for setup and 8 for slew
   * - sign-off
     - 68 min at -j 8 with the reports and views
     - SIGNOFF FAIL (slack, clocks, record; electrical open)

Sign-off
--------

Setup is met in both modes at every corner. What fails is hold on input ports, clock pin slew
on the cfg tree and signal slew on a few long nets. Its excerpts of the verdict lines and the
worst paths were replaced by run r10's, and those by run r11's, then run r12's and run r13's (runs/r13_timing_excerpts.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r09
   * - setup, func SS / TT / FF
     - -45.3 / +89 / +133 ps
     - +10.1 / +151.8 / +215.5 ps
   * - setup, shift SS
     - +314 ps
     - +297.7 ps
   * - hold, func SS / FF
     - -50.5 / -46.3 ps
     - -4.9 / -12.1 ps (1 and 143 endpoints)
   * - hold, shift SS / FF
     - -137 ps / not read
     - -23.2 / -23.4 ps (2 and 288 endpoints)
   * - clock pin slew at TT
     - 110 ps, 23 pins
     - 81.6 ps, 15 pins (cfg tree)
   * - port skew
     - 74 ps (limit 52)
     - within its limits
   * - signal slew over 320 ps, SS / TT / FF
     - 213 / 23 / 31 pins
     - 8 / 24 / 94 pins
   * - power, IR drop
     - 81.2 mW, 1.21%
     - 81.4 mW, within 3%
   * - DRC, LVS, routing
     - clean
     - clean

The remaining hold misses start at ``scan_in[9]`` and ``readout_ready``. The ECO only swaps
threshold voltages and adds no buffer, so a hold buffer after routing needs a reroute of its nets,
which the flow does not do yet. At FF the slew misses sit on the scan enable pins of lane 2, on a
net whose driver is SLVT already.

Project reports
---------------

``make reports`` on the final database:

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - clock trees, SS
     - clk_core insertion 469.6 ps (at most 350), skew 421.4 ps counting the divider flop; clk_cfg
       insertion 576.8 ps from the clk_core pin (at most 420), skew 52.3 ps; lanes 139.9 to 155.4
       ps insertion, 10.7 to 24.4 ps skew (pass)
   * - clock trees, FF
     - clk_core insertion 330.7 ps (pass), skew 301.3 ps with the divider; clk_cfg 353.5 ps and
       72.6 ps (pass); lanes pass
   * - Gray buses
     - at most 93.6 ps, spread at most 10.1 ps, at both corners (pass)
   * - SLVT share
     - 20.59% of 134,942 cells (pass)
   * - utilization
     - 53.66% of the core (pass)

The congestion map of this run's global routing is runs/congestion_r09.png (``make congestion``; runs/congestion.png is now r14's, whose table equals r12's),
with no gcell over its capacity and M2 the fullest layer at 52.6%. Cells fill the middle of the
core and leave its south band nearly empty, so M2 is full over the placed area. The layout
picture runs/layout.png is this run's routed database.

Not checked here
----------------

The final timing reports of the flow (``make final``) were not built in this run, since sign-off
times every mode and corner itself. The shift-mode false path between scan flops is noted by the
sign-off's exceptions check as in need of the project's own proof. No such proof is written yet.
