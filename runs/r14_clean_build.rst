Run r14: one ``make signoff`` from an empty build folder
=========================================================

r14 is the clean build that the release still lacked: a fresh clone of commit dec256b, whose RTL,
constraints, flow and sign-off files equal those of release 1.0 (26c61df), with an empty build
folder, and one command::

    make signoff SIGNOFF_FLAGS=--record

The command started at 22:31 UTC and was stopped during the timing ECO, after about six hours. Its
build folder kept the stage stamps, and the same command, in the same clone path, ran the ECO and
everything after it the next day. It ended in ``SIGNOFF PASS toulonet_pud: 28 passed``, with
results equal to r13's: every database from synthesis to the final one is identical to the one
that the release run built or reused.

Stages rebuilt
--------------

Every stage up to detailed routing ran again from the RTL, at 8 threads, and gave the same
databases as the runs that r13 reused. The databases were compared byte for byte with ``cmp``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Against the earlier runs
   * - synthesis
     - 15 min
     - 
     - netlist and ``1_synth.odb`` identical to r11's, 118,295 cells with the ten macros
   * - floorplan, macros, taps, power grid, scan flops
     - 3.1 min
     - 1.7 GB
     - ``2_1_floorplan.odb``, ``2_4_pdn.odb`` and ``2_5_scan_swap.odb`` identical to r11's
   * - global and detailed placement
     - 4.8 min
     - 1.6 GB
     - ``3_1_global_place.odb`` and ``3_2_detail_place.odb`` identical to r12's
   * - timing repair
     - 10.1 min
     - 1.2 GB
     - ``3_3_repair_timing.odb`` identical to r11's and r12's
   * - scan stitching
     - 0.4 min
     - 0.8 GB
     - ``3_4_scan_stitch.odb`` identical to r11's and r12's
   * - clock trees
     - 7.4 min
     - 2.0 GB
     - ``4_1_cts.odb`` identical to r12's
   * - repair after the trees, hold in shift
     - 39.2 min
     - 3.0 GB
     - ``4_2_cts_repair.odb`` and ``4_3_shift_hold.odb`` identical to r12's
   * - global route with repair
     - 67.9 min
     - 5.1 GB
     - log equal to r12's; the database differs from r12's in a few bytes of stored data, which
       were not traced
   * - detailed route
     - 133.0 min
     - 42.3 GB
     - ``5_2_detail_route.odb`` identical to r12's, 0 violations after the same iterations

r13 started its timing ECO from r12's ``5_2_detail_route.odb``, so the clean build reaches the ECO
with the same database as the release run.

The first command was stopped during the timing ECO's incremental detailed route, after about six
hours, by the end of the session it ran in. The same command, in the same clone path and build
folder, was started again at 04:03 UTC the next day; its stage stamps skipped every stage up to
detailed routing and it ran the ECO and everything after it.

Timing ECO and the stages after it
----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Against r13
   * - extraction, choice of pads, hold at FF in ``func`` and ``shift``
     - 2.3, 3.4, 2.9 and 2.5 min
     - 2.2 GB
     - logs equal to r13's but for the elapsed times: the same 32 pads and the same hold misses
   * - removal, hold pads, upsizing and incremental routing
     - 79.5 min
     - 46.0 GB
     - log equal; detailed route 197, 98, 97, 6, 4, 4 and 0 violations;
       ``5_2_eco_clock.odb`` identical to r13's
   * - extraction, setup and slew swaps, hold swaps, write-out
     - 2.3, 4.4, 6.9 and 0.2 min
     - 3.6 GB
     - logs equal; ``5_2_eco.odb`` identical to r13's
   * - fill, final database, GDS
     - 0.6, 3.5 and 0.8 min
     - 2.3 GB
     - ``5_3_fill.odb``, ``final.odb``, ``final.v`` and ``final.def`` identical; the GDS differs
       from r13's only in the dates of its library and 231 cell headers (232 of 23,716,197
       records, read with a record-by-record comparison); the SPEF files only in their date line
   * - project reports, four-state and scan shift simulations
     - 
     - 
     - the clock sink tables, SLVT share, utilization, scan chain list and DRC reports identical;
       the clock tree and Gray bus logs differ only in the clone path they print; four-state
       pass (12 control outputs known in 400 core cycles), scan shift of the routed netlist pass
       (16 chains)
   * - views
     - 15 min
     - 2.8 GB
     - LEF, netlists, SDC and the ``shift`` Liberty views identical; the ``func`` Liberty views
       hold the same pins and timing groups (compared as sets of groups per pin), with some of
       ``rst_core_n``'s arcs to the lane clocks in another order; the GDS as above

Sign-off
--------

``SIGNOFF PASS toulonet_pud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record`` (sign-off command log, 82 min at ``-j 8``, 06:28 to 07:50 UTC). The 16 figures that
``--record`` wrote to runs/signoff.csv are the same as r13's, digit for digit: setup slack
+10.1 ps and hold slack +2.7 ps, 90.3 mW, 118,285 synthesized cells without the macros, 57,050
timed endpoints. The timing excerpts (runs/r14_timing_excerpts.txt, ``make excerpts RUN=r14``)
equal r13's but for the run's name: the worst setup path, at SS in ``func``, runs from
``g_arm[1].u_builder.added_time_q[3]_reg`` to ``g_arm[1].u_builder.entry_sum_q[179]_reg``.

The sign-off command was then run once more on the same build folder with the release bars
(``signoff run signoff/toulonet_pud.toml -j 8 --release --out build/signoff_release``, 08:04 to
09:25 UTC, started by hand from the clone's root): ``SIGNOFF PASS toulonet_pud: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Under the release bars the ``record``
group compares the run's figures with runs/signoff.csv and passed 18 of 18 items; the mutants
group passed on the design's own bench alone: all mutants 93.3% (28 of 30 caught, at least 85),
control mutants 85% (17 of 20, at least 70). Its survivors are the ones that tb/README.rst
lists: ``lane_reader.sv`` lines 109 and 139, ``readout.sv`` line 140, and ``candidate_builder.sv``
line 534, whose equivalence proof finished in the first sign-off of this run (control 90.0%
there) and ran out of time in this one.

The project's reports on the final database give the figures of runs/r13_closure.rst:
``clk_core`` insertion 334.8 ps at SS and 232.1 at FF, skew 57.4 and 45.7 ps, ``clk_cfg``
insertion 316.2 and 215.5 ps from the ``clk_core`` pin, skew between the ``clk_core`` and
``clk_cfg`` leaves 51.3 and 58.1 ps, Gray bus bit delay at most 92.6 ps at SS and 46.6 at FF,
spread at most 12.4 and 5.9 ps, SLVT share 21.61% of 134,964 cells, utilization 54.81%.
doc/pin_order.rst (``make pin_order RUN=r14``) differs from r13's only in the run's name. The
layout picture, drawn from this run's detailed route with the ``make picture`` commands, is
byte-identical to runs/layout.png; the congestion map's table at global route is identical to
r13's, and runs/congestion.png is now drawn from this run.

Time
----

At 8 threads: synthesis to detailed routing 4 h 41 min (22:31 to 03:12 UTC), and, in the second
invocation, the timing ECO 104 min (79.5 of them in its incremental detailed route, at a peak of
46.0 GB), fill, final database and GDS 5 min, reports and simulations 18 min, views 18 min and the
sign-off command 82 min: about 8 h 30 min of work in all from an empty build folder, not counting
the part of the first ECO that the stop threw away.

What this run shows and what it does not
----------------------------------------

It shows that the committed files of release 1.0 rebuild its signed-off result from an empty
build folder on this machine, at 8 threads, with the same databases at every stage. It does not
show that the flow repeats at another thread count or on another machine: the runs so far were
all made at 8 threads here. The global route database differs from r12's in a few stored bytes
that were not traced; the routed database after it is identical, and so is the congestion
table read from it. The functional Liberty views list some arcs of ``rst_core_n`` in another order
than r13's, so the view writer's order is not stable between runs, although the arcs are the
same.
