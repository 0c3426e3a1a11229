Run r07: first pass to a routed layout
======================================

The first run of every stage from the frozen RTL to the GDS, with the flow of commit a029c81 at 8
threads, from a build folder whose synthesis and floorplan matched that commit's inputs. It was
taken through whatever each stage left, so that closure can start from facts.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - synthesis
     - about 6 min
     - 116,886 cells (13,395 sequential), 14,607.5 um2; SLVT 22.3%
   * - floorplan to grid
     - 2 min
     - die 259.2 x 162.0 um, 46.0% at the start
   * - placement and repair
     - 5 min
     - setup +6.2 ps, no failing endpoint (ideal clocks)
   * - scan stitch
     - 7 s
     - 16 chains: 8 of 170, 219 (cfg), 7 of 1,686 or 1,687; 13,385 scan flops
   * - clock trees
     - 51 s
     - see below
   * - repair after the trees
     - 18 min
     - setup -25.5 ps, hold -50.4 ps; 5,643 hold buffers
   * - global routing and repair
     - 30 min
     - overflow 0; setup -9.6 ps (TNS -37.5 ps), hold -49.0 ps
   * - detailed routing
     - 78 min, 40 GB peak
     - 36,278 violations after the first iteration, 5,431, 3,925, 97, 18, 13, then 0
   * - fill, extraction, GDS
     - 3 min
     - 597,563 fillers; 1,560,598 vias streamed; no missing wire or cell in the GDS
   * - sign-off
     - 54 min at -j 10
     - SIGNOFF FAIL, see below

Clock trees
-----------

Latency at SS after the tree stage, placement parasitics, from ``report_clock_latency``::

    clk_core   60.24 (divider)    496.22 latency   435.98 skew   (registers from about 380 ps)
    clk_cfg   773.71             903.89 latency   130.19 skew   (source latency 222 to 257 ps)
    clk_rx0   110.53             141.15 latency    30.63 skew
    ...
    clk_rx7   109.66             142.67 latency    33.01 skew

The lane trees meet both targets. clk_core misses its 350 ps insertion, and clk_cfg, counted from
the clk_core pin through the divider, misses its 420 ps by about 480 ps. Its own tree is deep for
219 registers because the tree builder balances the register file's gated branch, and the
divider, though on the core root, still adds 222 ps ahead of it. runs/r06_clock_tree_trials.rst
gives the trials behind the tree settings.

Timing repair
-------------

The repair after the trees opened at -265 ps on the enable of the matcher's pipeline clock gate,
whose clock pin sits near the core root while its enable starts at a leaf::

    0* | ... | -264.900 | -42873.0 | -9718.2 | 556 | u_matcher.u_pipeline_gate.u_cell/ENA
    final | ... | -18.854 | ... | 1 | u_matcher.u_pipeline_gate.u_cell/ENA

Hold repair then inserted 5,643 buffers. Most hold misses were scan paths (QN to SI of
neighbouring flops on different leaves) and the paths out of the divider, which is clocked about
300 ps ahead of the core registers.

Global routing
--------------

The router's congestion table after its last iteration::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              708365        372858           52.64%             0 /  0 /  0
    M3             1106064        453021           40.96%             0 /  0 /  0
    M4             1019194        429277           42.12%             0 /  0 /  0
    M5             1010993        160341           15.86%             0 /  0 /  0
    M6              682629        212498           31.13%             0 /  0 /  0
    M7              689207         16743            2.43%             0 /  0 /  0
    Total          5216452       1644738           31.53%             0 /  0 /  0

No picture of the congestion map was made: OpenROAD's GUI, run offscreen, cannot save an image on
this machine (GUI-0078, failed to write image, in every format tried).

Worst endpoints on global-route parasitics, both corners loaded::

    axi_awready (output)                  407.61  359.59  -48.02 (VIOLATED)   hold
    axi_wready (output)                   407.61  365.83  -41.77 (VIOLATED)   hold
    g_arm[0].u_builder.qualified_count_q[4]_reg/D  1416.05 1425.60  -9.55 (VIOLATED)   setup

The two hold misses are the combinational ready outputs of the AXI4-Lite slave. With both
corners in one session the divided clock's late latency carries the slow corner's delays up to
the divider, so the capture side of this port-to-port path reads 117 ps late at the fast corner.
Sign-off times one corner a session and is the judge here.

Sign-off
--------

``signoff run signoff/toulonet_pud.toml -j 10`` on the routed database and GDS. Its verdict lines
and the worst paths stand in r07_signoff_excerpts.txt. Most failures were rows of the pending
list under which nothing failed any more, so the list was rewritten from this run. What failed
on its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -45.3 ps at SS in ``func`` (83 of 27,518 endpoints, -0.87 ns in all); +89 ps at TT, +133 ps
       at FF, +314 ps in ``shift``
     - the candidate builder's table compares: ``pick_q`` fans out through four BUFx2 levels into
       an AND5x1 at 344 ps of slew, and both clocks sit behind 177 ps of delay buffers
   * - slack, hold in ``func``
     - -50.5 ps at SS, -46.3 ps at FF, ``scan_in[12]`` to the first SI of its chain
     - the scan ports had no functional budget while the flow repaired hold, so nothing padded them
   * - slack, hold in ``shift``
     - -137 ps at SS, 64 to 399 endpoints
     - D pins of the lane synchronizers' first stages and of the flops behind functional inputs,
       which no flop captures while ``scan_en`` is 1
   * - clocks, port skew
     - ``u_trigger.trigger_valid_reg`` 74 ps after the core mean at SS (at most 52 ps)
     - the store word flops at the east edge are the latest leaves of the core tree
   * - clocks, slew
     - 110 ps at TT at ``u_trigger.store_word_a[79]_reg/CLK`` (at most 60 ps), 23 pins
     - one long leaf net at the east edge
   * - electrical, slew
     - 213 pins over 320 ps at SS, worst 433 ps
     - long scan and enable nets that repair after routing did not reach
   * - structure, crossings, sdc
     - unlisted constant outputs and unread inputs, crossing names that matched nothing, scan
       port budgets missing
     - configuration; mended in the configuration and rechecked (below)
   * - record
     - no runs/signoff.csv
     - not recorded yet

Passed on the routed layout: lock, size, design, bench, coverage (99.8% of lines, 99.7% of
branches), mutants (90% and 90%), gatesim on both netlists, equiv, rtl, placement, macros, grid,
routing (no router violation, open or short), antenna (the kit has no antenna rules), power
(81.2 mW), ir (1.21%, 8.4 mV), drc (no violation in the 89 windows that the deck ran on, 42,445
stock-only markers), lvs (metal and vias traced to the cells' pins; the kit has no LVS deck),
corners, parasitics, constrained, exceptions and goals.

The project's reports on the same database: Gray bus bits at most 99.3 ps and 15.5 ps of spread
within a bus at SS (50.0 and 7.3 ps at FF); SLVT 20.3% of 134,797 cells; outline 259.2 x 162.0 um at 1.6:1; the scan shift simulation
shifts all 16 chains through ``final.v``; the clock tree report fails clk_core (insertion 503 ps at
SS and 373 ps at FF, skew 454 ps with the divider and 122 ps without it) and clk_cfg at SS
(577 ps from the clk_core pin), and passes every lane clock (at most 157 ps, skew at most 26 ps).

Not done in this run: an ECO stage on the routed database. The trial of r08 repaired setup on the
extracted wires, but ran out of memory while rerouting, so it is not part of the flow yet.

Recheck of the mended configuration
-----------------------------------

``signoff run ... --only structure,crossings,sdc,slack,clocks,electrical,exceptions,constrained``
on the same layout passed structure (4 constant outputs and 26 unread inputs listed) and
crossings (134 crossings, every one on a listed synchroniser). In ``shift`` the synchronizers'
D pins no longer fail hold, and what remains is -63.6 ps at SS on ``scan_in[12]`` to the first SI
of its chain and -75.8 ps at FF on clk_cfg to clk_core D pins (212 endpoints): in shift mode the
cfg tree starts at its own multiplexer, about 220 ps ahead of where the divider starts it. That
recheck also cut hold from every functional input in ``shift``, which the constrained check
refuses (565 ports timed for setup with hold cut), so that exception was taken out again.
