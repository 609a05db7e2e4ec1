.. ===========================================================================
.. interface.rst : ports, streams and registers of Gauley-SCH
.. ===========================================================================

=====================
Gauley-SCH interface
=====================

1 Overview
==========

Gauley-SCH schedules the three-stage Clos of a 64-port fabric element. Eight
input modules (IM 0 to 7) each own eight fabric ports and eight uplinks, one
into each middle module (CM 0 to 7). Each CM has one link into each output
module (OM 0 to 7). Link (m, k) is the link from CM m to OM k, and its number
is 8m + k. Egress port p belongs to OM p / 8.

Everything is clocked by ``clk`` at 800 MHz. A slot is 16 cycles and carries at
most one cell on each uplink and on each link. In every slot the block takes a
snapshot of its queues, matches them to uplinks and links in three rounds and
one offer round, and sends the resulting schedule as eight beats on the grant,
select and copy-mask streams.

All outputs leave from a register next to their pin, and all inputs are
registered next to their pin, apart from the AHB-Lite address-phase enables
described in section 9.

2 Ports
=======

The ports are listed below. A bus holds its eight streams side by side, with
stream n in bits [w*n + w-1 : w*n] for a stream of width w.

======================  =====  =====  ======  =========================================
Port                    Dir    Width  Edge    Function
======================  =====  =====  ======  =========================================
``clk``                 in     1      South   Fabric clock, 800 MHz
``rst_n``               in     1      South   Asynchronous reset, active low
``desc_valid``          in     8      West    Descriptor valid, one per IM
``desc_data``           in     128    West    Descriptor, 16 bits per IM
``desc_ready``          out    8      West    Descriptor ready, one per IM
``grant_valid``         out    8      West    Grant valid, one per IM
``grant_data``          out    128    West    Grant, 16 bits per IM
``grant_first``         out    8      West    Beat 0 of a slot on the grant stream
``xsel_first``          out    8      East    Beat 0 of a slot on the select stream
``xsel_data``           out    32     East    Select beat, 4 bits per CM
``cmask_first``         out    8      East    Beat 0 of a slot on the copy-mask stream
``cmask_data``          out    64     East    Copy-mask beat, 8 bits per OM
``credit_return``       in     64     East    One credit returned to link 8m + k
``ahb_hsel``            in     1      South   AHB-Lite slave select
``ahb_haddr``           in     12     South   Byte address
``ahb_htrans``          in     2      South   Transfer type
``ahb_hwrite``          in     1      South   Write
``ahb_hsize``           in     3      South   Transfer size (only word accesses)
``ahb_hburst``          in     3      South   Burst type (not used)
``ahb_hprot``           in     4      South   Protection (not used)
``ahb_hmastlock``       in     1      South   Locked transfer (not used)
``ahb_hready``          in     1      South   Bus ready
``ahb_hwdata``          in     32     South   Write data
``ahb_hrdata``          out    32     South   Read data
``ahb_hreadyout``       out    1      South   Slave ready
``ahb_hresp``           out    1      South   Slave response (1 = ERROR)
``scan_en``             in     1      South   Scan shift enable, also clock-gate test enable
``scan_in``             in     16     South   Scan chain inputs
``scan_out``            out    16     South   Scan chain outputs
======================  =====  =====  ======  =========================================

``grant_first`` is not in the port list of the architecture plan. It was added
so that an IM can find the slot boundary on its own grant stream (see the
design review table, case S5).

3 Slot timing
=============

3.1 Slot pipeline
-----------------

The slot pipeline is given below as the cycle within the slot (``c``). Cycle 0
of a slot is its request snapshot. Beats of slot n are sent while slot n+1 runs
its rounds.

=========  =====================================================================
Cycle      Step
=========  =====================================================================
0          Snapshot of unicast counts, multicast heads and link availability
1, 4, 7    Round r: requests and uplink grants in each matcher
2, 5, 8    Round r: accept, link requests sent to the link arbiters
3, 6, 9    Round r: link grants, availability returned to all matchers
10         Offer: each idle link with credit offers itself to a blocked uplink,
           unless CTRL.OFFER_OFF was 1 at the snapshot (section 9.5)
11         Each matcher resolves the offers to its IM
12         Offers confirmed at the link arbiters
13         Commit: counts, residual fanouts, pointers and credits updated
14 to 21   Schedule beats 0 to 7 (cycles 14 and 15, then 0 to 5 of slot n+1)
22 to 29   Discard beats 8 to 15 on the grant streams only
=========  =====================================================================

The latency from snapshot to the last schedule beat is 21 cycles.

3.2 Beats
---------

Beat j of a slot is sent in cycle 14 + j after its snapshot. The grant, select
and copy-mask streams are aligned: ``grant_first``, ``xsel_first`` and
``cmask_first`` are all asserted in the same cycle, in beat 0 of every slot,
on all eight streams, whether or not the slot carries any cell. Beats 1 to 15
follow in consecutive cycles. Beat 0 of the next slot follows beat 15 of this
slot, so each ``*_first`` signal is asserted exactly once every 16 cycles while
the block is out of reset.

A neighbor can find the snapshot of a slot as the cycle 14 cycles before its
``*_first`` beat.

3.3 Descriptor to snapshot
--------------------------

A descriptor is accepted at the pin when ``desc_valid`` and ``desc_ready`` are
high at a rising edge. A unicast descriptor is counted in every snapshot at
least 2 cycles after its accepting edge, and in no earlier one. A multicast
cell can be a head in a snapshot at least 6 cycles after its accepting edge,
and in no earlier one. It meets this 6-cycle bound only when no older
multicast cell of its IM waits outside the head window, the window has room
(section 6.3), and no group-table write or prefetch lookup delays its lookup.
Otherwise it passes through the multicast queue and the prefetch stage, which
adds at least 7 cycles.

4 Descriptor streams
====================

4.1 Descriptor fields
---------------------

Each IM has one 16-bit descriptor stream, carrying at most one descriptor per
cycle. The fields are given below. Reserved bits must be written as zero and
are ignored.

=======  ======================  ==============================================
Bits     Unicast (bit 15 = 0)    Multicast (bit 15 = 1)
=======  ======================  ==============================================
15       0                       1
14:12    Source port in the IM   Source port in the IM
11:8     Reserved                Reserved
7:6      Reserved                Group, bits 7:6
5:0      Destination port        Group, bits 5:0
=======  ======================  ==============================================

For unicast the OM is bits 5:3 of the destination port. The scheduler keeps
one count per OM (a unicast queue); the port within the OM is not used.

4.2 Handshake and back-pressure
-------------------------------

A descriptor is taken at every rising edge at which ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` comes from a register and does
not depend on ``desc_valid``. It is low in the following cases:

* while ``rst_n`` is low (as seen after synchronization) and while the internal
  reset is active (section 8);
* when the input buffer of that IM is nearly full, because a group-table write
  (section 9.4) or the multicast queue's port has stalled the lookup of earlier
  multicast descriptors;
* when the multicast queue of that IM holds 248 or more live descriptors
  (section 6.2);
* when any unicast count of that IM is 1008 or more.

A unicast count includes a descriptor from the edge after its accepting edge.
If a count is 1008 or more after rising edge t, ``desc_ready`` is low at edge
t + 2, so no count passes 1010.

An IM must not count on a fixed number of stall cycles. At most 16 descriptors
are accepted per slot per IM. A group-table write takes the table's single port
for one cycle, so each such write can delay a lookup by one cycle.

5 Matching rules
================

5.1 Resources
-------------

In each slot, every uplink (i, m) carries at most one cell, into CM m, and every
link (m, k) carries at most one cell, from exactly one IM. A link is available
in a slot only while the block is started (CTRL.START = 1) and its outstanding
count is below its limit at the snapshot (section 7).

5.2 Unicast
-----------

A unicast cell to OM k from IM i uses uplink (i, m) and link (m, k) for some m.
A unicast queue with count c at the snapshot wins at most c cells in the slot,
at most one in each of the three rounds and at most one more in the offer round,
each on a different uplink. The grants of one queue in a slot are issued in
ascending uplink order, and the OM is expected to merge the cells of a slot in
ascending CM order. Unicast order per source port is therefore kept if the IM
sends the oldest cells of the queue first, and the IM must do so.

5.3 Multicast
-------------

A multicast head wins at most one uplink in a slot. Through it, the cell is
copied by CM m to every link (m, k) that the head is granted in that slot. The
set of OMs that a head still has to reach is its residual fanout. A head takes
the links that it is granted and keeps the rest of its residual fanout for a
later slot. In each round, a head prefers an uplink whose CM has every OM of its
residual fanout that it may take available (a full cover) to one that covers
part of it.

A younger head may not take an OM that an older head of the same source port
still holds in its residual fanout at the snapshot. Multicast order per source
port and OM is therefore kept.

The order between the unicast and the multicast cells of one source port is not
kept.

5.4 Rounds and the offer round
------------------------------

In each round, a unicast queue with cells left asks every free uplink m whose
link (m, k) is still available, and a head that holds no uplink asks every free
uplink whose CM still has an available link to an OM that it may take. Every
free uplink grants one of the requesters that asked for it, round-robin, every
requester accepts one of its uplink grants, and every link grants one of the
IMs that requested it, round-robin. A link granted in a round is not available
in the later rounds or in the offer round of the slot. Before the offer
round, an uplink is blocked if it sent link requests in round 3 and none of
them was granted. In the offer round, each link that is still available offers
itself to one blocked uplink of its own CM. Each IM resolves all offers to it
together: a unicast queue accepts at most one offer and only if it has cells
left, a head accepts only if it holds no uplink, and an uplink carries at most
one cell. Each free uplink with offers picks one candidate, round-robin from
its uplink-grant pointer. A candidate picked by several uplinks takes the
lowest-numbered one, and a head takes every offered link of that uplink to an
OM that it may take (section 5.3). Offers that are not taken leave the link idle, even
where another candidate could have used them.

New in release 1.1: in a slot whose snapshot found CTRL.OFFER_OFF at 1, no
uplink counts as blocked, so no link makes an offer and the slot's schedule is
that of rounds 1 to 3 alone. Pointers, credits, outstanding counts and
residual fanouts then change exactly as in a slot in which no uplink was
blocked.

5.5 Round-robin pointers
------------------------

Every choice in a round is round-robin from a pointer: the first candidate
whose index is at or above the pointer is taken, or else the lowest-numbered
candidate. Each uplink has an uplink-grant pointer over its requesters (the
unicast queues of OM 0 to 7 as indices 0 to 7, then heads 0 to MC_WINDOW-1,
oldest first, as indices 8 and up). Each requester has an accept pointer over
the uplinks, and each link a link-grant pointer over the IMs. All pointers are
zero after reset. The offer of a link starts from its link-grant pointer, and
an uplink's choice among offers from its uplink-grant pointer.

The uplink-grant, accept and link-grant pointers advance only for a cell that
was matched in round 1 and was scheduled at commit. Each then moves to one past
the index that it chose, modulo the number of candidates. Matches of rounds 2 and 3
and of the offer round leave every pointer unchanged, so a requester that keeps
winning later rounds cannot push a pointer past a starved requester.

6 Multicast
===========

6.1 Group table
---------------

The group table has 256 entries, each a 64-bit egress port bitmap (bit p is
egress port p). The OM fanout of an entry is the set of OMs k for which byte k
of the bitmap is not zero. Every IM holds its own copy of the table, and all
copies are written together (section 9.4).

6.2 Multicast queue and ring index
----------------------------------

A multicast descriptor is looked up in the group table when it is taken from
the input buffer, and it is stored in the IM's multicast queue with its group,
source port and OM fanout. The queue is a ring of 256 entries, and the ring
index of an entry identifies its cell in every grant.

The n-th multicast descriptor accepted on a stream after reset (n from 0) gets
ring index n mod 256. A ring entry stays live from the cycle that the
descriptor is accepted until its
cell and every older multicast cell of the same IM have retired, by a grant with
the last-copy flag or by a discard grant. No index is reused while it is live,
so a ring index in a grant always names exactly one cell. Since the head window
lets cells retire out of order, an index freed by a younger cell becomes
reusable only when every older cell has retired.

Every live entry counts toward the limit at which ``desc_ready`` falls
(section 4.2), and a cell that waits for its discard grant is still live. For
this count a cell retires at the commit of the slot whose grant carries its
last copy (cycle 13 after that slot's snapshot), or in the cycle in which its
discard grant is at the pins. If the count is at the limit or above after
rising edge t, ``desc_ready`` is low at edge t + 2. One more descriptor can
therefore be accepted at edge t + 1, and no IM ever has more than 249 live
entries.

6.3 Head window and prefetch
----------------------------

Each IM presents up to MC_WINDOW heads to its matcher, the oldest live cells of
its queue, in age order. Behind them, up to MC_WINDOW more cells are prefetched:
read from the ring and looked up again in the group table. At prefetch the
residual fanout of a cell becomes its stored fanout limited to the OMs that the
bitmap read then names, and the bitmap read then gives the copy masks of every
copy of the cell. A cell whose residual fanout becomes empty at prefetch retires
with a discard grant and never becomes a head. A head freed at commit is
replaced from the prefetch stage before the next snapshot.

The prefetch stage must read and look up MC_WINDOW cells per slot while the
queue port also takes eight ring writes per slot, the load of the access
budget in the Gauley-SCH specification (section 5.2). An IM may receive one
multicast descriptor per port in every slot, as a burst in eight consecutive
cycles at the same place in each slot, with each cell for one OM over links
that have credit, so that every head can be granted in full in the slot in
which it is presented. At every snapshot such an IM must present MC_WINDOW
heads, or all of its live cells accepted 32 or more cycles before the
snapshot if there are fewer, wherever the burst is placed in the slot.

The matcher's three rounds do not always find that grant. At MC_WINDOW = 4
and 8 under this load a head can be left without a grant in a slot, and it is
then presented again at the next snapshot, so HEADS can exceed MC_GRANTS
(Gauley-SCH release notes, section 8.4).

6.4 Group rewrite while cells are queued
----------------------------------------

A rewrite of a group affects a queued cell of that group as follows.

* Written before the cell's lookup: the cell uses the new entry only.
* Written between lookup and prefetch: the cell reaches the ports of the new
  entry within the OMs that both entries name. If they name no OM in common
  (a disjoint entry, or an empty one), the cell retires with a discard grant.
* Written after prefetch: the cell keeps the entry as read at prefetch.

A cell therefore never reaches a port that is not in the entry read at
prefetch, and never an OM that is not in the entry read at lookup.

7 Credits
=========

Each link has a limit (register LIMIT, reset value 8, range 0 to 63) and an
outstanding count of cells sent on it and not yet returned. At commit the
count of every link that carries a cell in the slot rises by one. A return on
``credit_return[8m + k]`` sampled at rising edge e lowers the count of link
(m, k) by one at edge e + 1, so it counts for a snapshot whose cycle 0 starts
at edge e + 1 or later. A return meets a commit when both change the count of
one link at the same edge, and the count is then left unchanged. A link is
available at a snapshot only while its count is below its current limit, so
lowering the limit below the count stops the link until enough credits
return, and raising it takes effect at the next snapshot. Writes to LIMIT and
CTRL.START reach a snapshot as OFFER_OFF does (section 9.5). A write whose data
phase completes at the edge that starts cycle 0, or earlier, applies to that
slot.

A return that finds the count at zero and meets no commit is an error. The
count stays at zero, and the link's CREDIT_ERR bit is set at the second edge
after the edge that samples the return (STATUS.CREDIT_ERR with it). A clearing
write that completes at that edge leaves the bit set.

While CTRL.START is 0, no link is available, every outstanding count is held at
zero and every credit return is ignored. The counts are cleared at the first
edge after a write of 0 to START completes, so a read whose data phase follows
that write at once can still return the old counts. After a reset START is 0.
Software sets START once the OM queues have drained, which gives every link its
full limit again without counting returns for cells sent before the reset.

8 Reset
=======

``rst_n`` is asynchronous and active low. It is synchronized by two registers,
and an internal synchronous reset then clears the block. The table below counts
rising edges of ``clk``. Edge 1 is the first rising edge at which ``rst_n`` is
low (entry) or high (exit), and the synchronizer makes edge 1 itself uncertain
by one cycle against the fall or rise of ``rst_n``. "X changes at edge N", and
likewise "asserted at" or "released at", means that the register of X takes its
new value at edge N, so a neighbor samples the new value from edge N + 1. A
descriptor accepted at edge N is sampled with ``desc_ready`` high at that edge.

=====================================================  ========================
Event                                                  Edge
=====================================================  ========================
Entry: last descriptor accepted at                     3 (4 before release 1.2)
Entry: no slot commits at or after                     4
Entry: internal reset asserted at                      3 to 11
Exit: internal reset released at                       3
Exit: snapshot of the first slot in the cycle after    3
Exit: first descriptor accepted at                     5
Exit: first ``*_first`` beat in the cycle after        17
=====================================================  ========================

Once the synchronized ``rst_n`` is low, no new slot starts and a slot that has
not committed will not commit. The schedule beats (0 to 7) of a slot that has
committed are all sent, so a neighbor never sees a cut schedule, and the
internal reset asserts in the cycle after the last of them. ``desc_ready``
still changes to low at edge 3 when these beats hold off the internal reset.
Discard beats that would follow are not sent, and from release 1.2 no discard
grant is at the pins in any cycle of the internal reset. ``rst_n`` must be
held low for at least two cycles of ``clk``, and a shorter request may be
ignored.

The internal reset clears every unicast count, the multicast queue pointers, the
head window, the outstanding counts, CTRL.START, CTRL.OFFER_OFF and its slot
copy (new in release 1.1), the counters and the error flags, and sets every
LIMIT to 8. The group table keeps its contents. After a
reset of this block alone the IMs must treat every queued cell as lost to the
scheduler: the descriptors must be sent again or the cells dropped, and every
ring index is free.

In the first cycle in which ``desc_ready`` is high after the release, the block
accepts a descriptor on every stream, a credit return (ignored, because START
is 0) and an AHB transfer.

An AHB transfer that meets the synchronized ``rst_n`` low is held with
``ahb_hreadyout`` low. With its address phase at edge a, the transfer waits
until the internal reset has ended and then completes normally if the
synchronized ``rst_n`` rises (exit edge 2) at edge a + 3 or earlier. Otherwise
it ends with an ERROR response in the cycles after edges a + 4 and a + 5 and
changes no register. A transfer taken after the synchronized ``rst_n`` has
risen, while the internal reset is still active, waits until it ends. An AHB
write in the first cycle after ``rst_n`` rises is therefore never lost, and no
transfer completes with OKAY while the block is in reset. From release 1.2 a
group-table high-word write that completes with OKAY at the edge at which the
internal reset asserts is still written to all eight table copies.

9 Registers
===========

9.1 AHB-Lite slave
------------------

The slave is on ``clk``. It takes an address phase at every rising edge at which
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Only word transfers
(``ahb_hsize`` = 2) at word-aligned addresses are supported; any other size
gets an ERROR response. Every transfer has one wait state: ``ahb_hreadyout``
is low in the first cycle of its data phase, because the address and write
data are registered next to the pins before they are decoded. An ERROR
response follows the wait state and takes two cycles, as AHB-Lite requires.
The reset cases of section 8 add wait states. Reads of unmapped addresses return zero, writes to them and to
read-only registers are ignored, and both complete with OKAY.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not used.

9.2 Register map
----------------

The registers are listed below. Counters are 32 bits, count up from zero after
reset and wrap.

============  ================  ======  ===========================================
Address       Name              Access  Contents
============  ================  ======  ===========================================
0x000         ID                RO      0x4753_01WW, WW = MC_WINDOW
0x004         CTRL              RW      Bit 0: START;
                                        bit 1: OFFER_OFF (new in release 1.1)
0x008         STATUS            RW      Bit 0: CREDIT_ERR (RO, any CREDIT_ERR bit);
                                        bit 1: SEQ_ERR (write 1 to clear);
                                        bit 2: RUNNING (RO, START and not in reset)
0x010         SLOT_COUNT        RO      Slots started
0x014         UC_GRANTS         RO      Unicast grants sent
0x018         MC_GRANTS         RO      Multicast grants sent (one per uplink)
0x01C         MC_DISCARDS       RO      Discard grants sent
0x020         HEADS             RO      Sum over IMs of heads presented at each snapshot
0x100-0x13C   LIMIT[0:15]       RW      Byte b of word w: limit of link 4w + b,
                                        bits 5:0 (bits 7:6 read as zero)
0x200-0x204   CREDIT_ERR[0:1]   W1C     Bit b of word w: link 32w + b
0x300-0x33C   OUTSTANDING       RO      Byte b of word w: outstanding count of
              [0:15]                    link 4w + b, bits 5:0
0x800-0xFFF   GROUP[0:255]      WO      Group g: low word (ports 31:0) at
                                        0x800 + 8g, high word (ports 63:32) at
                                        0x804 + 8g; reads return zero
============  ================  ======  ===========================================

The average number of heads presented per IM and slot is
HEADS / (8 x SLOT_COUNT).

9.3 Reset values
----------------

Every register is cleared by the internal reset, apart from LIMIT, which is
set to 8 on each link by the internal reset. The group table is not cleared by
any reset and must be written by software before multicast traffic starts.

9.4 Group-table writes
----------------------

The macros have no write mask and an AHB beat carries 32 bits, so a group entry
is written as two words, low word first. A low-word write stores its group and
data in a staging register. A high-word write to the same group then writes all
64 bits to all eight copies of the table in one cycle and clears the staging
register. A high-word write with no staged low word, or to another group,
writes nothing, sets STATUS.SEQ_ERR and gets an ERROR response. A second
low-word write replaces the staged one.

The table write takes place in the second cycle after the high-word data phase
and has priority over lookups, which wait one cycle. A lookup that takes place
after the write sees the new entry, and one before it sees the old one
(section 6.4).

9.5 Offer round switch
----------------------

New in release 1.1. CTRL.OFFER_OFF (reset value 0) lets the block run without
the offer round, and lets a test measure what that round gains. The throughput
and latency of the Gauley-SCH specification are those with the bit at 0.

A write to CTRL changes the register at the rising edge that completes its
data phase, and a read whose data phase follows returns the new value. The
block copies OFFER_OFF at the end of each slot's snapshot cycle (cycle 0), and
that copy decides the slot's offer round (cycle 10). A write whose data phase
completes at the edge that starts cycle 0, or earlier, therefore applies to
that slot. A write whose data phase completes at the edge that ends cycle 0,
or later, applies from the next slot on. The bit is read and written with
START in one word, so software that changes one of them writes both.

The internal reset clears OFFER_OFF and its copy. While START is 0 no link is
available, so the bit changes nothing until START is set.

10 Where requests meet
======================

The outcome of requests that meet on one address or resource is given below.

==========================================  ========================================
Case                                        Outcome
==========================================  ========================================
AHB table write and lookup in one cycle     Write first, lookup one cycle later
                                            (sees the new entry)
Group rewritten while its cells are queued  Section 6.4
Credit return meets a commit on its link    Count unchanged, no error
(section 7)
Credit return at a count of zero that       Count stays zero, CREDIT_ERR set
meets no commit
Credit return at a count of zero that       Count stays zero, no error
meets a commit on its link
CREDIT_ERR clear completing at the edge     Bit stays set
that sets the bit for a new error
Commit with the count at the limit          Cannot happen: the link was not
                                            available at the snapshot
LIMIT written below the count               Link unavailable until the count is
                                            below the limit
Two IMs request one link in one round       Link grants one, round-robin
Two offers to one IM for one uplink         One accepted, others leave links idle
Unicast and multicast of one source port    Order between them is free
Several grants of one unicast queue         Ascending uplink order in the slot
Reset asserted in mid-slot                  Slot aborted unless committed;
                                            committed beats all sent
Access in the first cycle after reset ends  Accepted on every port (section 8)
AHB write while ``rst_n`` is low            Held up to 4 cycles, then ERROR,
                                            nothing written
AHB write while reset is being released     Held with ``ahb_hreadyout`` low, then
                                            completed
CTRL write completing at the edge that      OFFER_OFF applies from the next slot
ends cycle 0 (new in release 1.1)           (section 9.5)
==========================================  ========================================

11 Grant, select and copy-mask streams
======================================

Outside beats 0 to 7 the select and copy-mask streams are zero.
``grant_valid`` is high only in beats 0 to 7 and for discard grants in beats 8
to 15. All three streams are zero while the internal reset is active.

11.1 Grant stream
-----------------

Each IM has one grant stream. Beat j (j = 0 to 7) carries the grant for uplink
j of that IM, if the uplink carries a cell in the slot. Beats 8 to 15 carry
discard grants only. ``grant_valid`` is high in a beat that carries a grant.

=======  ======================  =============================================
Bits     Unicast (bit 15 = 0)    Multicast (bit 15 = 1)
=======  ======================  =============================================
15       0                       1
14:12    Uplink (CM)             Uplink (CM); zero in a discard grant
11:4     Bits 11:9 OM, rest 0    Ring index
3        0                       Last copy: no residual fanout is left
2        0                       Discard: the cell is dropped and not sent
1:0      0                       0
=======  ======================  =============================================

A discard grant has both the last-copy and the discard flags set.

11.2 Select stream
------------------

Each CM m has one select stream of 4 bits. Beat k names the IM that uses link
(m, k) in the slot: bit 3 is valid and bits 2:0 are the IM.

11.3 Copy-mask stream
---------------------

Each OM k has one copy-mask stream of 8 bits. Beat m is the port mask, within
OM k, of the cell on link (m, k): bit b is egress port 8k + b. It is zero for a
unicast cell and for an unused link.
