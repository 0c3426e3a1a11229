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

The tracker pipeline's two stages are fixed before global placement. Each bit's input buffer and
first-stage flop stand in a column 1.9 um deep at the west edge, and its second-stage flop and
output buffer in a column at the east edge (3.2 um deep in the rows where a tap cell stands at
the edge), each in the row that holds its pins. The pins are 0.336 um apart and the rows 0.27 um,
so every bit has a row of its own, within half a row of its pins. The check fails on any of these
cells more than 4 um from its edge, more than half a row off its pins' height, or not fixed.

Global placement spreads the cells at a density of 0.53. It sees 49% of the free core in cells,
and the later stages add about 5 points. The stock 0.60 left the south band of the core empty and
filled M2 over the rest (run r09).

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

.. list-table:: Scan chains of release 1.0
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

Release 1.2 (the lane enable ECO with the deskew mend) stitches its 43 new flops into the chains
of release 1.0 near where they are placed, so that no scan wire crosses the die. The eight
``LANE_ENABLE`` flops go into chain 8 between the two neighbouring flops nearest them, and each
core copy of an enable bit goes ahead of its mark's flop, four in chain 10 and four in chain 11.
The deskew's 27 new flops go ahead of the deskew registers that they stand beside, 25 of them in
chain 10 and two in chain 9.

.. list-table:: Scan chains of release 1.2
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 7
     - ``clk_rx0`` to ``clk_rx7``
     - 170
   * - 8
     - ``clk_cfg``
     - 227
   * - 9
     - ``clk_core``
     - 1,689
   * - 10
     - ``clk_core``
     - 1,715
   * - 11
     - ``clk_core``
     - 1,691
   * - 13, 15
     - ``clk_core``
     - 1,687
   * - 12, 14
     - ``clk_core``
     - 1,686

Chains 8, 9, 11, 13 and 15 hold an odd number of flops in both releases, and chain 10 in release
1.2 only. These return their input inverted, and the others return it with the same polarity. The
longest chain, which sets the length of a full load, has 1,687 flops in release 1.0 and 1,715
(chain 10) in release 1.2.

After stitching, the scan enable is built again as a tree of its own. The buffers that
repair put on ``scan_en`` are removed. Each chain's SE pins, with the clock gates of its flops,
are parted into clusters of at most 30 pins within 40 um, each driven by a BUFx8 at its centre,
and BUFx12 trunk buffers join up to eight nodes within 80 um up to the port buffer. The tree's nets
are dont_touch, so that no later repair rebuilds them. At SS a cluster carries about 60 fF, into
which a BUFx8 rises in about 100 ps, which leaves most of the 320 ps slew limit for routing. In
r09 the lane 2 enable had 83 pins on one net, 14 buffers from the port, and reached 348 ps at FF
after routing.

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
M5, where the nets between tree buffers are routed (the leaf nets are not: see below).

- The divider flop of ``clk_cfg`` is clocked from the core root buffer, ahead of the core tree.
  Clocked from a leaf, it would start ``clk_cfg`` one whole core insertion later, on top of the
  cfg tree's own. The paths from the divider into the core registers get hold repair.
- The macro clock pins are taken off the nets before the trees are built, since the tree builder
  would give the ten macros a tree of their own, clocked well ahead of the registers. Each pin is
  then hung on a copy of the nearest leaf buffer of its domain, which takes that leaf's input. A
  lane buffer's write clock is on its lane's tree and its read clock on the core tree.
- Clock gates are ICG cells behind the ``clock_gate`` wrapper. At detailed placement each gate
  is copied once for each group of up to 16 of its registers within 30 um, and placed at its
  group (511 gates in r11). The copies are ICGx8DC, which costs about what a BUFx16f leaf buffer
  costs into the same load. Groups of 30 within 50 um (r10) gave 97.3 ps of clock pin slew at TT
  on 29 gated pins: the gate is weaker than the leaf buffer, and its net is not split.
  Before the trees are built each gate is taken off its clock net and a placeholder register
  stands at its place, so that the tree builder sees registers only and adds no delay buffers
  (it treats a gate like a macro and delays every free register to match its branch). The gate
  then takes its placeholder's pin, one stage below a leaf buffer (runs/r10_clock_tree_structure.rst).
- The divider, its inverter, the cfg buffer and every test multiplexer are SLVT cells of the
  larger sizes, since they stand ahead of the trees. The root buffer stays LVT: the tree builder
  takes a net already driven by its own root cell as built.
- Leaves are short and light. The global router holds only the nets between tree buffers to the
  clock layers; a leaf net, which reaches register clock pins, routes on the signal layers and
  mostly on M2 and M3, at about 46 ohm/um on r11's extracted wires against M5's 19 that the tree
  stage estimates. r11's leaves of up to 31 pins over up to 35 um gave up to 155 ps of clock pin
  slew at TT (limit 60). The tree builder therefore clusters 16 pins within 20 um, and every leaf
  net is then parted by nearest centre until each group spans at most 25 um (half perimeter),
  holds at most 20 pins and weighs at most 40, a register pin weighing 1 and a gate copy's CLK
  pin 13 (6.4 fF against 0.49 fF). Each group gets a copy of the leaf buffer at its centre, fed
  from the leaf's input, so the level count stays the same. On the global route's parasitics,
  which read r11's sign-off slew within a few picoseconds, the short leaves alone took the pins
  over 60 ps at TT from 116 to 4, all on one leaf with eleven gate copies, which the weight now
  parts (runs/r12_clock_leaves.rst).

The leaves of ``clk_core`` and ``clk_cfg``, which are timed together, are then balanced into one
window of 40 ps below the latest leaf (``flow/scripts/clock_balance.tcl``), at SS on estimated
wires with propagated clocks. The tree builder ends its leaves at different delays, and a gated
register sees the gate as one stage more than a free one. Each round times the trees and gives
every early leaf driver (a leaf buffer or a gate copy) a delay buffer ahead of its clock input:
BUFx2 of the slowest flavour whose delay fits the room under the latest leaf, up to three in a
row when the leaf lies far below. Where a gate copy on the leaf net keeps the subtree late, the
free registers of that leaf get a BUFx12f of their own instead. A pad's delay is first taken
high and then measured from how far the pads of the round before moved their leaves. No pad may
take a leaf past the latest leaf of the first timing. In r11 the spread on estimated wires went
from 124.6 to 77.8 ps in six rounds, with 1,149 buffers; what is left is one leaf whose gate copy
and free registers lie 78 ps apart, and 29 leaves a few picoseconds below the window
(runs/r11_clock_balance.rst). After routing the window did not hold: at SS the ``clk_cfg`` skew
(31.3 ps) and the skew between the two domains (73.5 ps) are met, but the ``clk_core`` leaves
spread over 100.5 ps and end at 384.5 ps, over the 350 ps insertion limit, since the pads that
lifted the early leaves lifted the latest routed ones too (runs/r11_closure.rst). A balancing
that is to hold after routing needs the routed clock wires' delay, or a window drawn under the
insertion limit with the estimate's error taken off. Most of that error was the leaf wires, which
the estimate puts on M5 and the router on M2 and M3; with the short leaves of r12 the balancing
brought the leaves to 298.4 to 338.8 ps (40.4 ps) on its estimate in four rounds with 1,005
buffers, and hold repair after the trees needed 382 buffers, against r11's 6,818.

Timing repair after the trees reads the constraints as sign-off reads them (``clock_tree_built``
set), so that the port budgets count from each clock's mean arrival, and repairs setup and hold
with the slow and fast corners loaded together. A second stage then repairs hold in scan shift
at both corners, with ``constraints/shift.sdc`` alone, where the ports are timed against
``clk_scan``. Most hold buffers go on scan links between flops on different leaves, not on the
divided clock (runs/r10_clock_tree_structure.rst).

Clock insertion budget
----------------------

The specification limits the insertion delay of ``clk_core`` to 350 ps and that of ``clk_cfg``,
counted from the ``clk_core`` pin through the divider, to 420 ps, with at most 80 ps of skew in
every domain. Because ``clk_core`` and ``clk_cfg`` are timed together, the leaves of the two
domains must also lie within 80 ps of each other. The targets hold for late arrivals with the 5%
derate at SS and at FF. SS binds, so the budget is given at SS.

The ``clk_core`` pin sits at the centre of the south edge, and the farthest corner of the core is
285 um from it (Manhattan distance). The tree divides the core into four by four sink regions of
62.8 x 39.4 um, with about 740 registers each, and brings the clock to a tap at the centre of
every region. An H from the die centre gives every tap the same trunk: 81 um from the pin to the
centre and 153 um in four branches, 234 um in all. Below a tap, a row buffer and a leaf buffer
cover the rest of the region (up to 51 um), and each leaf drives a cluster of about 30 registers
within 50 um.

Stage delays
~~~~~~~~~~~~

The stage delays were measured in OpenROAD with the slow Liberty, placement parasitics from
``set_wire_rc -clock`` and the 5% late derate, on chains of SLVT buffers and on a model of the
whole tree on this outline. Note that the estimate applies the clock wire model only to nets of
type CLOCK. The extracted clock nets of run r09 agree with the M5 figures: 46.8 ps for an 86 um
stage with three loads, and 25 to 28 ps for 36 um with two.

.. list-table::
   :header-rows: 1

   * - Buffered route at SS
     - Stage
     - Per um
     - Slew at the next buffer
   * - BUFx12f, 100 um on M5, one load
     - 43.6 ps
     - 0.44 ps
     - 60 ps
   * - BUFx12f, 100 um on M5, two branches
     - 49.6 ps
     - 0.50 ps
     - 67 ps
   * - BUFx16f, 75 um on M5, two branches
     - 40.6 ps
     - 0.54 ps
     - 44 ps
   * - BUFx12f, 100 um on M7, two branches
     - 40.7 ps
     - 0.41 ps
     - 49 ps
   * - BUFx12f, 100 um on M4, two branches
     - 53.2 ps
     - 0.53 ps
     - 74 ps

A clock gate at the leaf level must drive its cluster as fast as a leaf buffer does. The table
gives the delay from the driver's clock input to the last of 30 register clock pins spread over
25 x 20 um, at SS.

.. list-table::
   :header-rows: 1

   * - Leaf driver
     - Delay
     - Slew at the registers
   * - BUFx12f (SLVT), ungated leaf
     - 36.3 ps
     - 46 ps
   * - ICGx1 (RVT), the gate cell of run r09
     - 285.5 ps
     - 588 ps
   * - ICGx1 (SLVT)
     - 191.1 ps
     - 409 ps
   * - ICGx4 (SLVT)
     - 67.0 ps
     - 109 ps
   * - ICGx5 (SLVT)
     - 60.8 ps
     - 90 ps
   * - ICGx8DC (SLVT)
     - 41.1 ps
     - 58 ps

Budget
~~~~~~

.. list-table:: ``clk_core``, from its pin
   :header-rows: 1

   * - Stage
     - Delay at SS (ps)
     - Reason
   * - Port and test multiplexer (AO22x2)
     - 28
     - the SDC's input drive, one root buffer as load
   * - Root buffer (BUFx16f) beside the multiplexer
     - 22
     - drives the trunk and the divider
   * - Trunk from the pin to the die centre, 81 um
     - 51
     - one stage on M5
   * - H from the centre to the farthest tap, 153 um
     - 120
     - four branching stages of 38, 30, 27 and 26 ps
   * - Tap to row buffer
     - 28
     - five row buffers across the region
   * - Leaf buffer (BUFx12f) to its registers
     - 31
     - a cluster of 30 registers
   * - Clock gate in place of a leaf buffer (ICGx8DC)
     - 5
     - gated leaves end 5 ps after ungated ones
   * - Reserve
     - 65
     - detours and extraction against the estimate, clusters up to 50 um across, macro clock pins
   * - Total
     - 350
     - the specification's limit

.. list-table:: ``clk_cfg``, from the ``clk_core`` pin
   :header-rows: 1

   * - Stage
     - Delay at SS (ps)
     - Reason
   * - Port, test multiplexer and root buffer of ``clk_core``
     - 50
     - as above
   * - Wire to the divider's clock pin
     - 3
     - divider beside the root buffer
   * - Divider clock-to-output and cfg buffer (SDFHx1, BUFx4, SLVT)
     - 79
     - one flop and one buffer
   * - cfg multiplexer and cfg root buffer (AO22x2, BUFx16f, SLVT)
     - 49
     - as for ``clk_core``
   * - Trunk to the register file tap, 132 um
     - 77
     - two stages on M5
   * - Copied clock gates (ICGx8DC) to their registers
     - 34
     - the tap drives the gates directly, since 219 registers need no row level
   * - Reserve
     - 128
     - see below
   * - Total
     - 420
     - the specification's limit

The model of this tree on the r09 outline (12,000 registers, one gated leaf in 25) puts the
``clk_core`` registers at 274 to 285 ps at SS and 188 to 197 ps at FF, with 11 ps of skew. Its
``clk_cfg`` registers lie at 234 to 292 ps at SS. The reserve of ``clk_cfg`` cannot all be spent,
because its leaves must end within 80 ps of the earliest ``clk_core`` leaf (about 354 ps at SS).
In the model the AXI slave beside the root ends 51 ps before the latest core leaf, within the
target, and a buffer on that branch brings it closer.

Run r09 against the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest sink of each clock in run r09, at SS with extracted parasitics (the paths are kept in
``runs/r09_clock_path.txt``):

.. list-table:: ``clk_core``, ``g_lane[6].u_buffer.u_macro/rclk``
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Run r09 (ps)
   * - Port and test multiplexer
     - 28
     - 25.6
   * - Root buffer
     - 22
     - 21.8
   * - Pin to the die centre
     - 51
     - 219.1, ten delay buffers (182.2) and two tree buffers over 75 um
   * - H to the tap
     - 120
     - 115.1 in four levels, the last driving 18 loads (88.7 fF) at 72.6 ps slew
   * - Tap to row buffer
     - 28
     - none
   * - Leaf buffer or clock gate
     - 36
     - 88.0, a copy of a leaf buffer at the macro, reached over 46.4 ps of wire
   * - Reserve
     - 65
     -
   * - Total
     - 350
     - 469.6

.. list-table:: ``clk_cfg``, ``u_readout.queue_q[15]_reg/CLK``
   :header-rows: 1

   * - Stage
     - Budget (ps)
     - Run r09 (ps)
   * - Port, test multiplexer and root buffer of ``clk_core``
     - 50
     - 47.4
   * - Wire to the divider's clock pin
     - 3
     - 0.8
   * - Divider and cfg buffer
     - 79
     - 147.1, SDFHx1 (LVT) 71.5, an INVx1 (RVT) 32.0 and BUFx4 (RVT) 43.6
   * - cfg multiplexer and cfg root buffer
     - 49
     - 65.2, AO22x2 (RVT) and BUFx16f (LVT)
   * - Delay buffers
     - 0
     - 256.1, fourteen delay buffers and one tree buffer after the cfg root
   * - Trunk to the tap
     - 77
     - 22.0
   * - Leaf buffer or clock gate
     - 34
     - 38.2
   * - Reserve
     - 128
     -
   * - Total
     - 420
     - 576.8

In ``clk_core`` the excess over the limit is 119.6 ps, and most of it lies between the pin and
the die centre, where ten delay buffers and two tree buffers take 219 ps against a budget of 51.
The tree builder adds the delay buffers to hold the ungated registers level with the branches
behind the nine clock gates of ``clk_core``. Each gate is one ICGx1 (RVT) per enable, driving a
subtree of three or four levels, and the matcher pipeline gate alone takes 104.6 ps at 208 ps of
output slew. The balance is coarse: the earliest leaf is a gated matcher register at 385.0 ps, the
latest register ends at 462.8 ps and the latest lane buffer read clock at 469.6 ps, which is the
84.6 ps of core skew. The read clocks lose another 52 ps at the leaf. Each hangs on a copy of a
leaf buffer placed at the macro pin and fed from a level-four net with 18 loads, and the copy
costs 88 ps against the 36 ps budgeted for a leaf.

In ``clk_cfg`` the excess is 156.8 ps. Fourteen delay buffers after the cfg root hold the ungated
cfg registers level with the register file, which lies north-west of the centre behind a single
ICGx1 (117.2 ps at 263 ps of output slew) placed beside the AXI slave in the south. They
overshoot: the gated registers lie at 524.5 to 527.6 ps and the ungated at 569.1 to 576.8 ps.
The divider stage and the cfg multiplexer use RVT and LVT cells and an extra inverter, and take
212 ps where the budget's SLVT cells take 128. The cfg leaves end 191.8 ps after the earliest core
leaf, so the pair also misses its skew target.

The budget implies this structure:

- A trunk on M5 to M7 from the pin to the die centre, then an H to a tap at the centre of every
  sink region, of equal length to every tap and with no delay buffer above the taps. On M7 the
  trunk is about a fifth faster than on M5.
- Clock gates copied per group of about 30 registers and placed at the leaf level in place of the
  leaf buffer, each sized to cost what the leaf buffer costs (ICGx8DC in SLVT for 30 registers).
  Gated and ungated leaves then balance without delay buffers. Note that the copied gates of
  trial C in Run r06: clock tree trials came with 12,766 hold buffers against 5,643, so hold repair
  must be watched.
- The divider at the root, clocked from the core root buffer, with SLVT cells for the divider, the
  cfg buffer, the cfg multiplexer and the cfg root buffer. The cfg tree has three taps (the AXI
  slave, the readout and the register file) and no row level, so its leaves land among the core
  leaves.
- Each macro clock pin on a leaf buffer beside the macro, fed from a row buffer of its region, so
  that a macro is clocked like the registers around it.

When you change the trees, compare the worst clock path of each domain with these rows.

Insertion and skew report
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree_report.tcl`` checks the targets, once per corner in ``make reports``, and
exits with an error on any miss. It measures the skew of each domain over its leaves, which are
the register and macro clock pins. A register in the fan-in of a generated clock's root (the
divider ``u_clock_reset.divider_q_reg``) belongs to that clock's trunk. Its delay counts in the
``clk_cfg`` insertion, and it is no leaf of ``clk_core``. The report also gives the delay of the
divider stage and the skew between the leaves of ``clk_core`` and ``clk_cfg``, which is the
largest difference between a leaf of one domain and a leaf of the other.

.. list-table:: Run r09, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Target (ps)
   * - ``clk_core`` insertion
     - 469.6
     - 330.7
     - 350
   * - ``clk_core`` skew
     - 84.6
     - 94.7
     - 80
   * - ``clk_cfg`` insertion from the ``clk_core`` pin
     - 576.8
     - 353.5
     - 420
   * - ``clk_cfg`` skew
     - 52.3
     - 72.6
     - 80
   * - Skew between ``clk_core`` and ``clk_cfg`` leaves
     - 191.8
     - 117.5
     - 80
   * - Divider stage, divider clock pin to ``clk_cfg`` root
     - 147.1
     - 72.1
     -
   * - Lane clock insertion
     - 139.9 to 155.4
     - 85.8 to 100.9
     - 350
   * - Lane clock skew
     - 10.7 to 24.4
     - 8.6 to 23.2
     - 80

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only cell pins and rails. Global
routing keeps 45% of the M2 tracks, 35% of M3 and 25% of the layers above for the detailed router.
After global routing the flow repairs slew, setup and hold on the global-route parasitics, with a
fifth of the slew and load limits kept in hand for the detours of detailed routing, and reroutes
what moved. Setup keeps 10 ps there, and a second setup pass follows the hold repair; in r11 it
found 13 endpoints and added 4 buffers, and the stage ended at -10.6 ps of setup and -3.5 ps of
hold after the incremental reroute. A last hold pass, which may not take setup below zero, now
follows the second setup pass.

Both V1.S.2 markers of r11 were the router's own V1 on the M1 tail of an ICGx8DC CLK pin, 10 nm
corner to corner from the V1 that the cell's layout has under the pin's M2 strap: the technology
LEF gives the router 18 nm between cuts, the deck wants 23 nm corner to corner, and the router
takes a cut inside its own net's pin as no neighbour. The global and detailed route stages put a
V1 obstruction, 5 nm wider on every side, around each V1 of a clock gate's pins in the
database's masters (``flow/scripts/cut_keepout.tcl``); the kit's files are not changed.

After detailed routing a timing ECO works on the extracted wires, in sessions that each load one
corner and one mode as sign-off does, unless said otherwise.

The clock trim comes first (``flow/scripts/eco_clock_select.tcl``, ``eco_clock_hold.tcl`` and
``eco_clock.tcl``). The leaf balancing pads early leaves on placement parasitics, and after routing
some padded leaves come out late instead: in r12 every ``clk_core`` sink over 340 ps at SS lay
below one level-3 tree buffer whose level-5 and level-6 buffers stand at the east edge of their
octant while most of their leaves lie 25 to 40 um west, and the latest sink (359.9 ps against the
350 ps target) sat behind two pads of about 21 ps each (runs/r12_closure.rst). At SS the first
session takes pads off the late leaves: the latest sink first, the pad nearest to it on its clock
path, as long as no sink below the pad would end before 280 ps (about the earliest leaf of both
domains), until no sink is over 338 ps. Each pad's shift is read as the arrival at its loads less
the arrival at its input, less a tenth for the wire that its loads then hang on. On r12's routed
database this chose 32 pads and predicted 281.5 to 338.0 ps. The second session, one per mode at
FF, gives those pads no delay (``set_assigned_delay``), which stands for their removal, and lists
every data endpoint under 2 ps of hold. The third session removes the pads (each pad's loads move
to its input net) and puts RVT BUFx2 hold pads ahead of each listed endpoint, taken at 10 ps each
at FF and 32 ps at SS, up to three and only where the endpoint's setup slack at SS covers them,
aiming at 5 ps of hold. It also gives the driver of each net over the slew limit that is SLVT
already the next stronger size of its cell. Only the new and resized cells are legalized, every
other cell being locked, and the changed nets are routed again incrementally; the session stops
on an unrouted net or on any routing violation. On r12's database the hold session found one
port path (``scan_in[15]`` to ``u_readout.readout_data[6]_reg/SI``, -16.7 ps in func and -17.2 ps
in shift, where sign-off had read -6.4 and -12.2 ps) and two scan links that the trim takes under
2 ps, and the slew check one OR5x1 SLVT (338.8 ps at SS against 320). The incremental detailed
route runs over the whole die in each of its first iterations, at a full route's memory (42 GB at
8 threads), so nothing else may run beside it.

On the trimmed database the ECO then swaps cells to faster threshold voltages: first on the paths
that miss setup (10 ps margin), then on the drivers of nets over the slew limit. A further session
loads both corners and swaps cells on the paths under 2 ps of hold at FF to slower flavours
(SLVT to LVT, LVT to RVT), the cell with the most setup slack on each path, if it keeps 20 ps
(``flow/scripts/hold_vt.tcl``). Where a path has no combinational cell left to slow, its
launching register becomes one flavour slower, if the setup slack at its output and at its data
inputs keeps 20 ps; on r11's routed database this took hold at FF from -3.0 to +2.1 ps with 14
register swaps, setup unchanged (runs/r12_clock_leaves.rst). Its swaps are kept only if the worst
hold slack improves and setup gets no worse. With both corners loaded the divided clock takes the
slow latency at FF too, so its hold figure is not sign-off's. Every flavour of a cell has the same
outline and pins, so no wire changes, and these sessions stop on any other change. In r11 the
setup swaps took -15.2 to +10.5 ps (57 cells). An earlier trial that routed 402 hold buffers in one
session did not converge in an hour (runs/r10_hold_eco_trial.rst); the clock trim routes a few
dozen nets. The empty sites are filled with filler cells after the ECO.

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
