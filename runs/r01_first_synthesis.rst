Run r01: first synthesis at full size
=====================================

The first ORFS synthesis of the complete RTL, with ``CANDIDATES`` = 8, the speed-mapped ABC
script at 1039.6 ps and ``LVT RVT SLVT`` cells, gave 185,295 standard cells (16,826 flops) and
22,790 um2 of cell area, against a plan of about 50,000 cells and 8,000 um2. A second synthesis
of slightly later RTL gave 172,774 cells. The floorplan script sized the die from it at 46%
utilization to 302.5 by 187.9 um.

A breakdown of the generic gates before mapping showed where the cells are::

    candidate_builder   2   137,286   66%
    matcher             1    36,316   18%
    sorting_network     2    10,074    5%
    lane_receiver       8     9,817    5%

Timing-driven global placement then ran for 54 minutes, most of it in its first repair pass
over 157,593 pins, and was stopped::

    [INFO GPL-0101]    Iter: 283, overflow: 0.635, keep resizer changes at: 1
            0 |     +0.0% |       0 |        0 |    157593
       125600 |     +1.3% |    3397 |     7595 |     31993
    Command terminated by signal 15

Cause. Each builder's table compaction selects 62 bits per slot from 28 entries, and its compare
uses two 18-bit magnitude compares per entry and lane. The matcher scored two hypotheses a
cycle with 32 scoring units. The builders' 28-entry table does not shrink with ``CANDIDATES``.

Fix. ``CANDIDATES`` was set to 6, the value nearest 50,000 cells. The matcher scores one
hypothesis a cycle (16 units, 4 cycles more latency). The tap table's entries are clock gated
instead of multiplexed. The builder keeps its function and is narrowed: relative 15-bit times,
a running sum per entry instead of four lane times, and a compaction of 31 bits per slot.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - standard cells after synthesis
     - 185,295
   * - flops
     - 16,826
   * - cell area (um2)
     - 22,790
   * - die (um)
     - 302.5 x 187.9
   * - stage reached
     - global placement, stopped
