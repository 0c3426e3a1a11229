Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named as in the testbench guide
(``+test=NAME``). Rows S1 to S4 come from a second reading of the plan, rows D1 to D9 from a
reading of the deskew rules of release 1.1 after the deskew mend, and rows D10 and D11 from a
reading of release 1.2's early release rule, worked by hand through the RTL. Row D10 was then
driven by a bench run, and row D11 was not simulated. Row D12 comes from ``LANE_ENABLE`` writes
near a release, and its case is a bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One proton per arm in crossing N. Both clusters stay open and are carried, so trigger word
       N has no pair and the pair is reported late, split, or never.
     - high
     - Every cluster is reported with the crossing in which it opened. The last cluster of a
       crossing only absorbs candidates of the next crossing (see S4).
     - ``protons``: one proton per arm in every crossing, a pair straddling a crossing boundary,
       an open cluster followed by empty crossings
   * - R2
     - Three true pairs of cost 1, one single-arm cluster per arm, their pair costs 40 or more,
       unpaired cost 10. The best result (23, two unpaired) is not a full pairing, so the matcher
       reports false vertices (82).
     - high
     - Pair cost capped at twice the unpaired cost, a capped pair reported as unpaired, two
       missing clusters cost nothing, tie order fixed.
     - Model against a brute-force search over all partial matchings; the case in ``protons``
   * - R3
     - Eight single-lane noise channels in the first two read cycles fill an 8-entry table, and a
       four-lane proton in read cycle 3 is dropped. A channel-only key merges a second proton or a
       noise hit on the channel into one mean.
     - high
     - 28-entry table keyed by channel and coincidence window with a lane mask. ``min_planes`` and
       the slot limit apply after the last read cycle.
     - ``protons``: noise early and a proton late, two protons on one channel, noise on the
       proton's channel
   * - R4
     - Channel, 18-bit time and 8-bit width need 33 bits of a 32-bit word, and the 18-bit time
       wraps every 32 crossings, so a mean across the wrap is 200 ns wrong.
     - high
     - The link carries 13-bit time and 7-bit width. The receiver adds the crossing's low five
       bits, and time arithmetic is modulo 2^18 relative to the crossing's base.
     - ``protons``: hits near both ends of a crossing with offsets across the wrap; ``skew`` runs
       across crossing 4095 to 0
   * - R5
     - At 12 candidates the sort has 10 layers and the latency budget comes to 49 cycles.
     - high
     - Sort budget from its depth, matcher overlapped, 10 cycles after the last cluster. 39
       cycles at 8 candidates, 45 at 12.
     - RTL assertion of the 48-cycle bound in every run; ``workload`` prints the latency
   * - R6
     - A flipped header bit in one lane makes the others discard up to 1,024 crossings, and
       with no lane locked no trigger word leaves.
     - high
     - The deskew keeps its own crossing number, marks a mismatched, late or bad lane missing,
       discards one entry per cycle, and releases on its schedule with no lane joined.
     - ``faults``: header flips of a low and a high bit, a lane that relocks after an outage,
       every lane down
   * - R7
     - An accept of age 255 races the store write of its entry and returns crossing N+256 under
       N's header. An accept after a reset returns old data.
     - high
     - Crossing number stored with each word, wait until written, compare on the read, valid map
       cleared by core reset, decision on the data read.
     - ``readout``: ages 250 to 256 under backpressure, an accept timed to the write, an accept
       never written since reset
   * - R8
     - ``rst_cfg_n`` stops ``clk_cfg``, so no synchronous cfg reset happens, ``axi_bvalid``
       stays high and a held accept is queued again and again.
     - medium
     - The divider is held only briefly at the start of a joint reset. Cfg ready and valid
       outputs are forced low by the synchronized cfg reset.
     - ``reset_cfg`` with AXI and accept transfers in flight and an access right after
   * - R9
     - A core reset with an arm idle leaves its clock gate closed, so the open cluster survives
       the reset.
     - medium
     - Every clock gate is open while its domain's reset is asserted.
     - ``reset_core`` with the arms idle, then traffic compared with the model
   * - R10
     - With every test clock multiplexer in the south centre, lane 0's clock runs about 400 um
       before its first branch, giving 365 to 430 ps of insertion against 350 ps.
     - medium
     - Each lane's multiplexer and reset synchronizers sit in its own slot beside its clock pin.
     - Insertion and skew report per lane clock after clock tree synthesis (not yet run)
   * - R11
     - ``accept_ready`` gated by a core-domain flop leaves 0.15 ns for the path.
     - medium
     - Each port's handshake is gated by a copy of the reset in the port's own domain.
     - Port timing of ``accept_ready`` and the AXI outputs at the slow corner
   * - R12
     - A store (84 um) with the lane band (28 um) stacked needs a die at least 114 um tall.
     - medium
     - The lane band stops short of an east store column.
     - Floorplan check at the first synthesis and at RTL freeze
   * - R13
     - With 12 words of skew the release moves about 40 cycles against the tracker bus, so a
       one- or two-entry table has dropped the crossing's hypotheses.
     - medium
     - Table of four entries by full crossing number, an arrival window of 96 cycles, copy taken
       when the matcher starts.
     - ``tracker``: arrival swept across the window at 0 and 12 words of skew
   * - R14
     - A one-core-cycle pulse to the cfg side is lost between two ``clk_cfg`` edges, and a queue
       pop can be lost until ``accept_ready`` sticks low.
     - medium
     - Core-to-cfg signals are levels held across a ``clk_cfg`` edge. The accept queue's pointers
       stay on ``clk_cfg``, and the core asks for a pop with a toggle.
     - ``readout`` and ``reset_all``: accepts on both core phases
   * - R15
     - A lane offset written between read cycles 3 and 4 corrects one crossing with two offsets.
     - low
     - The core copies the configuration at release and carries it with the crossing.
     - ``config``: AXI writes during sustained traffic
   * - R16
     - With wander and synchronizer rounding, releases come 20 to 28 cycles apart and overrun a
       unit with a 24-cycle interval.
     - low
     - Releases are never closer than 21 cycles, and every unit accepts a new crossing within 21
       cycles. A release comes up to 3 cycles early only while every joined lane is read and no
       other locked lane is behind E, so releases average 24 cycles.
     - ``skew`` with wander; ``workload`` measures the spacing of trigger words
   * - R17
     - Equal times in the sort and equal costs in the matcher have no stated winner.
     - low
     - The sort key ends in the slot number, and the lowest pairing and hypothesis win.
     - ``protons``: equal-time and equal-cost cases
   * - R18
     - A crossing number that restarts at each orbit breaks addressing and age checks.
     - medium
     - The crossing number wraps at 4096.
     - ``skew`` runs across 4095 to 0
   * - S1
     - With the release tied to the previous release, one late release delays every later one,
       and a healthy early lane then overflows and drops one crossing in five.
     - high
     - A release comes 24 cycles after the one before, or up to 3 cycles early while every joined
       lane is read and no other locked lane is behind E, so a hold is given back within a few
       crossings, whatever a locked lane with bad headers does. A joined lane that is not
       complete at the check is marked missing without delay, except for a wait of up to 6 cycles
       for a lane whose group is in progress. A lane whose wait runs out waits no more until it is
       read again. A lane leaves on lock loss or four missing releases.
     - ``faults``: a silent lane while the others stay aligned; ``skew``
   * - S2
     - A lane more than one crossing later than the first joined lane always finds its head group
       older than E and never joins, so alignment depends on lock order.
     - high
     - A locked lane that is late may hold the schedule once, for up to 48 cycles, until its
       group for E is complete, and then joins.
     - ``skew`` with the latest lane locking last
   * - S3
     - An asynchronously asserted reset clears a lane reader inside the setup window of its
       flops while the shared deskew logic keeps running, so healthy lanes can be misaligned.
     - high
     - Every reset is synchronized for assertion and release, with an ordinary flop after each
       synchronizer that drives the reset tree and the port gating.
     - ``reset_lane`` and ``reset_all``
   * - S4
     - A cluster carried into the next crossing is matched against the wrong hypotheses, and the
       two arms of one proton pair can be split between crossings.
     - high
     - Every cluster is reported with the crossing in which it opened. The carried cluster only
       absorbs the next crossing's candidates within its window.
     - ``protons``: clusters at the end of a crossing in both arms, and split across arms
   * - E1
     - Release 1.1 plan. The lane enable gates only the deskew's view of the lock. With every lane
       disabled, E stops being valid, but each reader still sees its own lock and discards
       nothing, so its buffer fills with groups X to X+3. When the lanes are enabled again E is
       loaded from X and four stale crossings are released, stored and sent with crossing
       numbers that step backwards.
     - high
     - Each lane reader ANDs its synchronized lock level with its enable bit after the second
       synchronizer flop, and the gated level serves the reader's discard rule and the deskew
       alike. ``LANE_STATUS[7:0]`` is taken before the gate.
     - ``config`` on the RTL and on both ECO netlists: all lanes disabled for longer than four
       crossings and enabled again, one lane disabled and enabled again in mid-traffic, no stale
       crossing released, no buffer overflow or underflow, output equal to the model
   * - E2
     - Release 1.1 plan. The 1.0 bench's config run writes ``0x044`` as an unmapped address and
       expects ``SLVERR`` and a read of 0. After the change it gets ``OKAY`` and 0xFF, so the run
       fails on the RTL and both netlists. Lane enable cases placed only in an extra run would
       not count for mutants at a release.
     - medium
     - ``0x044`` changes from unmapped to RW. The bench patch moves the unmapped-address cases to
       another unmapped word and puts the lane enable cases into ``config``, one of the twelve
       runs of the design's own list.
     - ``config`` with the new register and another unmapped word, on the RTL and both ECO
       netlists; mutants on the enable logic (testbench guide)
   * - E3
     - Release 1.1 layout. ``MISSING`` taken with the live enable bits puts the path from
       ``LANE_ENABLE`` in the register file, through about 80 um of wire and the mark's gate,
       into the 16-bit count's adder. At placement it missed setup at SS by 17 ps, with the
       release 1.0 path into the same adder at +111 ps.
     - medium
     - The core keeps a copy of the enable bits, one core cycle old, beside the marks, and
       ``MISSING`` counts the marks of the lanes enabled in the cycle of the release. The lock
       gates still take the enable bits directly.
     - ECO run r16 (setup of every path through the ECO's cells); ``config``: ``MISSING`` with
       lanes disabled
   * - D1
     - Release 1.1. A lane locks 13 to 14 words behind the joined lanes. Its header F is not yet
       known at the check of F+1, so F+1 is released without it. After discarding group F it finds
       header F+1 older than E, its pause is spent at once, and it never joins while the other
       lanes stay joined.
     - high
     - The pause is spent at once only for a lane that has been joined since it locked. A lane
       that has not keeps its pause through both older groups and joins at F+2 (specification,
       "Joining after a lock").
     - ``deskew_lock_late``: lane 0 14 words behind, relocked eight times at different phases
   * - D2
     - Release 1.1. A lane 9 words or more behind is enabled again by ``LANE_ENABLE`` between 2
       and 11 cycles after a release. Its head group was written while it was disabled and is
       older than E. After discarding it the lane finds the next group older too, its pause is
       spent, and it never joins while the other lanes stay joined.
     - high
     - As D1. A lane enabled again has not joined since its gated lock rose, so it keeps its pause.
     - ``deskew_enable_late``: lane 0 12 words behind, enabled again 0 to 21 cycles after a
       release
   * - D3
     - Release 1.1. A lane labels every crossing one less than the others. It pauses, discards the
       group labelled E-1 and joins at the next group, so the schedule follows it 8 words late and
       a healthy lane more than 8 words earlier overflows.
     - medium
     - None. A group labelled one crossing behind cannot be told from a lane 8 words late by its
       header, and the numbering is outside the link's contract. Listed as open.
     - none
   * - D4
     - Release 1.1. The ``PAUSE`` row of the classes table needs a known header, but after a
       discard the next header is unknown for two or three checks, so a lane would be "not read"
       there and miss its join.
     - low
     - The row also covers an older group being discarded and the next header not yet read, as
       the text and the design already did.
     - ``deskew_pause``, ``deskew_enable_late``
   * - D5
     - Release 1.1. The text counts the 48-cycle pause from the lock, the table from the first
       hold. Counted from the lock, a join at F+1 would need 48 to 50 cycles.
     - low
     - The pause ends after it has held releases for 48 cycles.
     - ``deskew_pause``, ``deskew_lock_late``
   * - D6
     - Release 1.1. Checks were only made while the readers are idle. Three disabled lanes that
       discard at phases 8 cycles apart would leave no idle cycle and stop the releases.
     - low
     - The check is made in every cycle from 21 cycles after the last release. A discarding reader
       has no known header, so its lane is not ``READ``.
     - ``config`` (lanes disabled in traffic), ``deskew_reload``
   * - D7
     - Release 1.1. The depth budget gives the read pointer one word to return to the write side,
       against up to three for its Gray register and two synchronizer flops. While a locked lane
       is never read no release comes early, so the holds of waits that ran out add up and a
       healthy lane within the skew budget drops frames.
     - medium
     - The budget is 30 of 32 entries. The early release needs every joined lane read and no other
       locked lane behind E, so a locked lane with bad headers does not stop it, and the holds of
       waits that ran out are given back. A lane whose good headers stay two or more crossings
       behind for good, which is outside the link's contract, is behind E while it is locked and
       stops the early releases, and two waits that run out beside it overflow a lane 12 words
       ahead. Listed as open, with row D10.
     - ``skew`` and ``tracker12`` with wander, ``deskew_parity_lane``, ``deskew_unread_lane``
   * - D8
     - Release 1.1. The classes are a cycle old, so a lane disabled or unlocked in the cycle of a
       check would be read, and a lock drop during the reads could cut them short.
     - low
     - The lock status and the lane reset are taken again in the cycle of the release, and reads
       that have started always run to the end.
     - ``config``, ``deskew_lane_reset``
   * - D9
     - Release 1.1. "With no lane joined every lane is marked missing" contradicts a lane that joins
       at that release and a pause that holds it.
     - low
     - With no lane joined, E is released at every check that no ``PAUSE`` holds, and every lane
       that does not join is marked missing.
     - ``deskew_reload``, ``reset_all``
   * - D10
     - Release 1.1, and 1.2 before the fix. Lane 0 is the latest lane, lane 1 1.7 words ahead,
       and lane 0 sends six headers two crossings behind from crossing K while its phase moves
       later by 2 cycles to a word. It leaves at K+3, and its pause is spent at once when it finds the second
       older header. From K+6 its group labelled E is still in progress at every release, so it is
       not read, and it is not joined, so it cannot ``WAIT``. It never joins while the others stay
       joined, and it stays behind E, so no release comes early and holds that waits add are kept.
     - high
     - A lane that has been joined in its locked period may ``WAIT`` for its group labelled E as a
       joined lane does, up to 6 cycles and with the same spent rule, so it joins again at its
       first good group. The specification gives no rate for the wander, and at the bench's usual
       rate (a word over 720 edges) the lane moves too little in six frames to miss its join.
     - ``deskew_pause_wander``: lane 0 moves a word later over its six shifted frames
   * - D11
     - Release 1.2. Lane 0 is 4 words behind the joined lanes, still locked at its receiver, and
       disabled. Its reader starts to discard group E-1, and the lane is enabled during that
       discard. A disabled reader does not mark the discard as catching up, so the lane is not
       behind E until header E is known, one cycle before the check, and the early release is
       decided a cycle before that. E is released without the lane, which joins at E+1 where
       "Joining after a lock" gives E. An enable taken in the cycle of a check has the same effect
       for a lane 1 to 3 words behind, since the counted register takes the lock one cycle old.
     - low
     - None. The lane joins one crossing later and no other lane loses a frame. Listed as open.
     - none
   * - D12
     - Release 1.2. Eight lanes are joined, and lane 1 is enabled again after six crossings
       disabled, with its group labelled E complete before the release. Every other lane is
       disabled one or two cycles before that release, so E is forgotten in the cycle of the
       release or the cycle before, while lane 1, classed a cycle earlier against the valid E, is
       read and joins. A joined lane with E not valid is never read, and E cannot be loaded while
       a lane is joined. Lane 1 is marked missing four times, E is then loaded from a head group
       crossings old, trigger words repeat, and healthy lanes are missing for dozens of crossings.
       A lane reset or lock loss of every joined lane in those cycles takes the same path. When
       the lanes leave in the cycle before E is loaded, the load is taken but E is marked not
       valid in the same cycle, so a release goes out with every lane missing and a crossing
       number is skipped and then repeated.
     - high
     - A release that reads a lane, or a load of E, in the cycle in which E would stop being valid
       keeps it, and no lane is read, so none joins, while E is not valid.
     - ``deskew_enable_forget``: lane 1 joins at a release before which every other lane is
       disabled, or reset, at cycles around it
