Toulonet-PUD interface
======================

This document gives what you see at the ports and registers of ``toulonet_pud``, with the outcome
wherever two requests meet on one address or resource. Word formats and the function behind
them are in the specification.

Ports
-----

Input and output delays count from the mean clock arrival at the port registers, except lane data,
which counts from its own lane clock pin. Where one delay is given it is the maximum and the
minimum is 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Timing (ns)
     - Function
   * - ``clk_core``
     - in
     - 1
     - south
     - 
     - 1.0396 period
     - core clock
   * - ``rst_core_n``, ``rst_cfg_n``
     - in
     - 1
     - south
     - async
     - 32 ns minimum
     - core and cfg resets, active low
   * - ``clk_rxN`` (N = 0 to 7)
     - in
     - 1
     - north
     - 
     - 3.1191 period
     - recovered clock of lane N
   * - ``rst_rxN_n``
     - in
     - 1
     - north
     - async
     - 32 ns minimum
     - lane N reset, active low
   * - ``rxN_data``
     - in
     - 32
     - north
     - ``clk_rxN``
     - 0.2 min, 1.4 max from the pin
     - lane N words
   * - ``tracker_in``
     - in
     - 256
     - west, bit 0 southmost
     - ``clk_core``
     - 0.52
     - merger bus
   * - ``tracker_out``
     - out
     - 256
     - east, at the heights of ``tracker_in``
     - ``clk_core``
     - 0.47
     - ``tracker_in`` two cycles later
   * - ``trigger_word``, ``trigger_valid``
     - out
     - 128, 1
     - east
     - ``clk_core``
     - 0.57
     - one word per crossing
   * - ``readout_data``, ``readout_valid``, ``readout_last``
     - out
     - 64, 1, 1
     - east
     - ``clk_core``
     - 0.57
     - readout stream
   * - ``readout_ready``
     - in
     - 1
     - east
     - ``clk_core``
     - 0.57
     - readout stream
   * - ``axi_*``
     - both
     - 
     - south
     - ``clk_cfg``
     - 0.83 in and out
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``accept_valid``, ``accept_crossing``
     - in
     - 1, 12
     - south, below the store channel
     - ``clk_cfg``
     - 0.83
     - accept of one crossing
   * - ``accept_ready``
     - out
     - 1
     - south
     - ``clk_cfg``
     - 0.83
     - accept queue has room
   * - ``cfg_phase``
     - out
     - 1
     - south
     - ``clk_core``
     - 0.57
     - 1 in the core cycle that ends on a rising ``clk_cfg`` edge
   * - ``clk_scan``, ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - 
     - 10.0 period
     - scan clock and controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - south
     - ``clk_scan``
     - 2.0 in and out
     - 16 scan chains

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp[1:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. Protection bits are
not used.

In functional mode ``test_mode`` and ``scan_en`` must be 0. In scan shift both are 1 and
``clk_scan`` clocks every flop, and every other data port is timed against ``clk_scan`` with
2.0 ns in and out.

Every input, clocks included, is taken as driven by a ``BUFx4_ASAP7_75t_R``, and every output
drives 4 fF, which covers a short wire to the neighbouring block's first cell.

Reset gating of the ports
-------------------------

.. list-table::
   :header-rows: 1

   * - Outputs
     - Forced to 0 while
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - the cfg reset is seen on ``clk_cfg``
   * - ``accept_ready``
     - the cfg or the core reset is seen on ``clk_cfg``
   * - ``readout_valid``, ``readout_last``
     - the core or the cfg reset is seen on ``clk_core``
   * - ``trigger_valid``
     - the core reset is seen on ``clk_core``

A transfer that was in progress when its port was forced low is lost: an AXI response or a
readout event is not given after the reset. An accept that was queued is dropped by either reset.

Registers
---------

Registers are 32 bits wide at word addresses. Bits that are not listed read 0. All fields reset
to the values given when ``rst_cfg_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x000``
     - ``IDENTITY``
     - RO
     - ``[31:0]`` 0x54500001
     - 
   * - ``0x004``
     - ``SIZE``
     - RO
     - ``[3:0]`` ``CANDIDATES``
     - 
   * - ``0x010`` + 4N
     - ``LANE_OFFSET_N`` (N = 0 to 7)
     - RW
     - ``[9:0]`` offset subtracted from lane N's hit times
     - 0
   * - ``0x030``
     - ``COINCIDENCE_WINDOW``
     - RW
     - ``[8:0]``
     - 164
   * - ``0x034``
     - ``MIN_PLANES``
     - RW
     - ``[2:0]``
     - 3
   * - ``0x038``
     - ``CLUSTER_WINDOW``
     - RW
     - ``[8:0]``
     - 295
   * - ``0x03C``
     - ``COST_WEIGHTS``
     - RW
     - ``[3:0]`` weight of z, ``[11:8]`` weight of time
     - z 4, time 2
   * - ``0x040``
     - ``UNPAIRED_COST``
     - RW
     - ``[11:0]``
     - 1000
   * - ``0x044``
     - ``LANE_ENABLE`` (added in release 1.1)
     - RW
     - ``[7:0]`` lane N takes part when bit N is 1
     - 0xFF
   * - ``0x080``
     - ``LANE_STATUS``
     - RO
     - ``[7:0]`` locked (the receiver's lock, before the enable), ``[15:8]`` joined
     - 0
   * - ``0x084``
     - ``RELEASED``
     - RO
     - ``[15:0]`` crossings released, wrapping
     - 0 at core reset
   * - ``0x088``
     - ``MISSING``
     - RO
     - ``[15:0]`` lane-missing marks of enabled lanes, wrapping
     - 0 at core reset
   * - ``0x08C``
     - ``LOST``
     - RO
     - ``[15:0]`` candidates lost, ``[31:16]`` clusters lost, both arms, wrapping
     - 0 at core reset
   * - ``0x090``
     - ``ABSORBED``
     - RO
     - ``[15:0]`` candidates absorbed by a carried cluster, both arms, wrapping
     - 0 at core reset

The status registers are counted on ``clk_core`` and read directly on ``clk_cfg``, since the two
clocks are timed together.

Transfers
---------

AXI4-Lite. A write is taken when ``axi_awvalid`` and ``axi_wvalid`` are both high and no write
response is pending. ``axi_awready`` and ``axi_wready`` rise together for that one cycle, the
register is written at that edge with ``axi_wstrb`` applied by byte, and ``axi_bvalid`` rises in
the next cycle. A read is taken when ``axi_arvalid`` is high and no read response is pending, and
``axi_rvalid`` rises in the next cycle with the data. Both responses are held until their ready.
A response is pending up to and including the cycle of its handshake. A write to a read-only or
unmapped address, or a read of an unmapped one, answers ``SLVERR`` (``2'b10``) and changes
nothing. Other accesses answer ``OKAY``. Address bits ``[1:0]`` are ignored.

Accept. An accept is taken at a ``clk_cfg`` edge with ``accept_valid`` and ``accept_ready`` high.
``accept_ready`` is low while the four-entry queue is full. A queue entry is freed at the first
``clk_cfg`` edge after its last beat is taken, and ``accept_ready`` rises then if it was low.

Readout. A beat is taken at a ``clk_core`` edge with ``readout_valid`` and ``readout_ready``
high. ``readout_data`` and ``readout_last`` hold while ``readout_valid`` is high and
``readout_ready`` low. ``readout_ready`` may stay low for any time.

Trigger. ``trigger_valid`` is high for one ``clk_core`` cycle per crossing, and
``trigger_word`` holds its value until the next one. There is no backpressure. ``trigger_word`` is
not reset and keeps the last word through a core reset until the next ``trigger_valid``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read of one register taken at the same edge
     - the read returns the value before the write
   * - AXI write of a configuration register in the middle of a crossing
     - the crossing keeps the copy taken at its release, and the new value applies from the next
       release on
   * - store write and readout read of the same store in one cycle
     - the write wins, and the read is issued in the next cycle without a write
   * - accept for a crossing not yet written (1 to 16 ahead of the last written)
     - waits until it is written, then answered
   * - accept for a crossing more than 16 ahead of the last written
     - answered at once with no data
   * - accept for a crossing that was overwritten, skipped or never written since the last core
       reset
     - answered with no data, decided on the words read
   * - accepts queued while a readout event waits on ``readout_ready``
     - queued up to four, then ``accept_ready`` falls. Accepts are answered in order
   * - full lane buffer at a header
     - the whole frame is dropped, the next written header says so, and the lane is marked missing
       for that crossing
   * - lane that loses lock or misses four releases in a row
     - leaves. Its bit in ``trigger_word[115:108]`` is 1 from the first missed crossing on
   * - lane that locks
     - joins at the first release whose crossing its head group holds complete, after at most one
       pause of up to 48 cycles while another lane is joined. A lane enabled again by
       ``LANE_ENABLE`` joins the same way
   * - locked lane whose head group is complete and labelled later than E+1
     - the group is discarded at the next release, whether the lane is joined or not, so it never
       blocks the lane's buffer
   * - ``rst_rxN_n`` whose core copy arrives while lane reader N reads the records of a release
     - the reads end first, so the lane is read whole at that crossing and marked present. The reset
       takes effect at most 8 core cycles late, and the lane is missing from the next release on
       until it joins again
   * - tracker hypothesis words for two crossings with equal low two bits inside the window
     - the later word replaces the earlier one
   * - ``LANE_ENABLE`` bit cleared by a write taken at the ``clk_cfg`` edge that begins the core
       cycle of a release check (added in release 1.1)
     - the check uses the new value. The lane is not read and is marked missing at that release,
       and it leaves. Its mark is not counted in ``MISSING``, because the bit is already 0 in the
       cycle of the release
   * - ``LANE_ENABLE`` bit set by a write taken at the ``clk_cfg`` edge that begins the core cycle
       of a release check (added in release 1.1)
     - the lane is not read at that release, because its class was taken in the cycle before. It
       joins later as a lane that has just locked
   * - ``LANE_ENABLE`` cleared for a lane that its receiver has unlocked or that a lane reset holds
     - no change: the lane is already handled as unlocked
   * - every joined lane leaves, by a lock loss, a ``LANE_ENABLE`` write or a lane reset, in the
       cycles before a release at which another lane joins (added in release 1.3)
     - if E is still valid in the cycle of the release, the lane is read, joins and keeps E. If E
       has already stopped being valid, the lane is not read there, every lane is marked missing,
       and the lane joins once E has been loaded again from the headers
   * - ``rst_cfg_n`` while lanes are disabled (added in release 1.1)
     - ``LANE_ENABLE`` is 0xFF from the ``clk_cfg`` edge at which the synchronized cfg reset
       reaches the register file. Each locked lane then joins as a lane that has just locked,
       while the datapath keeps running
