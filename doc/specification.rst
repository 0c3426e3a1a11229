Toulonet-PUD specification
==========================

Toulonet-PUD is the pileup disentangler of a forward-proton timing trigger chip. It takes hit
streams from eight detector links, four per arm, aligns them by bunch crossing, builds proton
candidates in each arm, clusters them in time and pairs the clusters of the two arms against
eight vertex hypotheses that it taps from the passing tracker bus. For every crossing it sends
one 128-bit trigger word, and it keeps each arm's clusters for 256 crossings so that they can be
read out on an accept. It also passes the tracker merger's 256-bit bus from the west edge to the
east edge with exactly two cycles of latency.

The block is one flat level, ``toulonet_pud``, in ASAP7. Ports, registers and the rules that
apply where requests meet are given in the interface specification. This document gives the
function of each unit, the clocks and resets, and the sizes and margins that follow from them.

Parameters and widths
---------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CANDIDATES``
     - 6 (6 to 12 allowed, set from the first synthesis)
     - candidate slots per arm and crossing
   * - ``LANES``
     - 8
     - lanes 0 to 3 form arm 0, lanes 4 to 7 arm 1
   * - ``CLUSTERS``
     - 4
     - clusters per arm passed to the matcher and stored
   * - ``HYPOTHESES``
     - 8
     - vertex hypotheses per crossing
   * - crossing period
     - 24 ``clk_core`` cycles, 8 lane words
     - one bunch crossing, 8192 time steps of 3.05 ps

All time values are 18-bit counts of 3.05 ps steps and all time arithmetic is modulo 2^18. A
signed difference ``sd(a, b)`` is ``(a - b) mod 2^18`` read as an 18-bit two's-complement number.
Crossing numbers are 12-bit counts that wrap from 4095 to 0. Crossing ``a`` is older than
crossing ``b`` when ``(b - a) mod 4096`` lies in 1 to 2047, and later when ``(a - b) mod 4096``
lies in 1 to 2048. The base time of crossing ``c`` is ``c[4:0]`` followed by 13 zero bits, and
the relative time of a value ``t`` in crossing ``c`` is ``rel(t) = sd(t, base(c))``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - port, south edge centre
     - 1.0396 ns
     - deskew readers, arm datapaths, matcher, stores, readout, tracker pipeline
   * - ``clk_cfg``
     - divide-by-2 of ``clk_core``, generated on the buffer after the divider flop
     - 2.0792 ns
     - AXI4-Lite slave, register file, accept queue
   * - ``clk_rx0`` to ``clk_rx7``
     - ports, north edge, one per lane
     - 3.1191 ns
     - lane receiver N and the write port of its buffer
   * - ``clk_scan``
     - port, south edge
     - 10.0 ns
     - every flop in scan shift

The lane clocks are frequency-locked to ``clk_core`` divided by 3, with an unknown phase that
wanders by up to one lane word. Their mean period is exactly three ``clk_core`` periods
(3.1188 ns). The 3.1191 ns in the table is 320.6 MHz, the period that the constraints use. Every
path from a lane clock to ``clk_core`` or back is a crossing. ``clk_cfg`` and ``clk_core`` are
timed together. A ``clk_cfg`` register changes only on a ``clk_cfg`` edge. A signal from
``clk_core`` to ``clk_cfg`` is a level that is held across a ``clk_cfg`` edge, never a one-cycle
pulse, so that no event is lost between two ``clk_cfg`` edges.

The divider flop toggles on every ``clk_core`` edge. It is held at 0 for the first two
``clk_core`` cycles of a joint reset (``rst_core_n`` and ``rst_cfg_n`` both asserted, as seen by
the core's reset synchronizers) and runs during the rest of it, so that ``clk_cfg`` keeps
clocking the cfg reset synchronizer. A reset of either domain alone never stops ``clk_cfg``.
``cfg_phase`` is a ``clk_core`` register that is 1 in exactly the core cycles that end on a
rising ``clk_cfg`` edge. It lets the south neighbour run its AXI4-Lite master on ``clk_core`` in
step with ``clk_cfg``.

In scan shift (``test_mode`` = 1) a clock multiplexer at the root of each of the ten functional
trees selects ``clk_scan``. The core and cfg multiplexers sit in the south centre, and each lane's
multiplexer sits in its own lane slot beside its clock pin, so only ``clk_scan`` crosses the die.

Resets
------

Resets are active low and asynchronous at the pins: ``rst_core_n``, ``rst_cfg_n`` and
``rst_rx0_n`` to ``rst_rx7_n``. Each reset is brought into every clock domain that it must clear
by a synchronizer of two flops, followed by one ordinary flop that drives the domain's reset
tree and its port gating. Assertion and release are both synchronous, so a reset never changes a
running register inside its setup window. Every functional register uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The tracker pipeline and the ``trigger_word``
register are never reset.

.. list-table:: What each reset clears
   :header-rows: 1

   * - Reset
     - Clears
     - Left running
   * - ``rst_core_n``
     - every ``clk_core`` register but the tracker pipeline and the ``trigger_word`` register, the
       write side of every lane (receiver and write pointer), the accept queue
     - register file and AXI4-Lite slave, ``clk_cfg``
   * - ``rst_cfg_n``
     - register file, AXI4-Lite slave, accept queue, readout engine
     - lanes, deskew, arm datapaths, matcher, stores, trigger output
   * - ``rst_rxN_n``
     - lane receiver N and its write pointer, lane reader N in the core and its read pointer
     - every other lane, the deskew, which sees lane N as unlocked

The two pointers of a lane buffer are always reset together, because a lane reset reaches the
reader through the core's copy of it and a core reset reaches the receiver through the lane's
copy. While lane reader N reads the eight records of a release, the deskew holds the core's copy
of ``rst_rxN_n`` off the reader and off its own state for that lane, so that a released lane's
records come whole. The reset then takes effect when the reads end, at most 8 core cycles late. While a reset is asserted the clock gates of its domain are open, so gated registers are
cleared too.

A port's ready and valid outputs are forced low combinationally by the synchronized copy, in the
port's own domain, of every reset that holds the logic behind the port (see the interface
specification). No port accepts or offers a transfer while that logic is in reset.

The minimum reset length is 32 ns for every reset, alone or together. It covers 10 lane cycles,
so the lane's three-flop reset chain, the core's copy (three core cycles) and the pointer
synchronizers in both directions (two cycles each, then one more for the Gray register) have all
settled to zero before release. A lane reset held for a release's reads still leaves the reader
at least 20 core cycles of reset. The first access that the interface specification allows after
release is one cycle of the port's clock after its ready rises.

Lane link and receiver
----------------------

Each lane delivers one 32-bit word per ``clk_rxN`` cycle, bit 31 first in time. The link sends
exactly eight words per crossing: a header, then seven hit or idle words.

.. list-table:: Link words
   :header-rows: 1

   * - Word
     - Bits
   * - header
     - ``[31:16]`` sync pattern ``16'hB38F``, ``[15:4]`` crossing number, ``[3:0]`` parity, where
       parity bit ``i`` is ``crossing[i] ^ crossing[i+4] ^ crossing[i+8]``
   * - hit
     - ``[31]`` 1, ``[30:24]`` channel, ``[23:11]`` time within the crossing (13 bits),
       ``[10:4]`` width, ``[3:0]`` 0
   * - idle
     - ``[31]`` 0, any other bits

The deserializer's word boundary is arbitrary. The receiver keeps the previous word ``p`` and the
current word ``q`` and forms the aligned word at offset ``k`` (0 to 31) as bits ``63-k`` down to
``32-k`` of ``{p, q}``.

Alignment and lock:

1. Hunt. In every cycle the receiver tests all 32 offsets. When one or more aligned words carry the
   sync pattern with good parity, it takes the lowest such offset, counts one header and treats
   that word as word 0 of a frame.
2. Verify. Every eighth word after it is an expected header. A good header (sync and parity) at
   the offset adds one to the count, and four in a row lock the lane. Anything else returns to
   hunt in the next cycle, and the failing word is not searched again. The crossing numbers of
   these headers are not compared with each other.
3. Locked. The frame that begins with the fourth good header is the first one written. At each
   expected header a sync match clears the miss count and a sync mismatch adds one. Four misses
   in a row unlock the lane at that header, and that frame is not written. The lane then hunts
   from the next cycle, and that word is not searched again.

While locked, the receiver writes every frame as eight records, header record first. At each
header it first checks space: when the buffer holds more than 24 entries (fewer than eight free,
by the synchronized read pointer), the whole frame is dropped, and the next header record that is
written carries the dropped flag.

.. list-table:: Buffer records (46 bits)
   :header-rows: 1

   * - Record
     - Bits
   * - header
     - ``[45]`` 1, ``[44]`` parity error, ``[43]`` sync miss, ``[42]`` an earlier frame was
       dropped, ``[41:12]`` 0, ``[11:0]`` crossing number as received
   * - hit
     - ``[45]`` 0, ``[44]`` 1, ``[43:37]`` channel, ``[36:19]`` time, ``[18:12]`` width,
       ``[11:0]`` crossing number
   * - idle
     - ``[45:12]`` 0, ``[11:0]`` crossing number

Bits ``[3:0]`` of a hit word and bits ``[30:0]`` of an idle word are ignored. A lane whose
serial stream arrives k bits late, with the word boundary of the deserializer unchanged, is found
at offset k.

The 18-bit hit time is the crossing number's low five bits above the 13-bit time within the
crossing. The crossing number in hit and idle records is the one of the frame's header.

The write pointer is a 6-bit binary count of records written. Its Gray code is registered one
``clk_rxN`` cycle after the write that it covers and goes, with no logic between, to the first of
two synchronizer flops in the core. The read pointer comes back the same way. These 16 Gray buses
are the only multi-bit crossings in the block. The lock status crosses to the core as a level
through a two-flop synchronizer.

Lane buffer
-----------

Each lane has a ``fakeregfile_32x46`` behind the ``lane_buffer`` wrapper, written on
``clk_rxN`` and read on ``clk_core``, with read data one ``clk_core`` cycle after the read. A frame
always occupies one aligned group of eight entries, so the buffer holds four crossings.

The depth is set by the earliest lane. Take a lane 12 words ahead of the latest one, and one word
of wander on each of them: its group for crossing E is complete up to 14 words before the latest
lane's. Counting from the write of its eighth record, the early lane then writes for 14 words of
skew and wander, about 2 words while the latest lane's pointer is synchronized and the release
waits for it, and 3 words while the eight reads run, and the read pointer needs up to 3 more words
to be seen on the write side (its Gray register and two ``clk_rxN`` synchronizer flops). That is
8 + 14 + 2 + 3 + 3 = 30 entries at most before group E is freed,
against 32. The budget holds because the release follows the latest joined lane. A ``PAUSE``
(below) that makes a later lane join moves the schedule to that lane, which is then the latest
one. Any other hold is given back within a few crossings, because a release may then come up to
3 cycles early once every joined lane is read and no other locked lane is behind E. A lane that is
locked but never read because its headers are bad takes no part in that rule.

Deskew
------

The deskew unit runs on ``clk_core`` and contains eight lane readers. It keeps its own crossing
number E and a release schedule. A release of E starts eight reads in each lane that takes part,
one per cycle, and takes the core's copy of the configuration for that crossing.

Each lane reader converts the synchronized write pointer to binary and keeps its read pointer,
which is always at the start of a group when the reader is idle. When the head group holds at
least one record and its header is not yet known, the reader reads the header record and keeps
its crossing number and whether it is bad (parity error or sync miss). The head group is complete
when the synchronized write pointer is at least eight entries ahead of the read pointer. A reader
discards its complete head group, one entry per cycle with no read, when its header is bad or
its crossing is older than E. The read pointer never jumps.

E is valid once it has been loaded from a lane's header, and a group counts as older than E only
while E is valid. E stops being valid when no lane is locked, and when the last joined lane
leaves, so that it is loaded again from the headers. A release that reads a lane in the cycle in
which E would stop being valid keeps it, because that lane joins there, and a load of E in that
cycle keeps the loaded value valid. No lane is read, so none joins, while E is not valid. A lane that is not locked discards its complete groups, so that
groups left from before an outage never block its buffer.

A lane is joined, locked or neither. The release schedule is checked in every cycle once at least
21 cycles have passed since the last release. In that cycle each lane is classified, and the first
matching row applies. A reader that is discarding has no known header, so its lane is not
``READ``.

.. list-table:: Lane classes at a scheduled release of E
   :header-rows: 1

   * - Lane
     - Head group
     - Class
   * - joined
     - complete, good, crossing E
     - ``READ``
   * - joined
     - header known, good, crossing E, not complete, waited fewer than 6 cycles, waits not spent
     - ``WAIT``
   * - joined
     - complete, good, crossing later than E+1
     - ``MISSING`` and discard
   * - joined
     - anything else
     - ``MISSING``
   * - locked, not joined
     - complete, good, crossing E
     - ``JOIN`` (joins and reads)
   * - locked, not joined
     - complete, good, crossing later than E+1
     - not read, and discard
   * - locked, not joined, may pause
     - header known, good, and crossing E but not complete, or crossing older than E, or an older
       group being discarded and the next header not yet read
     - ``PAUSE``, waited fewer than 48 cycles
   * - locked, not joined, joined earlier in this locked period
     - header known, good, crossing E, not complete, waited fewer than 6 cycles, waits not spent
     - ``WAIT``
   * - other
     - any
     - not read

E is released when at least one lane is joined, every joined lane is ``READ`` and no other locked
lane is behind E, from 21 cycles after the last release on. A lane is behind E when its head group
is one of those of the ``PAUSE`` row, whether or not the lane may still pause. A lane that is behind
in its numbering and has left thus keeps the schedule where it was while it stays behind. A locked
lane whose headers are bad, that has no header yet or whose head group is later than E neither holds
this release nor stops it. Otherwise it is released 24 cycles after the last release, or later while
any lane is ``WAIT`` or ``PAUSE``. At the release the ``READ`` and ``JOIN`` lanes start their reads,
every other lane is marked missing in the trigger word, E becomes E+1 and the count restarts.
Releases are therefore never closer than 21 cycles. Once the lanes are aligned they come every 24
cycles on average, just after the latest joined lane's group is complete. A hold moves every later
release, and a hold that the lanes did not need is given back at up to 3 cycles a crossing by the
early releases. The lock status and the lane reset are taken again in the cycle of the release, so a
lane that loses its lock or is disabled in that cycle is not read, and eight reads that have started
always run to the end.

A joined lane that is late or silent is marked missing without delaying the release. A ``WAIT``
follows one word of wander by at most 6 cycles. A lane that has left while still locked may ``WAIT``
too when it does not pause, so that a lane that left on headers behind in its numbering and has
since wandered later joins again at its first good group, although its pause is spent. A lane whose
group labelled E is still in progress at a release that comes 29 or more cycles after the one before
has had its wait run out. Its waits are then spent until it is read at a release, and the other
lanes keep theirs, whatever held that release. A lane whose group labelled E is not coming therefore
holds one release at most.

A lane pauses or joins only while E is valid. While another lane is joined, a lane may pause at
most once in each locked period, so that a lane up to 12 words later than those already joined
can join whatever the lock order. A lane may pause from the moment it locks until it joins or
until it has held releases for 48 cycles, and it keeps its pause while it discards an older group
and reads the next header. If that header is older than E too, while another lane is joined, and
the lane has been joined since it locked, it is behind in its numbering and not in time, and its
pause is spent at once. A lane that has not joined since it locked or was enabled keeps its pause
through two older groups, because a lane 13 to 14 words late finds them (see "Joining after a
lock"), and so does a lane enabled again with a group written while it was disabled at its head.
A release at
which no lane is joined gives every locked lane its pause back, and a lane that leaves while still
locked may pause once more. Without this, a lane left locked alone with its pause spent could stay
one group behind E for good and never join. The classes are evaluated one cycle before the check
that uses them.

A joined lane leaves when its lock status drops or when it has been missing for four releases in
a row. With no lane joined, E is released at every scheduled check that no ``PAUSE`` holds, with
every lane that does not join marked missing, so every crossing gets a trigger word. In that state E is first loaded from the
header of the lowest-numbered locked lane that has a good header, and the classes above are then
taken against the loaded value. When that lane's head group is already complete, it says nothing
of the lane's phase, so E is loaded with the crossing after it. The lane then discards the group
and pauses until its next group is complete, and the schedule follows it. The load may move E forwards or backwards, so at the first
release after the load a crossing number can repeat or be skipped in the trigger words. A core
reset sets E to 0, so until a lane locks the trigger words count up from crossing 0 with every
lane missing.

Joining after a lock
~~~~~~~~~~~~~~~~~~~~

A lane that locks while E is valid first writes frame F, the one that begins with its fourth good
header. It joins at F when its reader knows header F at the check of F: it is classed ``PAUSE``
until group F is complete and then ``JOIN``. Otherwise it is not read at F and is marked missing.
At the check of F+1 its head group is older than E, so it pauses while it discards group F and
reads header F+1, and it joins at F+1. A lane 13 to 14 words behind (12 words of skew and a word
of wander on each lane) can find header F still unknown at the check of F+1. F+1 is then released
without it, and it pauses through groups F and F+1, which are both older than E, and joins at
F+2. One pause of 48 cycles covers this.

Which crossing applies depends on how far, d, header F arrives behind the same header of the
latest joined lane, counted in aligned words at the receivers. A bit offset does not add to d.
The aligned word at offset 0 is the previous word ``p``, and at offset k it ends k bits into the
current word ``q``, so a stream k bits late forms each aligned word in the same cycle as one with
no offset. Every record takes the same path to the reader: the write, the Gray register and
the two synchronizer flops. A group counts as complete as soon as its eighth record has come
through, but a header is known only after the peek, about three cycles later. Header F of the
locking lane is written d - 7 words after the last record of the latest joined lane's group F. With
d at most 5 it is therefore known before that group is complete, and with d of 8 or more about six
cycles after it. The check of F comes within a few cycles of that group being complete, once a
``WAIT``, a pause or a join has set the schedule, so the lane joins as follows:

.. list-table:: Crossing at which a locking lane joins
   :header-rows: 1

   * - Header F behind the latest joined lane
     - Joins at
   * - at most 5 words
     - F
   * - more than 5 and less than 8 words
     - F or F+1, decided by the synchronizers
   * - 8 to 13 words
     - F+1
   * - more than 13 words
     - F+1 or F+2, decided by the synchronizers

The table holds while the release of F follows the completion of the latest joined lane's group F
by the few cycles allowed for in the buffer depth (see "Lane buffer"). When the schedule is later,
as after the lane that set it has left, a lane can join at F for larger d, but still never later
than F+2.

Lane enable
~~~~~~~~~~~

Added in release 1.1. The ``LANE_ENABLE`` register (interface specification) has one bit per
lane, all set after a cfg reset. Each lane reader ANDs its synchronized lock level, after the
second synchronizer flop, with the lane's bit, and the result is the lane's lock status for the
reader and for the deskew alike. Nothing is placed before the first synchronizer flop. A disabled
lane is therefore handled exactly as an unlocked one:

- it never joins, and a joined lane leaves as on a lock drop, so it is not read at the next
  check and is marked missing in the trigger word there and at every release after;
- its reader discards every complete group, one entry per cycle, so the buffer never fills while
  the receiver keeps writing, and no group written before or during the disable is ever released;
- it is not used to load E, and E stops being valid when every lane is disabled or unlocked.

When the bit is set again and the receiver is still locked, the lane is a lane that has just
locked and joins as given in "Joining after a lock". If every lane was disabled, E is loaded
again from the headers, as after a loss of every lane, so a crossing number can repeat or be
skipped once in the trigger words. A disabled reader starts to discard a group within three core
cycles of seeing it complete, and a group is seen complete only through the write pointer's Gray
register and synchronizers. A group whose last word reached the lane pins up to 20 ns (about six
lane words) before the enable takes effect can therefore still be read after it. Every older
group has been discarded, so no crossing from before that is released. With ``LANE_ENABLE`` at
0xFF the block behaves exactly as release 1.0.

``LANE_STATUS[7:0]`` shows the lock level before the gate, so it still shows the receiver's own
lock, and ``LANE_STATUS[15:8]`` shows a disabled lane as not joined. ``MISSING`` counts the marks of
the lanes whose enable bit is 1 in the core cycle of the release, so that a lane disabled for good
does not hide real losses of the others. The core keeps a copy of the enable bits, one core cycle
old, beside the marks for this count. The register is read by the core
logic directly, like the configuration registers, because ``clk_cfg`` and ``clk_core`` are timed
together.

Candidate builder
-----------------

Each arm has a candidate builder. It receives read cycles 1 to 7 of a release, each with one
record from each of the arm's four lanes. A record counts as a hit when it is a hit record from a
lane that takes part. The corrected time of a hit is its time minus the lane's offset, modulo
2^18.

The builder keeps a table of 28 entries. An entry holds a channel, a reference time (the
corrected time of its first hit), a lane mask, and for each lane the signed difference of that
lane's corrected time from the reference. In each read cycle the hits are handled in parallel,
lane 0 first where order matters:

1. A hit matches an entry that was in the table before this cycle when the channel is equal,
   ``|sd(time, reference)|`` is at most the coincidence window, and the entry's mask does not hold
   the hit's lane. The hit joins the lowest-numbered matching entry. Several hits of one cycle may
   join one entry, since they come from different lanes.
2. A hit that matches no such entry is new. A new hit joins the lowest-numbered leader of the
   same cycle from a lower lane whose channel is equal and whose corrected time is within the
   coincidence window of its own. It can join only a leader, never another follower. A new hit
   that joins no leader is a leader, and the differences of its followers are taken from it.
3. The leaders of the cycle take the next free entries in lane order, each with its joined hits.

The table cannot overflow, because an arm sees at most 28 hits in a crossing. After read cycle
7, each entry whose lane mask has at least ``min_planes`` bits set is a candidate (a
``min_planes`` of 0 acts as 1, and 5 to 7 let no entry through). Its planes
count ``n`` is the number of bits set, and its time is
``(reference + floor(S * R(n) / 4096)) mod 2^18``, where ``S`` is the sum of its lane differences
and ``R(1..4)`` is 4096, 2048, 1366, 1024. The floor rounds towards minus infinity. Lane
offsets are unsigned. Candidates fill the ``CANDIDATES`` slots in entry
order. Those beyond the last slot are counted as lost.

Sorting network
---------------

Each arm sorts its ``CANDIDATES`` slots with Batcher's odd-even merge network, padded to the next
power of two with invalid entries, at two comparator layers per cycle. The sort key is, from the
most significant end, 1 for an invalid slot, the relative time with its sign bit inverted, and
the slot number. Keys are therefore all different and the order is exact: valid candidates by
ascending relative time, ties to the lower slot, invalid ones last.

Clusterer
---------

Each arm's clusterer takes one sorted candidate per cycle. A cluster holds the time of its first
candidate, its size (candidates merged, saturating at 15) and its hits (sum of planes, saturating
at 63). For each valid candidate, in order:

1. If the absorber is valid and ``|sd(candidate time, absorber time)|`` is at most the cluster
   window, the candidate is absorbed and counted, and nothing else changes.
2. Otherwise, if a cluster is open and ``|sd(candidate time, first time)|`` is at most the
   cluster window, the candidate is merged.
3. Otherwise the open cluster, if any, is closed, and a new one opens with the candidate.

The compare and update of step 2 and 3 is the one-cycle loop at ``clk_core``. After the last slot
the open cluster is closed. Every cluster is reported with the crossing in which it opened. The
last cluster of crossing c becomes the absorber for crossing c+1 only, with the first time of
that cluster. It absorbs those candidates of c+1 that belong to the same proton, so that they do
not open a second cluster, and it is never reported again. When the next crossing processed is
not c+1, or crossing c had no cluster, there is no absorber. The absorber is the last cluster
even when it was beyond the fourth and lost. The count of clusters formed includes lost ones and
leaves out absorbed candidates. The first four clusters in order of
closing go to the matcher and the store, and the rest are counted as lost.

Vertex tap
----------

A tracker word whose bits ``[255:252]`` are ``4'hA`` is a hypothesis word: ``[251:240]`` is the
crossing number, and hypothesis ``h`` (0 to 7) occupies bits ``30h+29`` to ``30h``, with ``[29]``
valid, ``[28:15]`` z as a signed 14-bit value and ``[14:0]`` time as a signed 15-bit value, both in
3.05 ps steps. The vertex tap copies every hypothesis word from the first tracker stage into a
table of four entries indexed by the crossing number's low two bits, tagged with the full
crossing number. Core reset clears the tags' valid bits.

When the matcher starts on crossing c it takes the entry at ``c[1:0]``. When that entry is not
valid or its tag is not c, the crossing has no hypotheses and its trigger word says so. Take
``M(c)`` as the cycle in which the matcher starts on c, which is 15 cycles before the trigger word
of c leaves. Hypotheses for c are used when their word is on the first tracker stage no later
than ``M(c) - 1`` and later than ``M(c) - 97``, because the word for c+4 arrives 96 cycles after
the word for c. An older word is still used when no word with the same ``c[1:0]`` has replaced it.
Release moves by about 40 cycles against the tracker bus with 12 words of skew and wander, so the
merger must put the word for c on the bus in a window of 56 cycles that ends 1 cycle before
``M(c)``.

Matcher
-------

The matcher receives both arms' clusters of a crossing in one cycle, as ``a0`` to ``a3`` and
``b0`` to ``b3``, each valid or missing, with times ``ta`` and ``tb``. For each of the 16 pairs
``(i, j)`` with both clusters valid:

- the time difference is ``dt = rel(tb_j) - rel(ta_i)`` and the sum is ``st = rel(ta_i) + rel(tb_j)``,
  both 19-bit signed;
- against a valid hypothesis ``h``, ``dz = min(|dt - z_h|, 255)`` and ``dtime = min(|st - t_h|, 255)``,
  and ``cost_h = wz * dz + wt * dtime`` with 4-bit weights;
- the raw cost is the least ``cost_h`` over the valid hypotheses, with the lowest ``h`` on a tie,
  and 8191 when there is none;
- the pair cost is the raw cost capped at ``2U``, where ``U`` is the 12-bit unpaired cost.

A pair with one missing cluster costs ``U`` and a pair of two missing clusters costs 0. For each
of the 24 pairings ``p`` (arm-0 cluster ``i`` with arm-1 cluster ``p(i)``), the assignment cost is
the sum of the four pair costs. The pairings are numbered in lexicographic order of
``(p(0), p(1), p(2), p(3))``, from (0, 1, 2, 3) to (3, 2, 1, 0), and the lowest numbered pairing
of least cost wins. In it, arm-0 cluster ``i`` is paired when both clusters are valid and the raw
cost is below ``2U``. A capped pair is reported as two unpaired clusters. With the cap, the least
assignment cost equals that of the best assignment in which clusters may stay unpaired.

Trigger word
------------

.. list-table:: Trigger word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:116]``
     - crossing number
   * - ``[115:108]``
     - lane missing, bit N for lane N
   * - ``[107]``
     - no hypotheses
   * - ``[106]``
     - arm 0 lost a candidate or a cluster
   * - ``[105]``
     - arm 1 lost a candidate or a cluster
   * - ``[104:101]``
     - arm 0 clusters formed, saturating at 15
   * - ``[100:97]``
     - arm 1 clusters formed, saturating at 15
   * - ``[96:82]``
     - least assignment cost, 15 bits
   * - ``[81:80]``
     - 0
   * - ``[79:0]``
     - four pair fields, arm-0 cluster ``i`` at ``[20i+19:20i]``

A pair field holds ``[19]`` arm-0 cluster valid, ``[18]`` paired, ``[17:16]`` the arm-1 cluster
``p(i)``, ``[15:13]`` the hypothesis of the raw cost when both clusters are valid (0 otherwise),
and ``[12:0]`` the pair cost. For a missing arm-0 cluster the partner still comes from the
winning pairing and the cost is ``U`` or 0. The hypothesis is also 0 when no hypothesis is valid.
A hypothesis word that is found but holds no valid hypothesis leaves the no-hypotheses bit at 0.

Stores and readout
------------------

In the cycle in which the trigger word is registered, each arm writes one 128-bit word into its
``fakeram_256x128`` at the crossing number modulo 256: ``[127:116]`` the crossing number and
cluster ``k`` (0 to 3) at ``[115-29k:87-29k]``. A cluster record is ``[28]`` valid,
``[27:10]`` first time (the absolute 18-bit corrected time), ``[9:6]`` size and ``[5:0]`` hits. A
missing cluster is all zeros. A 256-bit valid map marks the entries written since the last core
reset.

Accepts enter a four-entry queue on ``clk_cfg``. The readout engine on ``clk_core`` takes the head
accept ``a`` and compares it with L, the last crossing written:

- when nothing has been written since the last core reset, or ``a`` is later than L by 1 to 16,
  it waits;
- when ``a`` is later than L by more than 16, it answers with no data;
- otherwise it reads both stores at ``a mod 256`` in a cycle with no store write, since a write
  wins over a read of the same cycle, and answers with data when the entry's valid bit is set and
  both words carry crossing number ``a``, and with no data otherwise. The decision is taken on
  the data read in that cycle, so an entry that is overwritten afterwards cannot mix events.

Every answer is an event of five 64-bit beats: a header with ``[63:52]`` = ``a``, ``[51]`` = no
data and the rest 0, then arm 0's word (bits 127 to 64, then 63 to 0) and arm 1's word. With no
data, beats 1 to 4 are 0. ``readout_last`` marks beat 4. The queue entry is freed after the last
beat is taken.

A cfg reset alone leaves L and the valid map as they are, and the stores are written through it.

Latency and throughput
----------------------

The latency is counted from the cycle in which the deskew unit releases a crossing to the cycle
in which its trigger word is valid at the east pins. Every stage is a fixed number of registers.

.. list-table:: Release to trigger word at ``CANDIDATES`` = 6
   :header-rows: 1

   * - Stage
     - Cycles
   * - release to the last record at the builder (eight buffer reads, one a cycle, the buffer's
       read register and the record register)
     - 10
   * - candidate builder after the last record (compare, resolve, qualify and rank, gather, mean
       time)
     - 5
   * - sorting network (key register, then 6 layers, two a cycle)
     - 4
   * - clusterer (one candidate a cycle, and one)
     - 7
   * - matcher (one hypothesis a cycle, then the assignment)
     - 14
   * - trigger word register
     - 1
   * - total
     - 41

The central trigger's budget is 48 cycles, so 7 cycles are left, of which 2 are the required
margin. The matcher scores one hypothesis a cycle for all 16 pairs, which takes 4 cycles more
than scoring two but halves its area. At ``CANDIDATES`` = 8 the clusterer takes 9 cycles, for a
total of 43. Above 8 the sort has 10 layers (6 cycles), so 9 candidates take 46 cycles, exactly
the budget less the margin, and each further candidate adds a cycle in the clusterer, up to 49 at
12. ``CANDIDATES`` above 9 therefore needs two hypotheses a cycle, which brings 12 down to 45. An
assertion in the RTL checks the bound on every released crossing. It counts from the registered
release, one cycle after the release, so it fires only above 49 cycles of this table.

Every unit accepts a new crossing within 21 cycles of the last one: the readers take 8, the
builder 10, the sort 1, the clusterer ``CANDIDATES`` + 2, the matcher 15 and the trigger output 1.
Releases are at least 21 cycles apart and come every 24 cycles on average, so the block sustains
one crossing every 24 cycles.

Configuration
-------------

The register file is on ``clk_cfg`` and is written over AXI4-Lite. The deskew copies the lane
offsets, windows, ``min_planes``, weights and unpaired cost into ``clk_core`` registers in the
cycle of each release, and the copy travels with the crossing. A write in the middle of a
crossing therefore takes effect from the next release on.

Scan and clock gating
---------------------

Every functional flop is a scan flop in one of 16 chains: one per lane domain, one for
``clk_cfg`` and seven for ``clk_core``. No chain crosses between clock trees or ends on a
synchronizer's first stage. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. They gate the candidate table, the matcher pipeline, the readout's
hold registers and the register file, each with its enable ORed with its domain's reset. The
tracker pipeline is scanned but never gated.
