Run r11: smaller gate groups, leaf balancing and hold swaps after routing
========================================================================

Run r11 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the project beside the
locked limits, with an empty build folder, at 8 threads. The stages ran on the flow files of these
commits, each change landing before the first stage that reads it:

- synthesis to scan stitching: 71e6520 (clock gates copied per group of up to 16 registers within
  30 um);
- clock trees to detailed routing: f63787e (leaf balancing, ``flow/scripts/clock_balance.tcl``;
  global route keeps 10 ps of setup and repairs setup a second time after hold);
- timing ECO to sign-off: f72d5e4 (hold swaps to slower flavours after the setup swaps).

Between them only documents changed, so every stage's inputs at its own commit equal those at
f72d5e4. The make process was stopped once while detailed routing ran, so that the ECO stage
would start from the new Makefile; the router's own process ran on and wrote its database, and
the next ``make signoff`` took it as up to date by the content of its inputs.

Stages
------

.. list-table:: Worst slack at the end of each stage, ps (SS for setup, both corners for hold)
   :header-rows: 1

   * - Stage
     - setup
     - hold
     - elapsed
     - note
   * - timing repair after placement
     - -5.9
     - not timed
     - about 5 min
     - r10: -13.5; 511 clock gates (501 copies)
   * - clock trees
     - -313.2
     - -331.1
     - 436 s
     - 1,149 balancing buffers; leaf spread 124.6 -> 77.8 ps (runs/r11_clock_balance.rst)
   * - repair after the trees
     - -12.2
     - +10.6
     - 2,277 s
     - 6,818 hold buffers (r10: 4,165); 492 setup buffers, 612 cells resized
   * - hold repair in shift
     - +267.7 (shift)
     - +14.7 (shift)
     - 167 s
     - 328 endpoints, 1,033 buffers (r10: 564 endpoints, 2,190 buffers)
   * - global route and its repair
     - -10.6
     - -3.5
     - 3,965 s
     - overflow 0; -119.5 before repair; 364 slew buffers, 443 setup buffers, 302 hold
       buffers; the second setup pass found 13 endpoints and added 4 buffers
   * - detailed route
     - not timed
     - not timed
     - 6,371 s
     - 0 violations after 8 iterations (33,617 after the first), 42.0 GB peak
   * - timing ECO
     - +10.5
     - +11.0 at SS; -3.0 at FF with both corners loaded
     - about 2 min
     - 57 threshold-voltage swaps from -15.2 ps; the hold swaps found no cell to slow on the
       12 paths under 2 ps (6 endpoints), so none were kept

The setup ECO now leaves the 10 ps margin that it aims at (r10: -1.9 ps, no faster flavour left
on the last path). The hold swaps run with both corners loaded, where the divided clock takes
the slow corner's latency at the fast one too, so their six endpoints are not sign-off's figure;
the paths on them hold only RVT cells, registers or clock cells, which the stage leaves alone.

Global routing took 66 minutes against r10's 27, most of it in setup repair from -119.5 ps
(688 endpoints, ``u_matcher.out_tag[19]_reg`` to ``u_matcher.weighted_q[64]_reg``). The same path
reads +10.3 ps on placement parasitics with clock wires on M5. The hold slack at the end of the
stage, -3.5 ps, comes after the incremental reroute that follows the repairs; the second setup
pass itself added 4 buffers.

Clock trees
-----------

.. list-table:: Clock tree report on the final database, ps
   :header-rows: 1

   * - Figure
     - r10 SS
     - r11 SS
     - r10 FF
     - r11 FF
     - limit
   * - clk_core insertion
     - 331.6
     - **384.5**
     - 241.4
     - 266.3
     - 350
   * - clk_core skew
     - 101.6
     - **100.5**
     - 84.3
     - 66.2
     - 80
   * - clk_cfg insertion from the clk_core pin
     - 338.3
     - 342.3
     - 237.7
     - 216.8
     - 420
   * - clk_cfg skew
     - 87.8
     - 31.3
     - 79.9
     - 26.1
     - 80
   * - skew between clk_core and clk_cfg leaves
     - 108.2
     - 73.5
     - 83.6
     - 75.6
     - 80
   * - lane insertion
     - 127.8 to 150.3
     - 127.1 to 149.1
     - 81 to 101
     - 82.7 to 99.7
     - 350
   * - lane skew
     - 12.8 to 24.6
     - 11.1 to 24.2
     - not in r10's record
     - 8.7 to 25.7
     - 80

The balancing met the cfg skew and the skew between the two domains at both corners, and the
core skew at FF. At SS the core leaves spread from 284.0 ps (``u_readout.readout_data[0]_reg``)
to 384.5 ps (``u_matcher.out_clusters_a[98]_reg``), 2,042 of the 11,815 over 350 ps. On the
estimated wires the balancing had put every leaf under 373.5 ps with a spread of 77.8 ps: the
routed clock wires move the leaves by different amounts, so a window drawn on the estimate does
not hold after routing, and the pads that lifted the early leaves to the latest one also lifted
the insertion. The balancing is the third structure after D1 and D2 (runs/r10_clock_tree_structure.rst,
runs/r11_clock_balance.rst); the core insertion and skew at SS stand in signoff/pending.

Reports
-------

Synthesis gave 118,295 cells, as in r10. The Gray buses stay within their bounds (at most 91.2 ps
a bit and 12.5 ps of spread at SS, 46.2 and 6.0 at FF). SLVT is 21.05% of 135,871 cells. The
outline is the frozen 259.2 x 162.0 um (41,990.4 um2) at 54.70% utilization. The four-state
simulation passes.

Sign-off
--------

The verdict reads::

   SIGNOFF FAIL toulonet_pud (not signed off): 25 passed; failed: slack; open: drc, clocks;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack fails on hold at FF alone; drc and clocks are open, each on its pending row. The recorded
figures are in runs/signoff.csv (power 85.9 mW, wire length 1.012 m, 57,050 timed endpoints);
the worst paths, clock tree and Gray bus summaries are cut into runs/r11_timing_excerpts.txt (replaced by run r12's, then run r13's, runs/r13_timing_excerpts.txt) by
``make excerpts RUN=r11``, which also refreshed the sign-off tables of doc/integration.rst. The
stages from the timing ECO to the verdict took 154 minutes, 94 of them in the sign-off command.

Setup is met in both modes at every corner (+10.5 ps at SS in ``func``), where r10 missed by
1.9 ps. Hold misses at FF only: -3.0 ps in ``func`` on 6 endpoints (7.5 ps in all) and -1.6 ps in
``shift`` on 1, all into ``u_matcher.held_hypotheses_q`` from
``u_vertex_tap.entry_hypotheses[592]_reg``; these are the six endpoints that the hold swaps saw
with both corners loaded, so that session's figure was sign-off's here. Signal slew, IR drop,
LVS, equivalence, crossings, the bench on both netlists and mutants pass. DRC has two V1.S.2
markers again, at (215.67, 17.11) and (233.34, 93.25), other places than r10's, in the 89 of 442
windows that the deck ran. Clock pin slew at TT is 155.2 ps at
``u_readout.beat_q[0]_reg/CLK`` on 89 pins (r10: 97.3 ps on 29). The gate copies' own nets no
longer miss; the worst leaf is now the tree builder's ``clkbuf_leaf_141_core_clock``, a BUFx16f
driving 31 pins and 79 fF with gate copies among them, under the 50 um span at which the flow
splits a leaf. It is the same leaf whose gate copy and free registers lay 78 ps apart in the
balancing.
