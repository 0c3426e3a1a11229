Toulonet-PUD integration
========================

Toulonet-PUD is one flat ASAP7 hard block, ``toulonet_pud``, that sits between the eight
detector-link deserializers, the tracker merger, the central trigger and the chip's configuration
and test controllers. You place it as one macro, connect it by abutment or short wires on each edge,
and time it with the views below. The function behind the ports is in the interface specification,
and every pin position is in the pin order (Toulonet-PUD pin order), which is generated from the
final database.

Outline and placement
---------------------

The block is a rectangle of 259.200 by 162.000 um. Its core is 251.370 by 157.680 um, with a
margin of 2.16 um on three sides and 5.67 um on the east side. Place it unrotated (R0), so that each
edge faces the neighbour that it was planned for:

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
   * - north
     - the eight deserializers, lane 0 westmost
     - each lane's data, clock and reset, grouped in its own slot of about 23 um
   * - west
     - the tracker merger
     - ``tracker_in``, bit 0 southmost
   * - east
     - the tracker's next stage, the central trigger and the readout
     - ``readout_*`` from the south corner, then ``tracker_out`` at the heights of ``tracker_in``,
       then ``trigger_valid`` and ``trigger_word``
   * - south
     - the configuration master, the accept source and the test controller
     - scan pins, ``clk_core``, resets and test controls near the centre, AXI4-Lite east of them,
       and the accept port further east, under the channel between the two cluster stores

Signal pins are on M5 on the north and south edges (0.192 um pitch) and on M4 on the east and west
edges (0.336 um pitch). ``tracker_out[i]`` leaves at the height of ``tracker_in[i]``, so you can run
the merger's bus straight across the block. ``scripts/pin_order.tcl`` checks this on every database
that it documents.

The abstract view blocks M1 to M7 over the whole outline, so you can route over the block only on
M8 and M9. Inside, signals use M2 to M7, and M1 carries only cell pins and rails.

Views
-----

``make views`` writes the views under ``build/flow/views/``, each from the routed and filled final
database (``final.odb``) of the build. The slow corner is SS (0.63 V, 100 C) and the fast corner FF
(0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - View
     - Made from
     - Limits
   * - ``toulonet_pud.gds``
     - the final DEF, streamed by KLayout with the kit's cell layouts merged in
     - the two SRAM models (``fakeregfile_32x46``, ``fakeram_256x128``) have no layout and stay
       empty cells, which you must replace with the memories' layouts
   * - ``toulonet_pud.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - obstructs M1 to M7 over the whole outline, supply pins included
   * - ``toulonet_pud_func_slow.lib``, ``toulonet_pud_func_fast.lib``
     - OpenROAD's ``write_timing_model`` on the final database with the SPEF of that corner, the
       functional SDC and the scan port budgets, one corner in each session, with the ``clk_cfg``
       ports from a second model of the same session
     - ``clk_cfg`` ports timed from ``clk_core`` (see below), no typical corner
   * - ``toulonet_pud_shift_slow.lib``, ``toulonet_pud_shift_fast.lib``
     - the same, with the shift SDC
     - no typical corner
   * - ``toulonet_pud.v``
     - ``write_verilog`` on the final database, without taps, fill and decap
     - instantiates the two SRAM models, whose views come from the kit
   * - ``toulonet_pud_pg.v``
     - the same, with every cell and the supply connections
     - as above
   * - ``toulonet_pud_slow.spef``, ``toulonet_pud_fast.spef``
     - OpenROAD's extraction of the final database
     - the kit has one set of extraction rules, so both files hold the same values
   * - ``func.sdc``, ``scan_ports.sdc``, ``shift.sdc``
     - copies of ``constraints/``
     - they source the sign-off command's ``sdc.tcl`` (see Ports)

Each Liberty view is written in a session that holds one corner alone, because with both corners
loaded the fast view takes the slow corner's clock-to-output and hides hold misses. The SDC is read
without its ``set_driving_cell``, since ``write_timing_model`` would count the input driver into
every arc and your tool adds it again. The views hold boundary arcs only, with the block's clock
tree propagated, and give the insertion of ``clk_core`` and each lane clock as clock tree path
arcs.

The SRAM macros have a typical view only. The flow and sign-off read it at every corner and derate
its cell delays by 10% (0.90 early, 1.10 late). Every figure on a path that touches a macro is
therefore an estimate, and so are the block's power and IR drop, which take the macros' power from
the specification's figures.

Timing the ``clk_cfg`` ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_cfg`` has no pin, so the functional views refer every port that the block times on it to
the ``clk_core`` pin. These are the AXI4-Lite ports, ``accept_valid``, ``accept_crossing``,
``accept_ready``, ``scan_in[8]`` and ``scan_out[8]``. Their inputs carry ``setup_rising`` and
``hold_rising`` arcs and their outputs ``rising_edge`` arcs, all related to ``clk_core``. Each arc
counts from the ``clk_core`` edge at the pin that raises ``clk_cfg``, through the divider and the
``clk_cfg`` tree, and holds for that edge only. The library's ``comment`` attribute repeats this.

``clk_cfg`` rises on every second rising edge of ``clk_core``, the one at which your logic samples
``cfg_phase`` as 1 (see Clocks). Your master must change its AXI4-Lite and accept outputs only at
such an edge and take the block's outputs only at the next one. Time the ports with a multicycle
of 2 for setup and 1 for hold, so that setup is checked two ``clk_core`` cycles after the launching
edge and hold at the launching edge itself. With ``u_pud`` as your instance of the block:

.. code-block:: tcl

   set cfg_pins [get_pins {u_pud/axi_* u_pud/accept_* u_pud/scan_in[8] u_pud/scan_out[8]}]
   set_multicycle_path -setup 2 -through $cfg_pins
   set_multicycle_path -hold 1 -through $cfg_pins

These lines also cover the combinational arcs from ``axi_awvalid`` and ``axi_wvalid`` to
``axi_awready`` and ``axi_wready``. The ignored inputs (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``,
``axi_wdata[31:12]`` and ``axi_wstrb[3:2]``) reach no register and have no arcs.

``make view_check`` times a top that holds only the view, with the SDC's budgets for these ports,
at both corners, and compares each port's setup and hold slack with flat timing of the final
netlist and SPEF. Flat timing is taken there without derates, because the views are written
without them (see the gaps below). For release 1.0 the view's slack is within 7.5 ps of flat
timing at SS and 2.4 ps at FF, except hold at the outputs, which the views overstate.

Note these gaps before you time with the Liberty views:

- ``write_timing_model`` leaves out the block's on-chip variation derates (5%, and 10% on the
  macros), so every arc is a nominal value at its corner. At the ``clk_cfg`` ports the views read
  up to 44 ps more setup slack and 24 ps more hold slack than the block's sign-off at SS, and
  24 ps and 17 ps at FF. Keep that margin at these ports or time them flat.
- A clock-to-output arc gives the latest change of its output only. The earliest change comes up
  to 127 ps sooner at SS and 80 ps sooner at FF at the ``clk_cfg`` outputs, so hold at the flops
  that take the block's outputs reads too well from the views. Take the earliest change from the
  output budget instead: no output changes before the mean clock arrival at the port registers
  (see Ports).
- The arcs are taken with an ideal transition at every pin. A slow transition at an input or at
  ``clk_core`` lengthens the paths behind it, by up to about 8 ps at SS with a ``BUFx4_ASAP7_75t_R``
  driver.
- The views keep four combinational arcs, from ``axi_awvalid`` and ``axi_wvalid`` to
  ``axi_awready`` and ``axi_wready`` (about 160 ps at SS into a small load). Your master must not
  make either valid depend on either ready.
- The reset pins carry setup arcs to the clocks of their synchronizers. The pins are asynchronous,
  so do not time them as synchronous inputs. Inside, each is bounded to 600 ps from the pin to its
  first synchronizer flop.
- In the functional views ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.

Ports
-----

Every budget counts from the clock edge as it reaches the block's port registers (the mean arrival
over them), except lane data, which counts from its own lane clock at the pin. An input delay is
the part of the cycle that the driver outside may use, and an output delay is the part left to the
receiver outside. Where one figure is given, it is the maximum and the minimum is 0. The mean
arrival of each clock is in the sign-off tables below, so you can balance your launch and capture
flops to it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget (ns)
   * - north
     - ``rx0_data[31:0]`` to ``rx7_data[31:0]``
     - ``clk_rx0`` to ``clk_rx7``
     - input, changing only between 0.2 and 1.4 after its lane clock edge at the pin
   * - west
     - ``tracker_in[255:0]``
     - ``clk_core``
     - input 0.52
   * - east
     - ``tracker_out[255:0]``
     - ``clk_core``
     - output 0.47
   * - east
     - ``trigger_word[127:0]``, ``trigger_valid``, ``readout_data[63:0]``, ``readout_valid``,
       ``readout_last``
     - ``clk_core``
     - output 0.57
   * - east
     - ``readout_ready``
     - ``clk_core``
     - input 0.57
   * - south
     - AXI4-Lite (``axi_*``, 12-bit address, 32-bit data)
     - ``clk_cfg``
     - input 0.83, output 0.83
   * - south
     - ``accept_valid``, ``accept_crossing[11:0]``, ``accept_ready``
     - ``clk_cfg``
     - input 0.83, output 0.83
   * - south
     - ``cfg_phase``
     - ``clk_core``
     - output 0.57
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain clock in ``func``, ``clk_scan`` in ``shift``
     - 0.1 in and out in ``func`` (``scan_en`` at 0), 2.0 in and out in ``shift``
   * - south, north
     - ``rst_core_n``, ``rst_cfg_n``, ``rst_rx0_n`` to ``rst_rx7_n``
     - asynchronous
     - at least 32 ns asserted

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every output drives
4 fF. If your driver is weaker or your wire longer, time that port flat.

``tracker_out`` repeats ``tracker_in`` exactly two ``clk_core`` cycles later. The tracker pipeline
is never reset or gated, so it keeps passing the bus through every reset. The trigger word of a
crossing leaves at most 48 ``clk_core`` cycles after the deskew unit releases that crossing.

The SDC files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which returns the clock and
reference pin of the mean arrival. If you do not have that file, replace each ``at_mean_arrival``
by a ``-clock`` option and a latency that matches the table below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_core``
     - port, south edge centre, from the chip PLL
     - 1.0396 ns (961.9 MHz)
     - main clock
   * - ``clk_cfg``
     - divide-by-2 flop inside, on the core root
     - 2.0792 ns
     - synchronous 2:1 with ``clk_core``, timed with it
   * - ``clk_rx0`` to ``clk_rx7``
     - ports, north edge, each deserializer's recovered clock
     - 3.1191 ns
     - frequency-locked to ``clk_core``/3 with unknown, wandering phase, so asynchronous to
       ``clk_core`` and to each other
   * - ``clk_scan``
     - port, south edge, from the test controller
     - 10.0 ns
     - shift mode only

The lane clocks have a mean period of exactly three ``clk_core`` periods (3.1188 ns). The
3.1191 ns in the table is 320.6 MHz, the period that the constraints use.

``clk_cfg`` has no port. The divider flop is clocked at the root of the core tree, and its generated
clock is defined on the buffer after it (``u_clock_reset.u_cfg_buffer.u_cell/Y``). To let the south
neighbour run its AXI4-Lite master on ``clk_core`` in step with ``clk_cfg``, the block drives
``cfg_phase``, a ``clk_core`` register that is 1 in exactly the core cycles that end on a rising
``clk_cfg`` edge. A ``clk_core`` edge at which your master samples ``cfg_phase`` as 1 is therefore a
rising ``clk_cfg`` edge, and your master should change its AXI4-Lite and accept outputs only at such
edges. A reset of both ``rst_core_n`` and ``rst_cfg_n`` holds the divider at 0 for two core
cycles and then lets it run, so its phase can change. Always follow ``cfg_phase`` rather than
counting cycles. A reset of either domain alone never stops ``clk_cfg``.

In shift mode (``test_mode`` = 1) a clock multiplexer at the root of each of the ten functional
trees selects ``clk_scan``. The core and cfg multiplexers sit beside the ``clk_core`` pin, and each
lane's multiplexer sits beside its lane clock pin, so only ``clk_scan`` crosses the die. The
multiplexers are plain AND-OR cells, so a change of ``test_mode`` can cut or add a clock pulse.

Resets
------

The resets are active low and asynchronous at the pins. Inside, each is brought into every domain
that it clears by two synchronizer flops and one more flop that drives the domain's reset tree and
its port gating. Assert every reset for at least 32 ns, alone or together. That covers ten lane
cycles, so the lane's reset chain, the core's copy of it and the pointer synchronizers in both
directions have all cleared before release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps running
   * - ``rst_core_n``
     - every ``clk_core`` register but the tracker pipeline and ``trigger_word``, the write side of
       every lane, the accept queue
     - register file, AXI4-Lite slave, ``clk_cfg``
   * - ``rst_cfg_n``
     - register file, AXI4-Lite slave, accept queue, readout engine
     - lanes, deskew, arm datapaths, matcher, stores, trigger output
   * - ``rst_rxN_n``
     - lane receiver N and its write pointer, lane reader N in the core and its read pointer
     - every other lane, and the deskew, which sees lane N as unlocked

While a reset holds the logic behind a port, the port's ready and valid outputs are held at 0, so
no transfer is accepted or offered. A transfer that was in progress is lost. Your first transfer
after release may come one cycle of the port's clock after its ready rises.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Held at 0 while
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - ``rst_cfg_n`` is seen on ``clk_cfg``
   * - ``accept_ready``
     - ``rst_cfg_n`` or ``rst_core_n`` is seen on ``clk_cfg``
   * - ``readout_valid``, ``readout_last``
     - ``rst_core_n`` or ``rst_cfg_n`` is seen on ``clk_core``
   * - ``trigger_valid``
     - ``rst_core_n`` is seen on ``clk_core``

Scan
----

Every flop is a scan flop in one of 16 chains, chain N from ``scan_in[N]`` to ``scan_out[N]``. No
chain crosses between clock trees. The flow writes every flop with its chain and position to
``build/flow/reports/scan_chains.txt``, which is the list to hand to your pattern tool. The
counts of release 1.0 below are those of run r09 and, unchanged, of the release run r13 and of
its clean rebuild r14.

.. list-table:: Scan chains of release 1.0
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Output against input
   * - 0 to 7
     - ``clk_rx0`` to ``clk_rx7``
     - 170
     - same polarity
   * - 8
     - ``clk_cfg``
     - 219
     - inverted
   * - 9, 11, 13, 15
     - ``clk_core``
     - 1,687
     - inverted
   * - 10, 12, 14
     - ``clk_core``
     - 1,686
     - same polarity

Release 1.2 (the lane enable ECO with the deskew mend) keeps these chains and stitches its 43 new
flops into four of them. The eight ``LANE_ENABLE`` flops go into chain 8, the eight core copies
of the enable bits go into chains 10 and 11, four in each, and the deskew's 27 new flops go into
chain 10, but two into chain 9. The counts below are those of the ECO's list in run r23. The ECO
writes its own list to ``build/eco/lane_enable/flow/reports/scan_chains.txt``, and that list is the
one for a release 1.2 netlist.

.. list-table:: Scan chains of release 1.2
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Output against input
   * - 0 to 7
     - ``clk_rx0`` to ``clk_rx7``
     - 170
     - same polarity
   * - 8
     - ``clk_cfg``
     - 227
     - inverted
   * - 9
     - ``clk_core``
     - 1,689
     - inverted
   * - 10
     - ``clk_core``
     - 1,715
     - inverted
   * - 11
     - ``clk_core``
     - 1,691
     - inverted
   * - 13, 15
     - ``clk_core``
     - 1,687
     - inverted
   * - 12, 14
     - ``clk_core``
     - 1,686
     - same polarity

The scan flops (``SDFH``) have only an inverting output, so every stage inverts and a chain with an
odd number of flops returns its input inverted. To shift:

1. Keep the resets released and ``clk_scan`` low.
2. Set ``test_mode`` to 1, and ``scan_en`` to 1 a cycle later. Every tree now runs on
   ``clk_scan``, and the clock gates are held open by ``scan_en``.
3. Shift at up to 100 MHz (10 ns). A full load takes as many cycles as the longest chain has
   flops, 1,687 in release 1.0 and 1,715 (chain 10) in release 1.2. ``scan_in`` and ``scan_out``
   are timed against ``clk_scan`` with 2.0 ns in and out.
4. To leave, set ``scan_en`` to 0 first and ``test_mode`` to 0 a cycle later, so that no scan flop
   shifts on the pulse that the return to a functional clock can give. Then assert every reset,
   because every register holds whatever was shifted in.

``make scan_shift`` shifts a pattern through every chain of a netlist with the functional clocks
held still. Only shift is a constrained mode. A capture with ``test_mode`` at 1 and ``scan_en`` at 0
has no SDC and was not timed.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` each come out as 24 straps on M7, 0.544 um wide at a 10.8 um pitch, running the
height of the core. Connect them from your M8 grid with vias onto every strap. Inside, the grid has
M1 and M2 rails, M5 and M6 straps every 5.4 um, the M7 straps, and M5 straps at a 1.6 um pitch
over each macro down to its M4 rails.

The block is held to a static IR drop of 3% per rail, measured with ideal supplies at its M7 pins
(0.7 V at TT) and the workload's activity. The macros are taken at 1.2 mW for each
``fakeregfile_32x46`` and 3.5 mW for each ``fakeram_256x128``, the specification's estimates. Your
grid's drop up to the M7 pins adds to the block's own, so your chip budget must leave the block its
3%.

Sign-off results
----------------

The block is signed off when a whole sign-off run ends in SIGNOFF PASS and the project's own
reports pass. The tables below come from one sign-off run and name it, and
``make excerpts RUN=name`` refreshes them from a newer run. ``runs/NAME_timing_excerpts.txt``
holds that run's worst setup and hold path of each mode and corner, with the clock tree and Gray
bus summaries of the flow's own reports.

.. sign-off tables begin (generated by scripts/timing_excerpts.py, do not edit by hand)

These tables are generated by ``scripts/timing_excerpts.py`` from the sign-off report of run r14.
The run ended in SIGNOFF PASS, without the release bars, with 28 of 34 checks passed.

Worst slack of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - SS
     - +10.1
     - +14.6
   * - func
     - TT
     - +141.4
     - +6.2
   * - func
     - FF
     - +209.5
     - +2.7
   * - shift
     - SS
     - +303.7
     - +11.5
   * - shift
     - TT
     - +369.9
     - +6.2
   * - shift
     - FF
     - +411.0
     - +2.7

Mean clock arrival at the port registers, from which the port budgets count:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_cfg``
     - func
     - 276.8
     - 212.7
     - 179.6
   * - ``clk_core``
     - func
     - 277.9
     - 219.1
     - 188.7
   * - ``clk_rx0``
     - func
     - 109.5
     - 84.9
     - 72.4
   * - ``clk_rx1``
     - func
     - 110.1
     - 84.8
     - 71.7
   * - ``clk_rx2``
     - func
     - 109.8
     - 84.9
     - 72.1
   * - ``clk_rx3``
     - func
     - 110.4
     - 86.4
     - 74.4
   * - ``clk_rx4``
     - func
     - 112.8
     - 86.9
     - 73.3
   * - ``clk_rx5``
     - func
     - 117.4
     - 90.9
     - 77.1
   * - ``clk_rx6``
     - func
     - 120.3
     - 93.6
     - 79.8
   * - ``clk_rx7``
     - func
     - 117.6
     - 91.0
     - 77.1
   * - ``clk_scan``
     - shift
     - 312.8
     - 243.2
     - 206.3

Power is 90.31 mW on the run test=workload (mode func, corner TT), and the static IR drop is 1.18%
on VDD and 1.21% on VSS.

Checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - What failed, or why nothing was judged
   * - bench, clocks, constrained, corners, coverage, crossings, design, drc, electrical, equiv,
       exceptions, gatesim, goals, grid, ir, lock, lvs, macros, mutants, parasitics, placement,
       power, routing, rtl, sdc, size, slack, structure
     - passed
     -
   * - frozen
     - not applicable
     - the configuration freezes nothing
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - rebuilt
     - not applicable
     - no [[rebuilt]] view is listed
   * - levels
     - not applicable
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - not applicable
     - no [[fault]] is listed for this run
   * - record
     - not applicable
     - 16 figures were written to runs/signoff.csv, not compared

.. sign-off tables end

Some limits hold for every run:

- DRC and LVS take the two SRAM models as black boxes with their LEF pins. The kit has no LVS deck,
  so LVS traces the metal and vias to the cell pins and extracts no device.
- Equivalence is proved with ``scan_en`` and ``test_mode`` at 0 only.
- The crossings check sees no crossing inside ``fakeregfile_32x46``, whose two ports take unrelated
  clocks. The Gray coding of the buffer pointers is covered by the testbench and by the Gray bus
  report, which holds each bit to 600 ps and each bus to 150 ps of spread at both corners.
- The slow and fast corners share one set of wire parasitics.
