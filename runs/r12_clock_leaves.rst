Run r12 trials: short, light clock leaves and the hold swaps of launching registers
===================================================================================

Run r11 (commit f72d5e4 for the routing stages) signed off with three classes open: clock pin
slew at TT (155.2 ps at ``u_readout.beat_q[0]_reg/CLK``, 89 pins over the 60 ps limit),
``clk_core`` insertion and skew at SS (384.5 ps and 100.5 ps) and hold at FF (-3.0 ps in func,
-1.6 ps in shift). The trials below read r11's databases and ran the changed stages in a scratch
folder; none of them is a sign-off figure.

Cause of the clock pin slew
---------------------------

Read on r11's final database with sign-off's TT parasitics:

- The 89 pins hang on twelve leaf nets of the tree builder, each driven by a BUFx16f with 18 to
  31 clock pins. ``clkbuf_leaf_141_core_clock`` drives 31 pins over 32.6 x 14.8 um from the
  south-east corner of its group (19 um from the group's centre): 40 ps of slew at the buffer's
  output, 155 ps at the far pin, 31 ps of wire delay.
- Its wire is 34 um of M3, 15 um of M2, 7 um of M4 and 23 um of M6, 3.7 kohm in all, about
  46 ohm/um. The global router holds only the nets between tree buffers to the clock layers
  (M4 to M7); a net that reaches a register clock pin is a leaf and routes on the signal layers
  from M2 up, where the short nets crowd it. Its guides: 47 on M2, 32 on M3, 5 on M4.
- The tree stage estimates every clock wire on M5 (about 19 ohm/um), so the tree builder and the
  balancing saw leaves of 30 pins over 60 um as fast and sharp.
- A gate copy's CLK pin (ICGx8DC) loads its leaf with 4.0 to 6.4 fF, where a register's loads
  0.38 to 0.49 fF.

The global route's own parasitics predict sign-off well enough to judge a tree: on r11's
global-route database they gave 152 ps at ``beat_q[0]`` at TT (sign-off 155.2 ps), 116 pins over
60 ps (sign-off 89), and ``clk_core`` 303.9 to 411.5 ps at SS, 107.6 ps of skew
(sign-off 284.0 to 384.5 ps, 100.5 ps). That estimate reads insertion about 27 ps later than
sign-off, and skew about 7 ps wider.

Trials of the leaves
--------------------

Each trial ran the clock tree stage on r11's stitched database at 8 threads; trial 1 was then
routed globally (no repair) and timed on the global route's parasitics.

.. list-table:: Clock tree stage, SS, balancing estimate (clock wires on M5)
   :header-rows: 1

   * - Trial
     - clusters
     - leaf split
     - leaves split (buffers added)
     - latest before balancing (ps)
     - after balancing (ps)
     - balance buffers
   * - r11
     - 30 pins, 60 um
     - 50 um
     - 17 (17)
     - 368.8
     - 295.7 to 373.5, spread 77.8
     - 1,149
   * - 1
     - 16 pins, 20 um
     - 25 um or 16 pins
     - 227 (227)
     - 339.9
     - 296.2 to 340.3, spread 44.1
     - 1,123
   * - 2 (stopped after the split)
     - 16 pins, 20 um
     - 25 um, 16 pins or weight 40
     - 255 (332)
     - not reached
     - not reached
     - not reached
   * - r12 (run)
     - 16 pins, 20 um
     - 25 um, 20 pins or weight 40
     - 106 (183)
     - see the run record
     - 298.4 to 338.8, spread 40.4
     - 1,005

.. list-table:: Trial 1 on the global route's parasitics, against r11 on the same estimate
   :header-rows: 1

   * - Figure
     - r11
     - trial 1
   * - clock pins over 60 ps at TT
     - 116
     - 4
   * - worst clock pin slew at TT (ps)
     - 152 (``beat_q[0]``)
     - 90 (``beat_q[2]``)
   * - ``clk_core`` arrivals at SS (ps)
     - 303.9 to 411.5
     - 303.3 to 382.9
   * - ``clk_core`` skew at SS (ps)
     - 107.6
     - 79.6
   * - ``clk_core`` to ``clk_cfg`` skew at SS (ps)
     - 84.0
     - 74.3

All four pins of trial 1 over 60 ps hung on one leaf, ``clkbuf_leaf_287_core_clock``: 16 pins
within 5 x 17 um, but eleven of them gate copies, 72.7 fF of pin load against 9.3 fF of wire,
50 ps at the buffer's output and 90 ps at the pins. So the split weighs each pin: a register
counts 1 and a gate copy 13 (its CLK pin's 6.4 fF over a register's 0.49 fF), and a leaf holds at
most a weight of 40. Trial 2 with a limit of 16 pins split 255 leaves, most of them the tree
builder's clusters of 17 pins (its cluster of 16 and one more pin); the run uses a limit of 20.

Not measured before the run: the global route's figures for the weighted split, which r12's own
global route gives. By the 27 ps that the estimate reads late on r11, trial 1 would sign off near
356 ps of ``clk_core`` insertion, over the 350 ps target; that is an estimate, not a measurement.

Hold swaps of launching registers
---------------------------------

r11's hold misses at FF all start at ``u_vertex_tap.entry_hypotheses[592]_reg`` (SDFHx1, LVT)
and pass only RVT cells, so the hold swaps after routing found no cell to slow. The swaps now
take the launching register one flavour slower where no combinational cell is left, if the setup
slack at its output and its data inputs exceeds the 20 ps guard
(``flow/scripts/hold_vt.tcl``). Run as the ECO stage's hold session on r11's routed database and
its extracted wires, at 4 threads:

.. list-table:: Hold swaps on r11, flow timing on the extracted wires
   :header-rows: 1

   * - Pass
     - paths under 2 ps
     - swaps
     - hold at FF (ps)
     - endpoints failing
     - setup at SS (ps)
   * - before
     - 12
     - 0
     - -3.0
     - 6
     - +10.5
   * - 1
     - 12
     - 11 registers
     - -0.6
     - 1
     - +10.5
   * - 2
     - 3
     - 3 registers
     - +2.1
     - 0
     - +10.5

The session times func alone. The shift miss of r11 (``held_hypotheses_q[77]_reg/SI``, -1.6 ps)
starts at the same register; that the swap clears it is expected but was not timed here.

V1.S.2
------

Both of r11's V1.S.2 markers lie on an ICGx8DC gate copy's CLK pin, read from r11's GDS: the
router's own V1 on the pin's M1 tail, 4 nm across and 9 nm up from the V1 that the cell's layout
has under the pin's M2 strap (both on the clock leaf net). The router takes a cut inside its own
net's pin as no neighbour. The global route and detailed route stages now put a V1 obstruction, 5 nm wider on every side,
around each V1 of a clock gate's pins in the database's masters (``flow/scripts/cut_keepout.tcl``,
225 boxes on 30 masters), so that the router's 18 nm to an obstruction stands for the deck's
23 nm to the cut.

Pin access with the keep-outs, run on r11's shift-hold database at 4 threads (11.5 min): no
standard cell pin without access point (``#stdCellPinNoAp = 0``), and every one of the 511 gate
CLK pins keeps an access point on M1. On r11's own global-route database, 127 of those pins had
their preferred access point within 23 nm of one of the pin's cuts (all of them in line with it,
18 nm apart, which V1.S.1 allows; none diagonal); with the keep-outs, none. The markers of r11
were not at preferred access points, so this count does not show that they are gone: only the
sign-off deck on the routed layout shows that.
