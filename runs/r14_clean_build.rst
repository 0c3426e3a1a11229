Run r14: one ``make signoff`` from an empty build folder
=========================================================

r14 is the clean build that the release still lacked: a fresh clone of commit dec256b, whose RTL,
constraints, flow and sign-off files equal those of release 1.0 (26c61df), with an empty build
folder, and one command::

    make signoff SIGNOFF_FLAGS=--record

The command started at 22:31 UTC and was stopped during the timing ECO, after about six hours. Its build
folder keeps the stage stamps, so the same command in a clone at the same path reruns the ECO and
what follows it, and this record is completed then.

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

Not yet run
-----------

The timing ECO's first steps (extraction, choice of pads, hold at FF in both modes) ended with
logs equal to r13's, and its incremental detailed route was running when the run stopped. The
fill, final database, GDS, project reports, simulations, views and the sign-off command have not
run.
