Run r06: clock tree trials
==========================

The first trees were built on copies of placed databases (r05's, then the one of commit 15f1f31)
to choose how the trees are rooted and which buffers they use. Each trial ran the clock tree stage
alone, and the last one also its repair, at 4 threads. Latencies are at SS with placement
parasitics and clock wires estimated on M5.

The first trial, with the stock root and LVT buffers, put the core registers at 526 to 562 ps.
Its worst clock path showed the cause at the root::

     3   18.5  289.1  161.2  199.8 ^ _213952_/Y (AO21x1_ASAP7_75t_R)      core test multiplexer
               289.1    0.3  200.2 ^ delaybuf_2_clk_core/A (BUFx12_ASAP7_75t_L)

The synthesized multiplexer drove some 100 um of wire to the tree's first buffer with 289 ps of
slew, and clk_cfg lost another 216 ps in its own multiplexer the same way. Two fixes followed: the
multiplexer became kit cells behind its wrapper (commit 15f1f31), and the clock tree stage now
sets each multiplexer beside its clock pin with a BUFx16f right after it. The divider was moved
to the core root in the same step, so that clk_cfg does not start a whole core insertion late.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - clk_core latency (ps)
     - clk_cfg latency (ps)
     - Lane latency (ps)
     - Worst setup before repair (ps)
   * - 1
     - stock root, LVT buffers
     - 164 to 562
     - 802 at the worst register
     - 116 to 159
     - -519
   * - 2
     - strong root buffer, divider on the root, LVT buffers
     - 60 to 530
     - 605 to 733
     - 127 to 157
     - -547
   * - A
     - as 2, SLVT buffers, clusters of 30 within 60 um
     - 60 to 474
     - 594 to 707
     - 111 to 141
     - -489
   * - B
     - as A with level balancing
     - same as A
     - same as A
     - same as A
     - -489
   * - C
     - as A, each clock gate copied per group of 32 registers
     - 60 to 434
     - 603 to 714
     - not read
     - -1,193 (unbuffered enable nets), -7.2 after setup repair

The lowest latency of clk_core is the divider on the root; the registers of trial A lie between
466 and 515 ps, with 25 delay buffers that the tree builder added to bring the ungated registers
level with the gated ones. Level balancing (B) changed nothing. The SLVT buffers (A) took about
50 ps off, and the flow keeps them.

Copying the clock gates (C) brought each gate down to the leaves of the main tree, which cut the
setup miss on the matcher's gate enable from -18.9 to -7.2 ps after setup repair. Hold repair
then needed 12,766 buffers, against 5,643 for the same stitched netlist without copies (run r07),
and left setup at -46 ps. The flow does not copy the gates.

Not solved by any trial: clk_core stays above its 350 ps insertion target, and clk_cfg, counted
from the clk_core pin, stays far above 420 ps. Each gated branch costs its gate and a subtree
below it, and the tree builder delays every ungated register to match.
