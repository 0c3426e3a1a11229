Run r13: clock trim, hold pads and slew upsizing in the timing ECO on r12's routed database; SIGNOFF PASS
=========================================================================================================

r13 starts from r12's routed database (``5_2_detail_route.odb`` of commit 9edfe16, whose flow
files up to detailed routing equal those of r13's commits). A fresh clone at commit 80d221c took
a copy of r12's build folder, and ``make`` reran every stage from the timing ECO on, whose inputs
had changed: the ECO, fill, final database, GDS, the flow's timing reports, the project's reports,
the scan shift simulation and the views. The sign-off command (``signoff run
signoff/toulonet_pud.toml -j 8 --record``) ran on it from commit 26c61df, which changes only the
pending rows and documents after 80d221c. As in r12, the sign-off command and the project's
reports were started side by side by hand with the recipe's own commands.

What r12 left (runs/r12_closure.rst): ``clk_core`` insertion 359.9 ps at SS (at most 350) and
86.4 ps between the ``clk_core`` and ``clk_cfg`` leaves at FF (at most 80), both on registers below
one level-3 tree buffer and behind delay pads from the leaf balancing; hold on one port path,
``scan_in[15]`` to ``u_readout.readout_data[6]_reg/SI``, at FF and TT; one pin over the slew limit
at SS behind an OR5x1 SLVT.

The ECO's steps (doc/physical_design.rst, Routing)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - extraction of r12's routed database
     - read the latest ``clk_core`` sink at 359.9 ps at SS, as sign-off did
     - 2.4 min
   * - choice of pads, SS
     - 32 pads (BUFx2 of all three flavours, 18.3 to 35.2 ps each), predicted sinks 281.5 to
       338.0 ps, none over the 338 ps aim
     - 3.5 min
   * - hold at FF with the pads given no delay, func / shift
     - func: ``u_readout.readout_data[6]_reg/SI`` -16.68 ps,
       ``g_arm[0].u_cluster.out_clusters[64]_reg/SI`` -1.61 ps, ``u_readout.hold_a_q[112]_reg/SI``
       -1.29 ps; shift: the first two at -17.21 and -1.61 ps
     - 3.1 / 2.4 min
   * - removal, hold pads, upsizing and incremental routing
     - 32 pads removed; 5 hold pads (BUFx2 RVT: three on ``readout_data[6]``'s SI, one on each scan
       link), setup at SS 763 to 893 ps on those pins; ``_214673_`` OR5x1 SLVT to OR5x2 SLVT; the
       OR3x1 RVT driver of the other net near the slew limit left to the swaps; total
       displacement of legalization 2.8 um; 30 nets routed again with the hold pads' own nets;
       detailed route 197, 98, 97, 6, 4, 4 and 0 violations over its iterations
     - 82 min, peak 47.0 GB
   * - extraction of the trimmed database
     - 
     - 2.7 min
   * - setup swaps at SS, slew swaps
     - -12.30 to +10.13 ps with 52 swaps; the OR3x1 RVT driver swapped to SLVT; no pin over the
       slew limit after them; hold at SS +14.6 ps
     - 5.3 min
   * - hold swaps, both corners loaded
     - +1.2 to +2.7 ps at FF with no endpoint failing, 2 launching registers swapped to RVT,
       setup unchanged at +10.1 ps
     - 7.7 min

The incremental detailed route visits the whole die in each of its first iterations, and its peak
of 47.0 GB is at the machine's limit: nothing else ran beside it. A first try of the routing step
in a scratch folder, beside the sign-off of r12, was stopped by the kernel for want of memory at
34 GB.

Flow and project reports on r13's final database
------------------------------------------------

The flow's final timing reports (one session per mode and corner, with the corner's own SPEF):
no negative setup or hold slack in ``func`` or ``shift`` at SS or FF.

The project's reports (``make -k reports`` and ``make scan_shift``): Gray bus bit delay at most
92.6 ps at SS and 46.6 at FF, spread at most 12.4 and 5.9 ps; SLVT share 21.61% of 134,964
cells; utilization 54.81%; the scan shift simulation of the routed netlist and the four-state
simulation passed. The clock tree report passed at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (SS / FF)
     - r13 (SS / FF)
     - Limit
   * - ``clk_core`` insertion
     - 359.9 / 259.1 ps
     - 334.8 / 232.1 ps
     - 350 ps
   * - ``clk_core`` skew
     - 75.4 / 67.7 ps
     - 57.4 / 45.7 ps
     - 80 ps
   * - ``clk_cfg`` insertion from the ``clk_core`` pin
     - 314.3 / 214.2 ps
     - 316.2 / 215.5 ps
     - 420 ps
   * - ``clk_cfg`` skew
     - 32.8 / 41.5 ps
     - 32.8 / 41.6 ps
     - 80 ps
   * - skew between ``clk_core`` and ``clk_cfg`` leaves
     - 78.4 / 86.4 ps
     - 51.3 / 58.1 ps
     - 80 ps
   * - lane clocks, worst insertion / skew at SS
     - 155.5 / 30.8 ps
     - 155.3 / 30.6 ps
     - 350 / 80 ps

The latest ``clk_core`` sink, now ``u_matcher.out_clusters_a[98]_reg`` at both corners, came out
3.2 ps earlier than the choice of pads predicted (334.8 against 338.0 ps at SS), and the earliest,
now ``u_readout.beat_q[2]_reg`` at SS, 4.1 ps earlier than the earliest before (277.4 against
281.5 ps), below the 280 ps floor that the choice kept for the sinks below a removed pad; whether
a pad on its path was removed was not traced. ``clk_cfg``'s leaves moved by under 2 ps.

Sign-off
--------

``SIGNOFF PASS toulonet_pud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (sign-off command log, 98 min at ``-j 8``; figures in runs/signoff.csv, excerpts in
runs/r13_timing_excerpts.txt, tables in doc/integration.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - setup, worst of both modes and all corners
     - +10.0 ps (func SS)
     - +10.1 ps (func SS)
   * - hold, worst
     - -12.2 ps (shift FF), -6.4 ps (func FF), -3.0 ps (shift TT), one port path
     - +2.7 ps (func and shift FF)
   * - slew at SS
     - 338.8 ps on one pin (at most 320)
     - met
   * - clock pin slew at TT
     - met
     - met
   * - DRC in the deck's 89 of 442 windows
     - no marker
     - no marker
   * - power, IR drop
     - 90.4 mW, within the limit
     - 90.3 mW, within the limit
   * - cells in the final database
     - 134,991
     - 134,964 (32 pads removed, 5 hold pads added)

The stages before the ECO are not rebuilt in r13: scan stitching and the stages before it are
r11's databases, and the clock trees to detailed routing r12's, each reused because its inputs
hash equal to those of the commit that r13 names. A single ``make signoff`` of that commit from an
empty build folder has not been run; the flow runs at a fixed 8 threads, at which its stages
repeated exactly in the runs before.
