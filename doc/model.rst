CSCH protocol models
====================

The ordering and credit rules of CSCH are checked by two small Murphi models
in ``model/``, run with rumur. ``messages.m`` covers the messages between
the queue manager, the scheduler, the fabric, fabric receive and egress, with
a core reset and ``BOUND`` writes. ``admission.m`` follows one slice's
admission pipeline edge by edge, with its memories, write-back registers,
eligibility bits, two-cycle pick and bank report queues. Both are checked
exhaustively at the smallest size at which their requests collide, so every
interleaving at that size is covered and nothing is sampled.

Running them
------------

``make -C model`` translates each model to C, compiles it with
``gcc -O2 -mcx16`` and runs it on four threads, with its output under
``build/model/``. Make fails on any error and on any run longer than five
minutes (``TIME_LIMIT``, in seconds). Three switches, two in
``messages.m`` and one in ``admission.m``, each turn one rule off, and make
also checks that each such variant still fails on the property it stands
for, so that its counterexample can always be reproduced. Each run leaves its log, with any
trace, in ``build/model/``. A trace shows only what each step changed, and
because the search is breadth first it is close to the shortest.

====================  ===============================  ==========  ==================================
target                model and switch                 states      result
====================  ===============================  ==========  ==================================
``messages``          ``messages.m``                   673,416     no error, 6 s
``admission``         ``admission.m``                  1,575,700   no error, 20 s
``keep_old_cells``    ``DISCARD_OLD_CELLS: false``                 "cells within bound" fails
``no_raise_refresh``  ``REFRESH_ON_RAISE: false``                  deadlock
``spec_pointer``      ``HOLD_POINTER_ON_MASK: false``              "destination starved" fails
====================  ===============================  ==========  ==================================

Times are for the whole state space on four threads. A variant stops at its
first error, within 15 seconds.

Messages model
--------------

The model holds one destination of one slice. Every message of the protocol
names a single destination, so one destination is already the smallest size
at which an enqueue report, occupancy reports on both streams and a pick
collide, and a second one only shares the ports. We ran two destinations
once at a smaller size (bound 2, counts modulo 6). It covered 25.0 million
states in 7.2 minutes without error, which is too slow for make.

The scheduler keeps backlog, granted, arrived, released, the eligibility bit
and a refresh flag, as in the interface page (Admission). A pick grants the
smallest of backlog, budget and the window limit, and its cells go straight
into the fabric with their sequence numbers. The fabric is a set of cells
that may arrive in any order, which covers every order that 16 planes can
give. Fabric receive counts arrivals and egress releases, egress holds the
reorder buffer and releases strictly in sequence order, and fabric receive
reports its cumulative counts on two streams that the scheduler takes in
either order. Software may write any bound at any time, and a core reset may
come at any time.

The sizes stand in for the real ones as follows.

==================  =========  ============================================
constant            value      stands for
==================  =========  ============================================
``COUNT_RANGE``     8          the 2^16 range of every count
``BOUND_MAX``       3          the largest bound, below half the range
``WINDOW_MAX``      2          the 64-cell window limit
``BACKLOG_MAX``     3          the queue manager's backlog limit
``ENQ_CELLS_MAX``   2          cells in one enqueue report
``OLD_CELLS_MAX``   3          cells from before a reset still in the fabric
==================  =========  ============================================

Checks
~~~~~~

* "cells within bound": the cells granted since the last reset and not yet
  released by egress never exceed the highest bound written since then.
* "scheduler view within bound": granted less released, as the scheduler
  holds them, stays within the bound until the bound is first lowered.
* "grant over bound" at every pick, and "void pick without a lowered bound".
* "sequence numbers gapless": every sequence number from egress's next one
  up to granted is in exactly one place (fabric or reorder buffer) and no
  other is anywhere. "sequence number in use", "duplicate cell" and "cell
  beyond the reorder buffer" catch a wrong cell as it moves.
* Unexpected reports: "release ahead of arrival" and "occupancy report ahead
  of grants".
* Deadlock. A rule may stop the environment for good (no more enqueue
  reports, register writes or resets). From then on every rule makes
  progress, so we check with rumur's stuck deadlock detection that the model
  always reaches the "drained" state, in which every destination has no
  backlog (or a bound of 0), nothing is in flight and the scheduler has
  heard of every release. This shows that every destination with backlog is
  granted whenever the bound allows.

Decisions in the model
~~~~~~~~~~~~~~~~~~~~~~

Counts are modulo 8 and compared as the interface page says, with "newer"
meaning a difference of 1 to 3. Each destination's counts are kept relative
to egress's next sequence number, which is always 0 in the state, and all of
them move down by one when egress releases a cell. Every rule compares
counts modulo the range, so this changes no outcome and keeps the state
space small.

A report may wait on one stream while the other moves on and grants go on.
Its counts are then older than the scheduler's, and the modular compare is
only sound while they lag the granted count by less than half the range. We
keep each report in the port as its distance below granted and discard
every state in which it reaches half the range. In the design that means a
report's counts must never lag its destination's granted count by 2^15 or
more. The bound takes part of that range, because granted can be a bound
ahead of released. The specification should state this limit next to the
claim that every modular compare is sound. With shallow ports it is far
from reached.

Fabric receive sends a report after every change of a destination's counts.
It sends the counts it has when a stream is free, so several changes can
share a report and a report can be overtaken on the other stream. A report
that repeats older counts behaves exactly like a stale one, so repeats are
covered by stale reports. We do not model lost reports, because a lost last
report would stop its destination for good.

At a core reset the scheduler, fabric receive and egress restart at 0, the
bound returns to its reset value 0, reports queued at the ports are dropped
and the cells in the fabric become old cells. With ``DISCARD_OLD_CELLS``
set, fabric receive drops old cells uncounted, as the interface page
(Resets) requires. Without it, they are counted as arrived and released, as
they would be if nothing told them apart. In that variant a report ahead of
grants is the expected result, so only the bound check judges it. A reset
may come while at most three old cells are in the fabric.

With ``REFRESH_ON_RAISE`` set, every ``BOUND`` write starts a refresh of
every destination, as the interface page (Bound changes) requires. Without
it, only a lowered bound starts one.

What it leaves out
~~~~~~~~~~~~~~~~~~

The admission pipeline and the round-robin order (a pick takes any eligible
destination here), the grant lanes and the merge (a pick's cells enter the
fabric at once), plane choice, lost reports, the queue manager's port (an
enqueue report is applied as it is sent), the register ring and the throttle
of the next revision.

Admission model
---------------

The model follows one slice with two banks, one a parity, and a
``DESTS_PER_SLICE`` of 3. Bank 0 (even) holds local indices 0 and 2, and
bank 1 (odd) holds index 1. A pick and a report then meet on one word
(index 0 or 2), and on one parity but different words (indices 0 and 2).
With one bank a parity, masking "both banks of that parity" masks one bank.
Two banks that share an edge appear here as two words of one bank, which
take the same slots, because a parity serves one operation every two cycles
however many banks it has. Two banks of two destinations (four
destinations) took 27.6 million states and 9.4 minutes at a bound of 1, so
make runs three.

Each step is one core_clk edge. The environment chooses in each edge
whether a report arrives and for which destination, and whether a pick may
start (a pick can be held by the merge credits). The bank queues hold one
report each and take a new one in the edge in which the head leaves, so a
steady stream keeps a queue busy in every cycle.

The pipeline, for an operation read on edge t:

==========  ==========================================================
edge        action
==========  ==========================================================
t           memory read, in a slot of the bank's parity
t+1         read data registered, forwarded from the bank's write-back
            register if it holds the same word
t+2         result into the write-back register, eligibility bit
            updated, the pick's window sent to the pick port
t+3         memory write from the write-back register
==========  ==========================================================

A pick starts in any cycle at least two after the previous start. It uses
the eligibility bits and the queue state of that cycle, and two edges later
it clears the winner's bit, moves the pointer and issues if the edge has the
winner's parity, otherwise in the next edge. A committing or waiting pick
takes its slot before any report. A report leaves the bit alone while its
destination's pick is in flight, and the pick's clear wins over a report's
update in the same edge.

Data. Destinations 0 and 1 stand for destinations with more backlog and
budget than a run can use, so they become eligible again after their own
picks. Their words hold only a bit that every operation flips, so that a
lost update of theirs still shows. Destination 2 keeps real counts, with a
bound of 2, a backlog of at most 2 and a window of 1, so it can run out
and show a void pick or a broken bound. Granted and released are kept as
their difference. An occupancy report carries how far its released count
lies below the granted count at the pick port, and each later pick of its
destination moves it further below.

Checks
~~~~~~

* "operation missed an older result": the word that an operation computes
  with equals the result of every operation before it.
* "forwarding source not yet in write-back" and "read meets write" hold the
  bank phases and the single write-back register to what the pipeline needs.
* "counts agree with the ports": every destination's words equal the counts
  built from the reports and windows at the ports. That covers lost updates
  and gapless counts (granted equals the sum of the windows).
* "bound" and "grant over bound": used never passes the bound.
* "void pick": no pick grants nothing. "eligibility up to date": a
  destination's bit matches its counts unless its pick is in flight.
* "report behind more than two picks": a waiting report lets at most two
  picks of its parity issue ahead of it.
* "picks starved by reports": no two picks in a row are skipped because the
  mask left no eligible destination.
* "destination starved": a destination whose bit is set is passed over by at
  most 2 x ``DESTS_PER_SLICE`` picks (six here). The largest number seen is
  five.

Decisions in the model
~~~~~~~~~~~~~~~~~~~~~~

* A skipped pick counts as masked for the next pick's rule. Otherwise a
  steady stream of reports to one bank masks it at every pick.
* When reports wait for both parities and the previous pick was not masked,
  the even parity is masked.
* A report counts as waiting from the cycle after it arrives until the edge
  in which it issues.
* The eligibility bit changes when the write-back register is loaded, one
  edge before the memory write.
* At most one report arrives in an edge. A queue is then as busy as with
  more, since a parity takes one operation every two cycles.

What it leaves out
~~~~~~~~~~~~~~~~~~

``BOUND`` writes and the refresh (checked in the messages model), the memory
sweep and reset, dropped reports, windows of more than one cell, a second
bank of each parity, the counts' wrap (kept as differences here), arrived
counts, the merge and grant partition, and the 16-cycle report rule.

Findings
--------

Round robin under the mask
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pick rule of the interface page (Round-robin pick), a masked pick
takes the first eligible destination after the previous winner among the
banks left in, and that winner becomes the new pointer. A destination whose
turn falls on masked picks is then passed over for as long as the reports
last. In the trace, indices 0, 1 and 2 are eligible, 0 and 1 never run out
and the pointer stands at 2:

#. A report waits for bank 0 (even), so the pick masks the even parity.
   Index 0, whose turn it is, is masked out and index 1 wins. The pointer
   moves to 1.
#. The next pick is not masked (the previous one was masked from even) and
   takes index 2, the first eligible after 1. The pointer moves to 2.
#. Another report to bank 0 waits at the next pick, and step 1 repeats.

Index 0 was passed over more than 30 times in a row in a longer run. The
model therefore uses one more rule (``HOLD_POINTER_ON_MASK``). A masked pick
whose turn holder, the first eligible destination after the pointer, is
masked out leaves the pointer where it was, so the next pick, which is never
masked from that parity, grants the turn holder. With it no destination was
passed over more than five times, and the specification should adopt it.

Confirmed rules
~~~~~~~~~~~~~~~

* Without the discard of cells from before a reset, the bound breaks even
  while ``BOUND`` is still at its reset value 0 (trace below). The bound as
  the scheduler computes it (granted less released) still holds in that
  trace, because released itself is wrong. A testbench must therefore check
  the cells really outstanding, granted since the reset less released by
  egress, and not the scheduler's view.
* Without a refresh on a raised bound, a destination whose backlog arrived
  while the bound was 0 is never granted.
* With the masking rule as specified, a report waits behind at most two
  picks of its parity, and never are two picks in a row lost to the mask.
  With a rule that always masks a waiting report's bank, picks from a bank
  with a steady report stream stop. With no mask, a report waits behind more
  than two picks.
* One write-back register a bank and forwarding from it are enough. No
  operation misses an older result, no pick is void, and a read never meets
  a write. Removing the forwarding, letting a report set the bit of a
  destination whose pick is in flight, or keeping the winner's bit at the
  commit each fails a check.
* Stored counts only move forward. Storing a stale released count, or
  storing a release only when arrived is newer too, leads to a deadlock.

Counterexamples as bench tests
------------------------------

Each counterexample below is a bench test. The numbers are the model's and
scale to the design's, with the bound and window as the test chooses.

Cells counted after a reset. Write ``BOUND`` = 3 and report 1 cell for a
destination D. After D's 1-cell grant, assert ``core_rst_n`` while its cell
is still in the bench's fabric. After the sweep, leave ``BOUND`` at 0,
report 1 cell for D, then deliver the old cell to fabric receive. With the
rule of the interface page, fabric receive drops it, its counts stay 0 and
D gets no grant while ``BOUND`` is 0. A fabric receive model that counts it
reports arrived 1 and released 1, and D is granted a cell with ``BOUND`` at
0.

Backlog under a zero bound. After reset, report 2 cells for D with
``BOUND`` at 0, send nothing more, then write ``BOUND`` = 2. D must be
granted both cells without any further report.

Round robin under the mask. In one slice, keep local indices 0, 1, 3 and 4
eligible throughout (backlog and bound large enough that each is eligible
again after its own pick) and no other index, with both lanes always ready.
Send an enqueue report of 0 cells to an even bank (index 8, say) in every
cycle, so that a report always waits for the even parity. The masks then
alternate between even and none. With the rule as now written, and the
pipeline timing above, the picks settle into the repeating order 1, 3, (a
pick skipped), 4 once a masked pick finds the pointer at 4, and index 0 is
never granted while the reports last. With the pointer rule above the order
becomes 1, 0, 3, 4, and the test expects every one of the four indices to be
granted at least once in every eight picks. A pick-level simulation of both
rules gave these orders. In the model's own trace, with three destinations,
picks held for a cycle now and then by the merge credits give the same
effect.
