CSCH interface
==============

This page defines what is seen at the ports and registers of CSCH and of its
two partitions, in enough detail to verify the block from. The plan (the
specification's main part) explains why each rule is there. A rule stated
here is stated nowhere else.

All counts that the block keeps per destination are 16 bits wide and
modular. "Newer" for two 16-bit counts a and b means that (a - b) mod 2^16
lies in 1 to 32,767. Cycle numbers count core_clk rising edges, and a
transfer happens in a cycle whose rising edge finds valid and ready both
high.

Top ports
---------

Every port is on core_clk unless the table says otherwise.

========================  =====  ======  =========  ================================
port                      dir    width   edge       clock, meaning
========================  =====  ======  =========  ================================
``core_clk``              in     1       south      850 MHz core clock
``ring_clk``              in     1       south      100 MHz register ring clock,
                                                    asynchronous to core_clk
``core_rst_n``            in     1       south      core reset, active low
``ring_rst_n``            in     1       south      ring reset, active low
``enq_valid``             in     1       west       enqueue report valid
``enq_ready``             out    1       west       enqueue report ready
``enq_data``              in     40      west       enqueue report
``occ0_valid``            in     1       east       occupancy stream 0 valid
``occ0_ready``            out    1       east       occupancy stream 0 ready
``occ0_data``             in     48      east       occupancy report
``occ1_valid``            in     1       east       occupancy stream 1 valid
``occ1_ready``            out    1       east       occupancy stream 1 ready
``occ1_data``             in     48      east       occupancy report
``gnt0_valid``            out    1       south      grant lane 0 valid
``gnt0_ready``            in     1       south      grant lane 0 ready
``gnt0_data``             out    64      south      grant (slices 0 and 1)
``gnt1_valid``            out    1       south      grant lane 1 valid
``gnt1_ready``            in     1       south      grant lane 1 ready
``gnt1_data``             out    64      south      grant (slices 2 and 3)
``thru_in``               in     512     north      pass-through bus in
``thru_out``              out    512     south      pass-through bus out
``ring_in_valid``         in     1       south      ring_clk, frame valid
``ring_in_data``          in     32      south      ring_clk, frame
``ring_out_valid``        out    1       south      ring_clk, frame valid
``ring_out_data``         out    32      south      ring_clk, frame
``scan_en``               in     1       south      scan shift enable
``test_mode``             in     1       south      bypasses the reset synchronizers
``scan_in``               in     78      south      one bit a scan chain
``scan_out``              out    78      south      one bit a scan chain
========================  =====  ======  =========  ================================

In functional operation ``scan_en`` and ``test_mode`` are held low. The
width of ``scan_in`` and ``scan_out`` (78) is the number of scan chains of
all levels together, as the plan lists them.

Enqueue report
--------------

The queue manager sends one report for each batch of cells that it adds to a
destination's queue.

=======  ============  =========================================================
bits     field         meaning
=======  ============  =========================================================
11:0     ``dest``      destination; bits 11:10 select the slice
27:12    ``cells``     cells added to the destination's backlog (0 is legal)
39:28    ``reserved``  must be 0
=======  ============  =========================================================

A report whose reserved field is not 0 is accepted and dropped, and counted
in the top's ``ENQ_DROPPED`` register. A report whose local index (bits 9:0)
is at or above ``DESTS_PER_SLICE`` is accepted and dropped, and counted in
its slice's ``INVALID_REPORTS`` register. The queue manager must keep each
destination's backlog (cells reported and not yet granted) below 65,536.

Occupancy report
----------------

Fabric receive sends occupancy reports on either of its two streams. Each
report carries the destination's cumulative counts since the last core
reset, so reports may be lost, repeated or taken in any order without harm.

=======  ==============  ========================================================
bits     field           meaning
=======  ==============  ========================================================
11:0     ``dest``        destination
27:12    ``arrived``     cells of this destination that have reached the reorder
                         buffer, modulo 2^16
43:28    ``released``    cells that the reorder buffer has released, modulo 2^16
47:44    ``reserved``    must be 0
=======  ==============  ========================================================

Each count is stored only if it is newer than the stored one, separately for
``arrived`` and ``released``. A report that shows only a release is
therefore applied. The modular compare is sound only while no report's
counts lag the destination's granted count by 2^15 or more, which fabric
receive must ensure; the bound (below 2^15) already keeps granted less
released within that range. Reports that the senders hold when a core reset
is asserted are dropped by the senders. Reports with a non-zero reserved field or an invalid
local index are dropped and counted as for enqueue reports (``OCC_DROPPED``,
``INVALID_REPORTS``).

Grant
-----

=======  ==============  ========================================================
bits     field           meaning
=======  ==============  ========================================================
11:0     ``dest``        destination
15:12    ``plane``       fabric plane, 0 to 15
22:16    ``window``      cells granted, 1 to 64
38:23    ``seq``         sequence number of the window's first cell, modulo 2^16
63:39    ``reserved``    driven 0
=======  ==============  ========================================================

Grants of slices 0 and 1 leave on lane 0, and grants of slices 2 and 3 on
lane 1. A lane that is not ready does not hold the other lane. The window's
cells carry sequence numbers ``seq`` to ``seq + window - 1``. The next grant
of the same destination starts at ``seq + window`` (modulo 2^16), so every
destination's sequence numbers are gapless from 0 after each core reset.

Admission
---------

The slice owns every destination whose bits 11:10 equal its number. For
each destination it keeps

* ``backlog``: cells reported by the queue manager and not yet granted,
* ``granted``: cells granted since the core reset, modulo 2^16,
* ``arrived`` and ``released``: the newest counts that fabric receive has
  reported,
* ``inflight = granted - arrived`` and ``credit``, the budget found at the
  destination's last update.

Only ``backlog``, ``granted``, ``released`` and the bound decide a grant.
``arrived``, ``inflight`` and ``credit`` are stored with each update and read
by no decision, port or register of this revision, so they can't be seen from
outside and carry no requirement. ``arrived`` is read back only to compute
``inflight`` and to keep the newer of two arrived counts.

With ``bound`` the slice's ``BOUND`` register, the destination's budget is
``budget = bound - (granted - released)``, taken as a signed 16-bit number and
as 0 when negative. The destination is eligible while ``backlog > 0`` and
``budget > 0``. A pick of a destination grants
``window = min(backlog, budget, 64)`` and adds the window to ``granted`` and
to its sequence number, and subtracts it from ``backlog``.

The invariant that the block keeps for every destination at every cycle is
``granted - released <= bound``, with ``released`` the newest released count
accepted at the occupancy ports. It holds as long as ``bound`` is not
lowered. A lowered bound stops new grants of the destinations that are over
it until enough cells are released.

The next revision's throttle takes the pick's window and an 8-cell headroom
into the compare: a destination will then be eligible only while
``(granted - released) + min(backlog, 64) + 8 <= bound``. The grant format,
ports and registers do not change.

Round-robin pick. Each slice picks at most once every two cycles. The
slice keeps a pointer. A pick takes the first eligible destination after the
pointer, in order of local index and with wrap, among the banks that the
masking rule below leaves in. The destination whose turn it is (the first
eligible one after the pointer with no mask) is the turn holder. The pointer
then moves to the winner, unless the pick was masked and its turn holder
lay in a masked bank; then the pointer stays, so that the next pick, which
the masking rule leaves unmasked from that parity, grants the turn holder.
Without that exception, a steady report stream to one parity lets masked
picks step over the same destination again and again. With it, while every
report that waits at a pick is for one and the same parity, a destination
that stays eligible is passed over by at most 2 x ``DESTS_PER_SLICE`` - 1
picks of its slice before it is granted. With reports waiting for both
parities the number is free. After a core reset the pointer stands at
the last index of the vector (1,023), so the first pick searches from index
0. The pointer keeps its place while picks are disabled. A destination's
eligibility is brought up to date by each report, pick and refresh that
reaches it, and a destination that has a pick in flight is not picked again
until that pick's own update. A pick's clear of its winner's bit wins over
an update of the same bit in the same cycle.

Bank slots. Local index bits 1:0 select the memory bank. Banks 0 and 2
are read in even cycles and banks 1 and 3 in odd cycles, so every cycle has
one slot, of the parity of the cycle. A pick uses the slot of its
destination's parity, and a report waiting for a bank needs a slot of that
bank's parity. At the start of each pick:

* if reports wait for one parity only, both banks of that parity are masked
  out of the pick, unless the previous pick was already masked from that
  parity (then nothing is masked, so that a steady stream of reports to one
  bank cannot stop picks from that bank);
* if reports wait for both parities, the parity that the previous pick was
  not masked from is masked; if the previous pick was masked from neither,
  the parity of the later of the pick's two possible slots (the third cycle
  after its start) is masked;
* if no eligible destination remains outside the mask, the pick is skipped
  and its slot serves the reports; a skipped pick counts as masked for the
  next pick's rule.

A refresh claim counts as a pick here, so a report to a bank is never
behind more than two picks or claims of its parity.

Bound changes. A write of ``BOUND`` starts a refresh that recomputes
every destination's eligibility against the new bound, raises included, so
that a destination whose backlog arrived while the bound was too low is
granted once the bound is raised. The refresh reads, in each slot, a bank of
the slot's parity that the slot's pick or report leaves idle. When it has
had a bank of one parity left to read and has been denied two slots of that
parity in a row, it claims a slot of its own: the claim takes the place of
the next pick start that the masking rule leaves open to that parity (a
start masked from it counts as a skipped pick), and the slot that such a
pick would use carries no pick and no report. The refresh therefore ends
within 3,200 cycles of the write, whatever the reports and picks do, and
within 1,100 cycles when no report or pick arrives. A write during the
sweep after a core reset starts its refresh when the sweep ends. A pick that
finds its destination no longer admissible after a lowered bound grants
nothing. ``STATUS.REFRESH`` is set from the cycle in which the ``BOUND``
write takes effect until the refresh ends.

Plane choice
------------

The grant partition keeps a load ``L[p]`` for each of the 16 planes, in units
of 1/16 cell, saturating at 0 and 65,535. In the cycle ``q`` in which a
grant's plane is chosen:

* lane 0 takes the plane with the smallest ``L[p]``, ties going to the first
  plane at or after the pointer ``P`` in increasing order with wrap;
* lane 1 takes the same choice among all planes but lane 0's, if lane 0
  chooses in cycle ``q``, and among all planes otherwise.

Then ``P`` advances by one (mod 16) after every cycle in which a plane was
chosen, and
``L[p](q+1) = min(65535, max(0, L[p](q) - DRAIN[p]) + 16 * W[p](q-1))``,
where ``W[p](q-1)`` is the sum of the windows of the grants that chose plane
``p`` in cycle ``q-1``. A choice therefore sees the grants chosen two or more
cycles before it. ``L`` and ``P`` start at 0 after a core reset.

With its lane ready in cycles ``q`` to ``q + 2`` and no older grant waiting
in its lane, a grant whose plane was chosen in cycle ``q`` is valid at its
``gnt`` port in cycle ``q + 3``.

Timing rules
------------

Report to grant. Every grant that is valid at a grant port 16 or more cycles
after a report was accepted at its port was admitted with that report
applied, when nothing contends. Nothing contends when all three hold:

* the grant lane has been ready for the 16 cycles before the grant;
* since the last cycle in which the grant lane was not ready, there have
  been two cycles in a row in which it was ready and its grant port had no
  grant valid;
* for every k from 0 up, at most k other reports for the same slice were
  accepted at any report port in the 16 + 4k cycles before the report.
  Reports accepted in the same cycle as the report are not counted.

The second condition is there because a lane that is not ready keeps the
grants chosen meanwhile: the top's output queue, the grant partition's lane
buffer and the merge queues hold about 21 grants of lane 0 after a long
stall. While the lane's two slices pick at full rate they refill these
queues as fast as the lane drains them, so every later grant waits behind
that backlog and contends with it for the lane, until the lane has once run
empty. The merge puts a slice's picks on the lane only in cycles of one
parity (Slot parity), so one slice's queued picks leave one every two cycles,
and a single ready cycle with no grant valid can fall between two of them.
Two such cycles in a row show that the queues have run empty.

The third condition counts the reports that can still wait ahead of the
report. While picks run, a slot parity serves one report every four cycles,
so the reports of a burst that ended more than 16 cycles before can still be
queued (k = 0 alone is the condition of no other report in the 16 cycles
before). A report that contends is applied at most 170 cycles after it was
accepted. Its stream holds at most 10 reports of its slice ahead of it
(input stage, top queue and slice buffer), it reaches the slice's buffer
once 7 of them have issued, and an entry there issues behind at most 11
older ones. At one report every four cycles of its parity, that is three
waits of at most 12 reports each, plus the path itself.

The time of an uncontended report is shared out as follows, and the longest
chain (15 cycles) leaves no spare.

=================================================  ========================
step                                               cycles, at most
=================================================  ========================
report port to the slice's port (top)              2
slice port to visible to an admission compute      6
admission compute to the slice's pick port         1
pick port to the grant partition's lane port       3
lane port to plane choice                          1
plane choice to the grant port                     3
=================================================  ========================

Throughput. Each slice can grant once every two cycles and each lane carries
one grant a cycle. In steady state, with every slice holding at least four
eligible destinations in each parity and both lanes ready, no pick slot
and no lane slot is lost, so the block grants twice a cycle. Two picks of one
slice can leave its pick port one cycle apart when their banks differ in
parity, and the second then waits up to three cycles for its lane slot.
Steady state means that no refresh runs. While one runs, each slot that it
claims (Bound changes) takes the place of one pick start of its slice, at
most one in every six cycles for each bank parity.

Workload rate. The workload run of the testbench counts the grants that are
valid and ready at both grant ports in a window of whole cycles that starts
after the first grant and after every slice's refresh has ended, and ends
before the traffic stops, and prints
``FIGURE grant_rate_gps`` as that count divided by the window's length in ns.
With a 1.176 ns clock the ceiling is 1.7007.

Ordering and collisions
-----------------------

=====================================================  ==================================
case                                                   outcome
=====================================================  ==================================
enqueue and occupancy reports and a pick for one       applied one at a time in the slice's
destination in one cycle                               issue order; each sees the results
                                                       of those before it, so the order is
                                                       free and the result is the same
the same destination on both occupancy streams         each count is kept only if newer, so
                                                       the order is free
a ``BOUND`` write while traffic flows                  operations after the write use the
                                                       new bound; the refresh updates the
                                                       rest
two lanes choosing a plane in one cycle                lane 0 first, then lane 1 without
                                                       lane 0's plane
a ring access during a core reset                      returns the true value or an abort
                                                       frame, never cleared data
a ring frame for a node that is busy                   passed on as a busy frame
=====================================================  ==================================

Register ring
-------------

The ring runs on ``ring_clk``. Frames move from node to node with one
register stage a node and no backpressure, in the order top, slice 0, slice
1, grant partition, slice 2, slice 3, so a frame that no node takes leaves
``ring_out`` six cycles after it entered ``ring_in``.

Frame format:

=======  ===========  ============================================================
bits     field        meaning
=======  ===========  ============================================================
31:28    ``kind``     1 read, 2 write, 9 read data, 10 write done, 11 abort,
                      12 busy; any other kind passes every node unchanged
27:24    ``node``     0 top, 1 to 4 slices 0 to 3, 5 grant partition
23:16    ``addr``     register address within the node
15:0     ``data``     write data, or read data in a read-data frame
=======  ===========  ============================================================

A node that is idle takes a read or write frame addressed to it off the ring
(its slot leaves empty), performs the access on its level's configuration
port, and then puts a response frame into the first empty slot that passes
it. The response carries the request's node and address, and the read data
or the write data. A node keeps one access at a time. A request that
reaches the node while it is busy leaves it with kind 12 (busy) and is
otherwise unchanged; the ring master sends it again later. A frame for a
node number above 5 passes unchanged.

An access ends with an abort frame (kind 11) when a core reset overlaps it.
The abort frame carries the request's node, address and data.
A write that ends in abort may or may not have taken effect before the
reset cleared the register.

Access time. We count an access in ring_clk edges from the one that takes
the request off ``ring_in`` to the one that takes the response off
``ring_out``, so a frame that no node takes counts 6. A node at ring position
p (top 0, slice 0 1, slice 1 2, grant partition 3, slice 2 4, slice 3 5) takes
the request at edge p and puts its response into its own frame register at
edge p + 6 or later, after which the response passes the remaining 5 - p
stages. Every access therefore takes 12 cycles, at every node, whenever the
slot that passes the node at edge p + 6 is empty. Each frame that occupies
the node's slot from that edge on delays the response by one cycle, because
it takes the first empty slot. The handshake fixes the six edges:

=====  =============================================================================
edge   step at the node
=====  =============================================================================
p      request frame taken, request raised to the core side
p      core side: two synchronizer stages, access issued, configuration port
to     acknowledges after one core cycle (top) or two (slices, grant partition),
p + 1  acknowledge raised. That is at most 6 core cycles (7.06 ns) after edge p,
       so before edge p + 1.
p + 3  acknowledge through the ring side's two stages, response captured,
       request dropped
p + 5  acknowledge dropped by the core side within 3 core cycles (3.53 ns), seen
       low through the two stages
p + 6  response put into the first empty slot
=====  =============================================================================

The time does not depend on core traffic, because the configuration ports
answer in a fixed number of cycles and share no slot with the pipelines. A
core reset does not lengthen it either: the core side ends the access with
an abort at the first edge at which it sees the level's reset, which is never
later than the acknowledge would have come. The derivation holds while seven
core_clk periods fit into one ring_clk period (8.23 ns against 10 ns at
sign-off). The seventh covers the cycle that the request's synchronizer may
lose when the request rises next to a core edge. Even then the acknowledge
changes at least 1.7 ns away from every ring_clk edge, so its synchronizer
loses none.

============================  ==========  ===================================
access                        earliest    latest
============================  ==========  ===================================
read, write or abort, any     12 cycles   12 cycles plus one for each frame
node, with or without core                that occupies the node's slot from
traffic                                   edge p + 6 on
============================  ==========  ===================================

A ring reset loses the access, as described under Resets.

Registers are 16 bits. A write takes effect in the cycle in which its
node's configuration port acknowledges it. A read of an address that the
table doesn't list returns 0. A write to such an address or to a read-only
register is ignored and answered with write done.

Top (node 0)

=======  ==================  ======  =========  ===========================================
addr     name                access  reset      meaning
=======  ==================  ======  =========  ===========================================
0x00     ``ID``              RO      0x5C01     block identifier
0x01     ``STATUS``          RO      0          bit 0 set once every slice and the grant
                                                partition have ended their memory sweep
0x02     ``ENQ_DROPPED``     RO      0          enqueue reports dropped, modulo 2^16
0x03     ``OCC_DROPPED``     RO      0          occupancy reports dropped, both streams
=======  ==================  ======  =========  ===========================================

Slice k (node k + 1)

=======  ====================  ======  =========  =========================================
addr     name                  access  reset      meaning
=======  ====================  ======  =========  =========================================
0x00     ``BOUND``             RW      0          bits 14:0 reorder bound; bit 15 reads 0.
                                                  A write starts a refresh.
0x01     ``CONTROL``           RW      0x0001     bit 0 picks enabled; bits 15:1
                                                  read 0, writes to them are
                                                  ignored
0x02     ``STATUS``            RO      1          bit 0 memory sweep running, bit 1
                                                  refresh running
0x03     ``GRANTED_CELLS``     RO      0          sum of the windows picked, mod 2^16
0x04     ``PICKS``             RO      0          picks that granted, modulo 2^16
0x05     ``ENQ_REPORTS``       RO      0          enqueue reports applied, modulo 2^16
0x06     ``OCC_REPORTS``       RO      0          occupancy reports applied, modulo 2^16
0x07     ``INVALID_REPORTS``   RO      0          reports dropped for an invalid index
=======  ====================  ======  =========  =========================================

With a bound of 0 (its reset value) no destination is eligible, so software
writes ``BOUND`` before traffic starts, or later, which the refresh allows.

Grant partition (node 5)

=============  =====================  ======  =========  ==================================
addr           name                   access  reset      meaning
=============  =====================  ======  =========  ==================================
0x00 to 0x0F   ``DRAIN[p]``           RW      0x0080     bits 7:0 drain of plane p in 1/16
                                                         cell a cycle; bits 15:8 read 0
0x10           ``PLANE_DISABLE``      RO      0          reserved for the plane-disable
                                                         register of the next revision
0x11           ``STATUS``             RO      1          bit 0 memory sweep running
0x12 to 0x15   ``SLICE_CELLS[k]``     RO      0          cells granted for slice k, mod 2^16
0x16           ``LANE0_GRANTS``       RO      0          grants on lane 0, modulo 2^16
0x17           ``LANE1_GRANTS``       RO      0          grants on lane 1, modulo 2^16
0x20 to 0x2F   ``LOAD[p]``            RO      0          load of plane p
=============  =====================  ======  =========  ==================================

In the next revision ``PLANE_DISABLE`` becomes read-write: bit p set takes
plane p out of both lanes' choice and out of the tie-break.

Counters count an event at a point inside the block, not at the port
transfer, so a read taken while traffic flows can lead or lag the ports. A
read includes an event from the cycle given here:

=====================================  ============================================
counter                                read includes the event from
=====================================  ============================================
``ENQ_DROPPED``, ``OCC_DROPPED``       the second cycle after the report's transfer
``INVALID_REPORTS``                    the fourth cycle after the report's
                                       transfer, or later while the report waits
                                       in the top's queues
``ENQ_REPORTS``, ``OCC_REPORTS``       the cycle after the report is applied
                                       (Timing rules)
``PICKS``, ``GRANTED_CELLS``           the cycle after the pick leaves the slice,
                                       4 or more cycles before its grant is valid
                                       at the grant port
``SLICE_CELLS[k]``, ``LANE0_GRANTS``,  the cycle in which the grant is valid at the
``LANE1_GRANTS``                       grant port, or earlier while older grants
                                       wait ahead of it in the top's output queue
=====================================  ============================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a reset synchronizer in their own clock domain, followed by two more
register stages so that assertion reaches the logic on a clock edge as well.

================  =============================  =========================================
reset             minimum length                 clears
================  =============================  =========================================
``core_rst_n``    8 cycles of core_clk           every destination's state, all counts and
                                                 registers of the top and the partitions,
                                                 and the memories (by a 256-cycle sweep
                                                 after release)
``ring_rst_n``    3 cycles of ring_clk           the ring nodes only, on both clocks
================  =============================  =========================================

At power-on both resets must be asserted together, each held for at least
its minimum length with its clock running, because the ring nodes' requests
to the partitions are unknown until the ring reset reaches them. A ring
reset asserted only after the core reset has ended lets those unknown
requests reach the partitions' configuration ports (seen in a gate-level run
from power-up).

A core reset alone leaves the ring nodes running. An access that it overlaps
ends in abort. A ring reset alone leaves every destination's state and every
register of the partitions as they were, except that a write whose access it
loses leaves its register at the old or the new value. No node takes a frame
before the fifth ring_clk edge after ``ring_rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset or clearing
its memories. A core reset reaches the logic on the fifth core_clk edge
after ``core_rst_n`` falls, and the outputs are defined from then on.
``enq_ready``, ``occ0_ready`` and ``occ1_ready`` are low from the sixth cycle
after ``core_rst_n`` falls until the sweep has ended, at most 300 cycles after
``core_rst_n`` rises, and a report offered in the first cycle that ready is
high is taken. A report taken in the five cycles after the fall is lost with
the rest of the state. ``gnt0_valid`` and ``gnt1_valid`` are low over the
same time. Likewise a ring reset reaches the ring nodes on the third
ring_clk edge after ``ring_rst_n`` falls, and ``ring_out_valid`` is low from
the fourth cycle on. A frame in a node at that edge is lost.

The sweep writes every word of every macro, one word a cycle in each macro,
in the 256 cycles after the reset is released. It may write on both parities
because no read can meet it: no port returns a credit before it ends.

A core reset clears every destination's counts, so the neighbours restart
theirs with it. The queue manager forgets its reported backlog, fabric
receive restarts its arrived and released counts at 0, and egress expects
sequence number 0 next. Cells granted before the reset that are still in the
fabric must be discarded uncounted by fabric receive: a late cell counted
after the reset would add to ``released`` without a matching grant, and
raise the budget above the bound.

Partition ports
---------------

Every partition port is registered inside the partition. Where a transfer
crosses between levels the sender keeps a credit count, which starts at 0 at
reset. The receiver returns one credit (a one-cycle pulse on ``*_credit``)
for each entry of its buffer, after its reset and memory sweep end, and
then one for each entry that it frees. A sender sends only while it holds a
credit, so no ready crosses a registered boundary and nothing is dropped.

Slice (``csch_slice``)

=================  ===  =====  =======================================================
port               dir  width  meaning
=================  ===  =====  =======================================================
``core_clk``       in   1
``core_rst_n``     in   1      synchronous reset, active low
``enq_valid``      in   1      enqueue report for this slice
``enq_data``       in   26     ``{cells[15:0], index[9:0]}``
``enq_credit``     out  1
``occ0_valid``     in   1      occupancy report, stream 0
``occ0_data``      in   42     ``{released[15:0], arrived[15:0], index[9:0]}``
``occ0_credit``    out  1
``occ1_*``                     as ``occ0_*``
``pick_valid``     out  1      a pick
``pick_data``      out  17     ``{window[6:0], index[9:0]}``
``pick_credit``    in   1      returned by the merge queue
``cfg_valid``      in   1      register access, one cycle
``cfg_write``      in   1
``cfg_addr``       in   8
``cfg_wdata``      in   16
``cfg_ack``        out  1      one cycle, ends the access
``cfg_rdata``      out  16     read data, valid with ``cfg_ack``
``scan_en``        in   1
``scan_in``        in   12
``scan_out``       out  12
=================  ===  =====  =======================================================

Grant partition (``csch_grant``)

=================  ===  =====  =======================================================
port               dir  width  meaning
=================  ===  =====  =======================================================
``core_clk``       in   1
``core_rst_n``     in   1      synchronous reset, active low
``lane0_valid``    in   1      a pick of slice 0 or 1
``lane0_data``     in   19     ``{window[6:0], dest[11:0]}``
``lane0_credit``   out  1
``lane1_*``                    as ``lane0_*``, slices 2 and 3
``gnt0_valid``     out  1      grant toward the top's lane 0 output queue
``gnt0_data``      out  64     grant format above
``gnt0_credit``    in   1      returned by the top's output queue
``gnt1_*``                     as ``gnt0_*``
``cfg_*``                      as the slice's
``scan_en``        in   1
``scan_in``        in   8
``scan_out``       out  8
=================  ===  =====  =======================================================

Slot parity. Every level counts cycles from the first cycle in which its
``core_rst_n`` is high. The top releases the partitions and its own logic in
the same cycle, so all levels agree on even and odd. The grant partition
chooses a plane and reads the sequence counters of slice k only in cycles
of parity k mod 2, so the merge puts a pick of slice k on its lane port in
cycles of parity (k + 1) mod 2.

Pass-through bus
----------------

``thru_out`` in cycle n equals ``thru_in`` in cycle n - 2, exactly, at every
cycle after the first two. The bus is not reset.
