Toulonet-PUD physical design
============================

Toulonet-PUD is hardened as one flat ASAP7 block. Synthesis is the stock ORFS step, and every later
stage is a Tcl script of the project in ``flow/scripts/``, run by the root ``Makefile``. Each stage
reads the database of the stage before it and writes its own under ``build/flow/``, so you can
restart from any stage. A stage reruns when the content of one of its inputs changes.

Outline
-------

The outline is a rectangle at 1.6:1, wider than tall. Its core holds the standard cells and the
ten macros at 46% utilization at the first synthesis. The core height is snapped to 2.16 um, a
common multiple of the row height (0.27 um) and the M4 pitch, so that a macro flush with the core
edge has its pins on track. A core margin of 2.16 um surrounds the core, and the east margin grows
to 5.67 um, which brings the die to 1.6:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 259.200 x 162.000 um (41,990.4 um\ :sup:`2`)
   * - Core
     - 251.370 x 157.680 um
   * - Synthesized cells at the outline
     - 116,886 cells, 14,607.5 um\ :sup:`2`, and 10 macros, 3,626.1 um\ :sup:`2`

Floorplan
---------

The floorplan follows the data flow from the north to the south-east.

- North band: eight lane slots of equal width, lane 0 westmost, west of the store column. Each
  slot holds its lane's 34 pins, its clock multiplexer and reset synchronizers, its receiver and,
  flush with the north edge, its ``fakeregfile_32x46``. The macro is mirrored (MY) so that its pin
  face looks east into its own slot, where the receiver and the lane reader sit.
- Middle: the candidate builders, sorting networks, clusterers and the matcher, which the placer
  arranges between the lane band and the south edge.
- East column: the two ``fakeram_256x128`` stand upright, flush with the south edge, their pin
  faces turned towards each other across a 12 um channel that holds the readout. A 14 um strip
  between the column and the east edge keeps room for the output flops.
- Pins: lane data and clocks on the north edge in their slots; the tracker bus in matching bit
  order on the west and east edges; readout and trigger on the east edge; ``clk_core``, the
  resets, the test controls and AXI4-Lite in the south centre; the accept port below the store
  channel.

Every macro has a 2.16 um keep-out. The scripts find macros and pins by query, and
``scripts/check_floorplan.tcl`` holds the placed design to these rules in CI.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 straps run every 5.4 um over the core, and M7 straps
every 10.8 um carry the block's supply pins. Each macro gets M5 straps at a 1.6 um pitch across
its M4 rails. The M6 to M7 vias use a cut pitch of 0.08 um, because the generator's default
spacing of 34 nm is below the 45 nm that the deck asks for.

Scan
----

Every flop is a scan flop (SDFH, whose only output is QN, so each chain stage inverts). The flow
swaps the flops before placement, so that placement and repair see the scan flops, and stitches
16 chains after timing repair, by location.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each (run r06)
   * - 0 to 7
     - ``clk_rx0`` to ``clk_rx7``
     - 170
   * - 8
     - ``clk_cfg``
     - 219
   * - 9 to 15
     - ``clk_core``, seven strips of equal count from west to east
     - 1,686 or 1,687

Each chain is ordered as a U, north along the west half of its area and back along the east
half, so that both ends come out near the scan pins in the south. No chain crosses between clock
trees. A synchronizer's first stage is followed directly by its own second stage, whose scan input
takes the same net as its data input, so the first stage still feeds one flop only, and no chain
ends on a first stage. ``build/flow/reports/scan_chains.txt`` lists every flop with its chain and
position, and ``make scan_shift SCAN_NETLIST=build/flow/final.v`` shifts a pattern through every
chain of a netlist.

The flow reads the functional constraints with ``scan_en`` and ``test_mode`` left free, so that
repair buffers both nets and repairs the scan paths for setup and hold at the functional clocks.
In the functional mode each scan port is timed against the clock of its own chain with 100 ps
outside (``constraints/scan_ports.sdc``), so that the links from ``scan_in`` and to ``scan_out``
keep their setup and hold checks.

Clock trees
-----------

Each of the ten functional clocks has its own tree. Before the trees are built, the flow sets
each test clock multiplexer beside its clock pin and puts a BUFx16f after it, so that the
multiplexer never drives a long wire. The trees use SLVT buffers, with clock wires estimated on
M5, where they are routed.

- The divider flop of ``clk_cfg`` is clocked from the core root buffer, ahead of the core tree.
  Clocked from a leaf, it would start ``clk_cfg`` one whole core insertion later, on top of the
  cfg tree's own. The paths from the divider into the core registers get hold repair.
- The macro clock pins are taken off the nets before the trees are built, since the tree builder
  would give the ten macros a tree of their own, clocked well ahead of the registers. Each pin is
  then hung on a copy of the nearest leaf buffer of its domain, which takes that leaf's input. A
  lane buffer's write clock is on its lane's tree and its read clock on the core tree.
- Clock gates are ICG cells behind the ``clock_gate`` wrapper. The tree builder balances the
  gated branches against the ungated registers by adding delay buffers to the latter.
- The tree builder's leaf clusters can outgrow their diameter. Every leaf net whose pins span
  more than 50 um (half perimeter) is parted by nearest centre into groups of at most 50 um, and
  each group gets a copy of the leaf buffer at its centre, fed from the leaf's input. The level
  count stays the same, and the clock pin slew stays within 60 ps at TT.

Timing repair after the trees reads the constraints as sign-off reads them (``clock_tree_built``
set), so that the port budgets count from each clock's mean arrival, and repairs setup and hold
with the slow and fast corners loaded together.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only cell pins and rails. Global
routing keeps 45% of the M2 tracks, 35% of M3 and 25% of the layers above for the detailed router.
After global routing the flow repairs slew, setup and hold on the global-route parasitics, with a
fifth of the slew and load limits kept in hand for the detours of detailed routing, and reroutes
what moved.

After detailed routing a timing ECO works on the extracted wires. It times the slow corner alone,
as sign-off does, and only swaps cells to faster threshold voltages: first on the paths that miss
setup (10 ps margin), then on the drivers of nets over the slew limit. Every flavour of a cell has
the same outline and pins, so no wire changes, and the stage stops on any other change. Hold
misses and the slew misses whose drivers are SLVT already need buffers, and so a reroute, which
the ECO does not do. The empty sites are filled with filler cells after the ECO.

Hand-off views
--------------

``make views`` writes the block's views under ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``toulonet_pud.gds``, the routed layout merged with the kit's cell layouts (the two SRAM
       models have no layout and stay empty cells)
   * - Abstract
     - ``toulonet_pud.lef``
   * - Timing
     - ``toulonet_pud_MODE_CORNER.lib`` for ``func`` and ``shift`` at the slow and fast corners,
       each written in a session with that corner alone
   * - Netlists
     - ``toulonet_pud.v`` (logic only) and ``toulonet_pud_pg.v`` (with supplies and every cell)
   * - Parasitics
     - ``toulonet_pud_slow.spef`` and ``toulonet_pud_fast.spef``; the kit has one set of
       extraction rules, so both hold the same values
   * - Constraints
     - ``func.sdc`` with ``scan_ports.sdc`` (the scan ports' functional budgets, read after it),
       and ``shift.sdc``, as in ``constraints/``

The SDC files source ``/opt/signoff/sdc.tcl`` for the mean clock arrival that the port budgets
count from. An integrator without that file must replace ``at_mean_arrival`` by the clock and
reference pin that it returns.
