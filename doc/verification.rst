Verification
============

The top-level testbench, ``csch_tb``, drives ``csch_top`` through its ports
only and checks every transfer against a transaction-level reference model
written from the interface specification. The design stands once, as
instance ``dut``, with its default parameters. Around it the bench models the
block's neighbours: the queue manager, the dequeue engine, the fabric with
fabric receive, and a ring master. Each run is chosen with ``+test=NAME`` and
``+seed=N``, and ``+period_ns`` sets the core clock (1.176 ns at sign-off).

Testbench
---------

================================  ===============================================
file                              contents
================================  ===============================================
``tb/csch_tb.sv``                 clocks, resets, the design, neighbour drivers
                                  and the port monitors, pass-through assertion
``tb/csch_tests.svh``             the runs and the tasks they use, included by the
                                  top
``tb/csch_reference.sv``          reference model: admission, sequence numbers,
                                  counters, plane choice
``tb/csch_fabric.sv``             fabric, reorder buffer and fabric receive
``tb/csch_ring_master.sv``        ring master on ``ring_clk``
``tb/csch_ring_timing.sv``        access time of every ring access, judged from
                                  the ring ports
``tb/csch_tests_corners.svh``     the ``corners`` run, included by the top
``tb/csch_rtl_checks.sv``         state checks bound into the RTL and the faults
                                  planted for them, for RTL runs only
``tb/csch_tb_pkg.sv``             field layouts, register map, random numbers and
                                  error reporting
================================  ===============================================

The core clock period comes from ``+period_ns``. The ring clock is 10 ns and
starts at a phase taken from the seed. Since 10 ns is not a multiple of
1.176 ns, the phase between the clocks drifts by about half a core cycle
every ring cycle and slowly walks through every position. Resets are
asserted at a random point of a cycle and held for their minimum length or
longer. At power-up both reset pins start unknown and fall 1 ps later, so
that the reset synchronizers' asynchronous clear acts as it does on silicon
(Failing seeds). All stimulus comes from the bench's own generator, seeded by
``+seed``, so a run does not depend on the simulator's ``$urandom``.

The same seed gives the same traffic in Verilator and in the four-state
simulator. Three things in the bench once made them differ (see Lane backlog
after a stall):

* The test's processes, the port drivers, the pass-through bus and the ring
  master all draw from the one generator, and simulators run processes that
  wake on one edge in orders of their own. The order is now fixed: at a core
  edge the test's processes run first, then the port drivers and monitors
  (after a ``#0``), and last the pass-through bus; at a ring edge the test's
  processes run first and the ring master after them, and after the core
  edge's drivers when both edges fall at the same time (two ``#0``). That is
  the order in which Verilator ran them before, so Verilator's traffic is
  unchanged.
* A process forked at an edge, which Verilator ran after the drivers in that
  edge, now waits for them (``bank_reports``, the only such process that
  draws or queues at once).
* Two numbers drawn in one call's arguments come in an order of the
  simulator's choosing. Each is now drawn in a statement of its own, last
  argument first, as Verilator evaluated them.

Every run prints hashes of the reports taken at the enqueue and occupancy
ports and of the grants taken at the grant ports, with their cycles, once
the power-on reset has opened a port (``NOTE hashes of the transfers``). Two
simulators ran the same traffic when the three hashes agree.

Neighbour models
~~~~~~~~~~~~~~~~

The queue manager keeps a list of active destinations and tops each one up
with an enqueue report when its backlog (reported and not yet granted, plus
reports still waiting at the port) falls below a low mark. It never lets a
backlog reach 65,536. Directed reports from a run go through the same port
queue.

The dequeue engine drives each lane's ready in one of four modes: always
high, random one-cycle stalls, held low, or random.

The fabric takes every granted window and delivers it after a random delay
of 6 to 40 cycles, a little longer on higher planes, so windows of one
destination arrive out of order. The reorder buffer releases cells in
sequence order a few cycles after they arrive. Fabric receive keeps each
destination's cumulative arrived and released counts and reports every
change on whichever stream is free, taken loosely in order. A few reports
are sent again, and a few are sent as an older snapshot, so reports arrive
repeated and out of order on both streams. A run can also take a destination
out of the automatic reports and hold its releases, and then compose its
reports itself.

At a core reset the neighbours restart with the block, as the interface
requires. The queue manager forgets its backlog, fabric receive restarts at 0
and egress expects sequence number 0. Cells granted before the reset stay in
the bench's fabric, arrive later, and are discarded uncounted. In every run
but ``ring``, ``reset_ring`` and ``wrap``, the bench offers one report on each
report port right after each core reset, holds it until the port opens, and
checks that it is taken in the first cycle that ready is high. A transfer that
the design makes while its ports should be closed is reported once a reset
and otherwise taken as made before the reset, so that one fault does not
bury the log in errors that follow from it.

The ring master keeps one access a node, sends each request in a free slot,
and resends a request that comes back busy after a few cycles. Empty slots
carry random data. After a ring reset it sends nothing before the fourth
edge, so that the first frame reaches the top node at the fifth, and it
resends any access that the reset lost.

Reference model and checks
--------------------------

Every grant is checked in the cycle in which it first becomes valid. Reports
are applied when they are accepted at their port, and a grant in the same
cycle is checked before that cycle's reports.

=====================================  ====================================================
check                                  rule
=====================================  ====================================================
grant fields                           destination owned by the lane's slices, local index
                                       below ``DESTS_PER_SLICE``, window 1 to 64, reserved
                                       bits 0, no unknown bits while valid
sequence numbers                       each grant starts where the destination's last one
                                       ended, from 0 after every core reset
window upper limit                     at most min(backlog, budget, 64) from every report
                                       accepted before the grant, which also checks the
                                       bound invariant and that cells granted never exceed
                                       cells enqueued
window lower limit (16-cycle rule)     at least min(backlog, budget, 64) from the reports
                                       accepted 16 or more cycles before it, when nothing
                                       contends (see below)
plane choice                           the model's choice for the cycle three before the
                                       grant, while both lanes have been ready since the
                                       last core reset; otherwise only that it is known
round-robin order                      while a slice has a fixed set of destinations and
                                       no report competes for its slots, each winner is
                                       the first destination after the previous winner,
                                       in order of local index and with wrap, that still
                                       has a backlog
turns under the bank mask              while a slice has a fixed set of eligible
                                       destinations and reports wait for one parity,
                                       each destination of the set is granted at least
                                       once in every eight picks of the slice
lane slots                             in that steady state, with every slice picking, no
                                       lane slot is lost on either lane
grant handshake                        a waiting grant stays valid and unchanged until
                                       taken
registers and counters                 after traffic drains, every register of every node
                                       against the model, and ``GRANTED_CELLS`` of each
                                       slice against ``SLICE_CELLS``
ring frames                            answers carry the request's node and address, a
                                       write answer its data; busy frames come back
                                       unchanged but for the kind; frames that no node
                                       takes leave six cycles after they enter
reads across a core reset              the true value or an abort, never a cleared value
ring access time                       every answer leaves ``ring_out`` 12 ring cycles after
                                       its request entered ``ring_in``, plus one for each
                                       frame in its node's slot from the sixth cycle on
                                       (below)
pick order under a one-parity stream   in ``corners``, every pick of slice 0 as the pointer
                                       and masking rules give it (below)
resets                                 report ports and grant valids low from the sixth
                                       edge after ``core_rst_n`` falls until the sweep
                                       ends (from the eighth at power-on, once the reset
                                       has passed its stages), ready high again within 300
                                       cycles of release, a frame taken at the fifth ring
                                       edge after a ring reset
liveness                               at the end of each run every enqueued cell is
                                       granted, arrives and is released, with reports
                                       still flowing
pass-through bus                       assertion ``thru_two_cycles``: ``thru_out`` equals
                                       ``thru_in`` of two cycles before, in every run
=====================================  ====================================================

The plane model follows the interface's formula exactly and lags the ports
by three cycles. It stops, with a note, when a lane is not ready, because the
choice cycle of a grant that waited is no longer known. A drain written while
its plane's load is not 0 also stops it.

After a ``BOUND`` or ``CONTROL`` write the old and the new value are both
allowed from the moment the request is sent until 48 cycles of a ready lane
after the answer, since picks made before the write may still be in flight.

The round-robin order is checked only where no report is sent to the slice.
With reports waiting for both parities the masks alternate from pick to pick,
and the interface's rule then lets the pointer pass a destination in several
rounds running. In ``workload`` we saw destinations wait over three rounds of
their slice, which is within the rule, so no general bound on the wait is
checked. Reports to one parity only are the exception, described below.

At power-on the ring nodes hold whatever state they started in until the ring
reset reaches them at the third edge, and ``ring_out`` is empty from the
fourth. The ring master judges the frames that leave the ring from the fifth
ring edge on, which matters when the power-on reset is at its minimum length.

Report rule and contention
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the lower limit the model keeps, for each destination, a second state
built only from reports that the rule says must have been applied. A report
joins it 16 cycles after it was accepted, and the check is made only for
grants whose lane was ready for the 16 cycles before and has had, since it
was last not ready, two ready cycles in a row with no grant valid at its
port. The bench keeps that second condition in the model's ``lane_backlog``
bit: set in a cycle in which the lane is not ready, cleared at the second of
two ready cycles in a row with no grant valid. Until then the lane's queues
still hold grants that the stall left, which the interface counts as
contention (Timing rules). The plane checks, the starvation check and the
settling of register writes keep to the ready count alone.

A report is contended, as the interface defines it, when for some k more
than k other reports for the same slice were accepted at any report port in
the 16 + 4k cycles before it. Reports accepted in its own cycle are not
counted. Reports of one slice share its slots, and a parity serves one every
four cycles while picks run, so such a report can wait behind the others.
The model judges this over every report since the last core reset. With
the other reports ranked j = 1, 2, ... from the latest, at cycles t_j, a
report at cycle t is contended when t <= t_j + 4j + 12 for some j, and each
new report raises every t_j + 4j by 4, so one number a slice (its largest
t_j + 4j) carries the whole history. k is not bounded by the queues: a
stream of more than one report every four cycles keeps a large k true long
after the queues have drained (in ``corners`` the smallest k that made a
report contended reached 4,201), and a model that checked k only up to the
33 places in which a slice's reports can wait judged 4 to 12 more grants
than the rule in ``backpressure``, ``hot_bank``, ``bound`` and
``corners``. A contended report joins the lower
state 256 cycles after it was accepted. The interface bounds that wait at
170 cycles, so the lower limit lags but never asks for a report that may
not have been applied.

Round robin under the bank mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When reports wait for one parity only, every other pick is masked. A masked
pick whose turn holder lies in a masked bank leaves the pointer where it was,
so the next pick, which is not masked, grants the turn holder. Before this
rule a masked pick moved the pointer to its winner, and the protocol models
found a destination that was then passed over for as long as the reports
lasted (CSCH protocol models, Findings). The end of ``hot_bank`` repeats that
case on slice 1, three times, with its four destinations at local indices
base, base + 1, base + 3 and base + 4 for bases 0, 294 and 678, so that the
turn holder's search runs in groups 0, 9 and 21 of the vector.

For base 0, local indices 0, 1, 3 and 4 hold 16,000 cells each under a bound of 32,767,
and fabric receive does not report their cells, so all four stay eligible
and no report of their own reaches the slice. No other index of the slice
has a backlog. Enqueue reports of 0 cells to index 8, in bank 0, are offered
in every cycle that the port allows, and both lanes stay ready. In each of
four rounds of 150 picks, every one of the four destinations must be granted
at least once in every eight consecutive picks of the slice. With the rule
we see waits of at most six picks.

A pick starts every other cycle from the cycle in which ``CONTROL`` enables
picks, and the parity of that cycle decides which of a pick's two slots
comes first, so the rounds must start on both parities. The ring clock is
asynchronous to the core clock, so each round clears ``CONTROL`` and then
sends the enabling write at a ring edge chosen a whole number of core
periods after the first round's write. The number is even for round 2 and
odd for rounds 1 and 3. At 1.176 ns the edges fall exactly 2,500 periods
after the first write, 0.007 of a period more than 1,267 periods after it,
and 0.007 less than 3,733. An offset that is not exact can move the write
by one core edge in the node's synchronizer, but only one of a late and an
early offset can, so at least one odd round starts on the other parity. The
parity is not visible at the ports. In a separate simulation that watched
the slice's pick start inside the design, rounds 0 and 2 started on one
parity and rounds 1 and 3 on the other for each of seeds 1 to 10.

Ring access time
~~~~~~~~~~~~~~~~

The interface fixes the access time of the ring in ring cycles (Register
ring, Access time). The monitor in ``tb/csch_ring_timing.sv`` sees only the
ring ports. It numbers slots by the ring edge at which they enter
``ring_in`` and judges each slot when it leaves ``ring_out`` six edges later.
A request that leaves neither as itself nor as a busy frame was taken by its
node, and an answer that leaves in a slot was put in by its own node. From
these two facts the monitor knows, for every slot, at which ring positions it
was occupied. Each answer must then leave in the first slot that was empty at
its node from the sixth slot after the request on, which checks the earliest
and the latest time together. A ring reset clears the monitor, and judging
starts again with the slots that enter from the fifth edge after release.

``+ring_earliest_cycles=N`` (12 by default) and ``+ring_latest_extra=N`` (0)
move the two bounds. Run once at commit 8a7a895 with either bound one cycle
tighter, the check fails on every access it judges: ``ring`` with
``+ring_earliest_cycles=13`` stopped at the bench's limit of 200 errors
(``ring node 0 answered after 12 cycles, at least 13 expected``, and on), and
``resets`` with ``+ring_latest_extra=-1`` failed all 119 accesses (``ring
node 1 answered after 12 cycles, at most 11 expected``).

Over the twelve runs of seed 1 at commit 8a7a895 the monitor timed 1,696
accesses and found none outside the bounds. Every access whose slot was free
took exactly 12 cycles. Core traffic means that a report or grant was valid
during the access, and an access across a core reset is one that a core
reset overlapped.

======  ==============  ==============  ==============  ==============  ===========
node    read            read, traffic   write           write, traffic  abort
======  ==============  ==============  ==============  ==============  ===========
0       12 (58)         12 to 61 (22)   12 (1)          none            12 (1)
1       12 (361)        12 to 53 (22)   12 (126)        12 (42)         12 to 26
                                                                        (29)
2       12 (127)        12 to 44 (9)    12 (14)         12 (41)         25 (1)
3       12 (125)        12 to 34 (7)    12 (4)          12 (18)         15 (1)
4       12 (127)        12 to 23 (6)    12 (4)          12 (16)         20 (1)
5       12 (496)        12 to 20 (9)    12 (26)         12 (1)          14 (1)
======  ==============  ==============  ==============  ==============  ===========

Each entry gives the cycles from request to answer and, in parentheses, the
number of accesses. Everything above 12 is waiting for a slot: the longest
wait was 49 cycles, in ``corners``, whose reads are followed by up to 13
frames for no node. 126 of the accesses were overlapped by a core reset,
which ended 34 of them in abort. A node keeps one access, so a request
behind it comes back busy and is not an access.

Pick order under a one-parity report stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When reports wait for one parity at every pick, the masking rule makes picks
alternate between masked and open, and the pointer rule then fixes every
winner. ``corners`` runs eight such rounds on slice 0, each of 120 picks of
four destinations that never run dry, under 0-cell reports to index 8 (bank
0) or 9 (bank 1):

======================  ==========  ===========  ==================================
destinations            reports to  rounds       what it reaches
======================  ==========  ===========  ==================================
4, 32, 33, 35           8           3            turn holder in the next group
                                                 while the pointer's group is
                                                 empty above the pointer
294, 295, 297, 298      8           2            group 9 of the vector, turn holder
                                                 next to the pointer
294, 295, 297, 298      9           1            the same with odd banks masked
4, 32, 33, 35           9           2            the same with odd banks masked
======================  ==========  ===========  ==================================

Picks start every other cycle from the cycle in which ``CONTROL`` enables
them, so the first round is the reference for the others. Each later round
is enabled an even or an odd number of core periods after it, the odd ones
leaning to both sides of the whole period in pairs, as in ``hot_bank``, so
that picks start on both slot parities.

Three things are not visible at the ports: the pointer at the start, the
phase of the mask, and how long a winner stays out of the vector. A winner is
out for the next two picks, or for three when its bank's parity makes its
read wait a cycle for its slot, and which parity waits depends on the slot
parity on which picks started. The check replays the interface's rules for
all 16 combinations (four start pointers, two phases, two alignments) and
fails unless one gives the granted order exactly. Over seeds 1 to 10
``corners`` passes, and one or two combinations fit each round. Two other
sets that we tried, 2, 16, 17 and 20, and 294, 297, 298 and 300, fit no
combination on the RTL: there the time out of the vector varies from pick to
pick. We left them out rather than widen the model.

Refresh under a busy bank
~~~~~~~~~~~~~~~~~~~~~~~~~

A ``BOUND`` write starts a refresh that must make eligible every destination
whose backlog came while the bound was too low (interface, Admission, Bound
changes). The refresh claims a slot of its own once a bank's slots have
been denied to it twice in a row, and the interface bounds it at 3,200
cycles whatever the traffic does. Two runs raise the bound while one bank
stays busy: ``refresh_busy_reports`` keeps a report
waiting for the bank on every port in every cycle, and
``refresh_busy_picks`` has six destinations of the bank picked all the time.
In both, eight destinations of that bank hold a backlog that the old bound
left, and nothing reports them after their enqueue reports, so only the
refresh can make them eligible.

Each of the eight must be granted within 3,600 cycles of the cycle in which
the bench has the write's answer (write done), while the busy traffic goes
on. Of these, 3,200 cycles are for the refresh and 400 cover the round
robin's way to each destination. The traffic goes on for 7,200 cycles after
the write, twice the check's span, so that a refresh that it holds off shows
as no grant at all while it lasts. Two guards keep the bank busy as
intended: each report port must take 720 reports in those 7,200 cycles, and
the slice must pick 600 times. At seeds 1 to 5 we saw 1,113 reports a port
and 1,566 to 1,571 picks. Each run starts the generator again
from the run's seed after its setup, so that a seed draws the same
destinations and bounds whether the case runs alone or at the end of
``bound``.

With the refresh claim both runs pass at seeds 1 to 5 on both revisions, in
the four-state simulator (``make sim`` and ``make sim-eco``) and in
Verilator (the binary built as under Running the bench, from the sources
and from ``build/eco/src``), with equal hashes of the transfers in the two
simulators for each of the 20 pairs. The eight are granted within these
spans of the write done:

======  ==========================  ===========  ======================  ======================
seed    ``refresh_busy_reports``,   picks run's  ``refresh_busy_picks``  ``refresh_busy_picks``
        first and last, both        slice, bank  first and last, base    first and last, ECO
        revisions
======  ==========================  ===========  ======================  ======================
1       835, 2,339                  0, 1         854, 2,414              868, 2,420
2       683, 2,131                  1, 1         1,190, 2,482            1,167, 2,483
3       827, 2,187                  3, 3         558, 2,462              535, 2,455
4       475, 2,067                  0, 3         483, 2,363              484, 2,324
5       443, 2,195                  3, 1         503, 2,335              494, 2,350
======  ==========================  ===========  ======================  ======================

On the RTL before the claim (commit e511877), with the bench's span then at
3,000 cycles and 6,000 cycles of traffic, both runs failed at the same
seeds, in Verilator (the binary that the sign-off bench builds) and in the
four-state simulator, with equal hashes of the transfers in both. No other
check of the bench fails there, and none of the eight is granted while the
traffic lasts. The first error of seed 1 in each run::

    ERROR cycle 4263: destination 0x0c7 not granted within 3000 cycles of the BOUND write done at cycle 1263 (bound 0 to 1000, reports waiting for bank 3)
    ERROR cycle 4892: destination 0x251 not granted within 3000 cycles of the BOUND write done at cycle 1892 (bound 703 to 6016, six destinations of bank 1 picked)

==========  ==============================  ==========================================
seed        ``refresh_busy_reports``        ``refresh_busy_picks``: slice, bank, bounds,
            write done, errors at           write done, errors at
==========  ==============================  ==========================================
1           1,263, 4,263                    0, 1, 703 to 6,016, 1,892, 4,892
2           1,263, 4,263                    1, 1, 1,065 to 5,976, 1,901, 4,901
3           1,263, 4,263                    3, 3, 667 to 3,704, 1,807, 4,807
4           1,263, 4,263                    0, 3, 667 to 6,058, 1,875, 4,875
5           1,263, 4,263                    3, 1, 675 to 3,157, 1,808, 4,808
==========  ==============================  ==========================================

With the span at 3,600 cycles and 7,200 cycles of traffic, seed 1 of both
runs still fails on that RTL in the four-state simulator with all eight
missing, the first errors at cycles 4,863 and 5,492.

On that RTL ``bound`` failed the same way in the sign-off bench of all six
configurations, and with the RTL state checks bound in, where no state
check fired and the other eleven runs passed. In the ECO revision the
throttle stops the eight of ``refresh_busy_picks`` up to 72 cells short of
the bound (640 under 703 at seed 1), and both runs failed there at seeds 1
to 5 as on the base. Once the report stream stopped, the eight of
``refresh_busy_reports`` were granted 193 to 847 cycles later. Those of
``refresh_busy_picks`` were granted 122 to 202 cycles after the six stopped
being topped up and the drain began, while the six were still picked. The
drain reports the eight's released cells, and each report brings its
destination's eligibility up to date (interface, Admission), which would
explain it. A copy of the run without the top-ups failed the same way, so
the picks alone held the refresh off.

Copies of the runs outside the repository showed both directions of the
check on the RTL before the claim, at seed 1. Without the report stream, or without the
six, the eight were granted 117 to 1,049 and 123 to 891 cycles after the
write done, the check passed, and the guards failed. With fewer cells than
the bound for the eight, the guard that they stop with a backlog left
failed.

These runs have weaknesses:

* The 3,600 cycles count from the cycle in which the test has the write
  done, 11 or 12 ring cycles (about 100 core cycles) after the slice's
  configuration port acknowledges the write. Against a bound counted from
  the acknowledge, the check is looser by that much.
* Only grants are judged. ``STATUS.REFRESH`` is not read, so a refresh that
  ends late but grants within the 3,600 cycles passes.
* Each run covers eight destinations of one bank of one slice, with slice 0
  and bank 3 fixed in ``refresh_busy_reports``. Nearby seeds can draw alike
  (seeds 3 and 4 both draw a bound of 667).
* The guards hold fixed counts (720 reports, 600 picks) and do not show that
  every slot of the bank's parity was taken. The stop guard's wait for 200
  cycles without a grant was not seen to fail alone.
* The last of the eight in ``refresh_busy_picks`` came 2,324 to 2,483
  cycles after the write done, so the 3,600 cycles leave more than 1,100 in
  hand. Neither run keeps one bank of each parity busy, the case that sets
  the interface's 3,200 cycles, so neither comes near it.
* ``bound`` holds the refresh to 1,300 cycles while the slices pick over
  all four banks evenly. That is tighter than the interface, which allows
  3,200 cycles while picks arrive, so a design that met the interface
  could fail it. No sign-off run writes ``BOUND`` with no report or pick
  arriving, the case of the interface's 1,100 cycles. A probe on a copy of
  the bench read that case, and the case of most picks in one bank (run
  record Late change of release 1.4, The short refresh limit).

Runs
----

``DESTS_PER_SLICE`` is not visible at the ports, so every run but ``ring``
starts by sending a report to each local index from 768 up and reading the
slices' ``INVALID_REPORTS``. Traffic then uses every valid index. The review
findings named below are those of the design review.

.. list-table::
   :header-rows: 1
   :widths: 14 36 38 12

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - ``workload``
     - 192 destinations over all banks of all slices, both lanes always
       ready, ``BOUND`` written first.
     - ``FIGURE grant_rate_gps`` over 3,000 whole cycles, and at least 1.9992
       grants a cycle (1.7 a nanosecond at 1.176 ns). Gives the activity for
       power.
     - R10, R14
   * - ``backpressure``
     - Random one-cycle stalls on both lanes, ``gnt0_ready`` low for 1,000
       cycles at full load, then random. A report flood to slice 2 and gaps
       in the occupancy streams.
     - 16-cycle rule after the stalls, report ports seen holding off, gapless
       sequences, ``GRANTED_CELLS`` and ``SLICE_CELLS`` agreeing with each
       other and the model. Then, after a core reset, the lane backlog case
       below.
     - R3, R4, R5, V1
   * - ``lane_backlog``
     - Not one of the twelve sign-off runs: ``make sim
       PLUSARGS=+test=lane_backlog``. Sixteen destinations of slice 0 and
       four of slice 1 under traffic. Destination 0x0c3 gets 81 cells; when its grant
       of 64 is seen, lane 0 is held not ready for 200 cycles with the queue
       manager quiet, and reports of 78 and 147 cells to 0x0c3 come 67 and
       196 cycles after that grant. The phase draws from its own seed, so it
       is the same here and at the end of ``backpressure``.
     - The 16-cycle rule as the interface gives it: the grant of 17 cells
       chosen in the stall leaves 17 cycles after the lane is ready again and
       is not judged, and the grants after the lane has run empty (two ready
       cycles in a row with no grant valid) are.
     - V1
   * - ``release``
     - Five destinations of slice 1 (bound 128) filled to the bound three
       times, then reports of releases only: arrival and release on different
       streams in both orders, the release on both streams at once, a stale
       report after it, or a newer release before an older one. One
       destination each in slices 0, 2 and 3 (bound 512) held at its bound
       and then released in 12 steps of 1 to 7 cells.
     - No grant past the bound, and a grant again after each report of
       releases only. Each partly released destination is granted up to
       exactly its bound plus the cells released.
     - R1
   * - ``hot_bank``
     - 48 destinations of slice 1, all in bank 0, with a report to that bank
       every 10 cycles, then a 500-cycle flood on all three ports. After the
       drain, four rounds of 150 picks of indices 0, 1, 3 and 4 of slice 1
       under 0-cell reports to index 8 in every cycle that the port allows,
       started on both parities through ``CONTROL``.
     - Hot destinations granted within a round of their slice, the 16-cycle
       rule on the hot bank, every other slice still taking reports and no
       report waiting over 200 cycles. In the rounds, each of the four
       granted in every eight picks of the slice.
     - R2, S1, S5, M1
   * - ``bound``
     - Backlog under a bound of 0 on 12 destinations a slice, three in each
       bank, with no later reports, then a raise to 256, so that the slices
       pick over all four banks while the refresh runs. The bound lowered
       to 48 and 64 and raised again under traffic, ``BOUND`` written with
       0xFFFF, ``CONTROL`` cleared and set on each slice in turn. After the drain, 24 destinations a slice over all
       banks (eight of them with a backlog of 3 to 8 windows of exactly 64
       cells) are loaded with picks disabled, and all slices are enabled
       together with no further reports. Then bursts of 6 to 21 enqueue
       reports to one bank of one slice, four banks on each slice. Last,
       after both resets each time, the two refresh cases below.
     - No grant at bound 0, every destination granted within 1,300 cycles of
       the raise, ``STATUS.REFRESH`` seen clear within 1,300 cycles of the
       writes done, a limit of the bench's own for picks spread evenly over
       the four banks (the interface allows 3,200 cycles while picks
       arrive), ``BOUND`` reading 0x7FFF.
       ``CONTROL`` reading 0 and no pick of the disabled slice while the
       other three go on granting, and picks again after. Round-robin order
       for every pick and no lane slot lost in 500 cycles. ``ENQ_REPORTS``
       of the slice after each burst.
     - S2
   * - ``refresh_busy_reports``
     - Not one of the twelve sign-off runs: ``make sim
       PLUSARGS=+test=refresh_busy_reports``, and at the end of ``bound``.
       Slice 0 keeps its reset bound of 0 while eight destinations of bank 3
       get 500 cells each. From 300 cycles later every report port is
       offered a report in each cycle that it has none waiting (enqueue
       reports of 0 cells, and occupancy reports of 0 arrived and 0
       released, to 40 other destinations of bank 3). 200 cycles into that
       stream ``BOUND`` is written 1,000, and the stream goes on for 7,200
       cycles after the write.
     - Each of the eight granted within 3,600 cycles of the write while the
       stream goes on (Refresh under a busy bank). Each port takes at least
       720 reports in the 7,200 cycles.
     -
   * - ``refresh_busy_picks``
     - Not one of the twelve sign-off runs: ``make sim
       PLUSARGS=+test=refresh_busy_picks``, and at the end of ``bound``. On a
       slice and bank drawn from the seed, eight destinations stop at a
       bound of 600 to 1,200 with 200 to 800 cells left and none released.
       Six more destinations of the bank get 4,000 cells each, which the
       queue manager tops up, and fabric receive reports their cells, so the
       slice picks them all the time. ``BOUND`` is then raised to 3,000 to
       8,000, and the six go on for 7,200 cycles after the write.
     - Each of the eight granted within 3,600 cycles of the write while the
       six go on. The slice picks at least 600 times in the 7,200 cycles.
     -
   * - ``invalid``
     - Reports with non-zero reserved fields, one stream or both streams in
       the same cycle, reports with an index at or above
       ``DESTS_PER_SLICE`` where there is one, and occupancy reports with
       inflated counts. Then drops on every port, with idle cycles between
       them, until both drop counts reach 300 to 480, and again until they
       reach 0x1FE or 0x1FF.
     - ``ENQ_DROPPED``, ``OCC_DROPPED`` and ``INVALID_REPORTS``, the drop
       counts read at both points. Dropped reports change nothing, and the
       last valid index is granted.
     -
   * - ``wrap``
     - Two destinations a slice, 66,000 cells or more each, with every
       ``DRAIN`` written to 0.
     - Every 16-bit count of those destinations, and ``GRANTED_CELLS`` and
       ``SLICE_CELLS``, wraps at least once. The plane loads saturate at
       65,535 and every plane choice is still exact.
     -
   * - ``single_lane``
     - Traffic on slices 2 and 3 only, lanes always ready. Eight ``DRAIN``
       values written between two traffic phases, two of them 0.
     - Every plane choice exact, ``DRAIN`` bits 15:8 reading 0, ``LOAD`` of
       the undrained planes read back, no grant on lane 0.
     - R9
   * - ``resets``
     - Both resets at their minimum length from power-on. A core reset alone,
       a ring reset alone and both together in mid-traffic, with ring reads
       in flight.
     - First reports taken when the ports open, ``STATUS`` read during the
       sweep, reads across the resets, registers unchanged by the ring reset,
       the first frame after it taken at the fifth edge.
     - R6, S3, S4
   * - ``reset_ring``
     - A core reset of minimum length starting in each core cycle of a ring
       read, and of a ring write, to slice 0. Then a ring reset of minimum
       length starting in each core cycle of a ring read of slice 0, from 8
       cycles before the frame is sent to 4 after a clean read's answer.
     - Reads of ``CONTROL`` give 1 or abort. Writes of ``BOUND`` end in write
       done or abort and read back as written or 0. Both outcomes are seen.
       Under the ring resets every read, sent again where the reset lost it,
       and a last read after them, answer ``CONTROL`` as 1 within the bench's
       400 ring edges; reads lost and reads not lost are both seen.
     - R7, S4
   * - ``ring``
     - Reads of every register of every node before any traffic, unlisted
       addresses, a second frame right behind the first at every node, 24
       frames that no node takes, all nodes at once, then light traffic.
     - Reset values, unlisted addresses reading 0 and ignoring writes, the
       follower coming back busy and a busy write changing nothing, passing
       frames unchanged after six cycles, masked bits of ``BOUND`` and
       ``DRAIN``.
     - R8
   * - ``corners``
     - Under traffic, reads of every node followed by 6 to 13 frames for no
       node. 300 and then 200 occupancy reports of 0 cells to 16 idle
       destinations of slice 3 on stream 0. Occupancy drops one at a time,
       with idle cycles between them, from 0x0FA to 0x103, and in pairs from
       0x1FB to 0x203. A core reset of 400 cycles with a read in flight at
       every node. Then the eight rounds of slice 0 under a one-parity
       report stream. Last, three rounds on slice 3 with picks held off
       while five destinations take 2 to 4 windows each: one of group 14
       (local index 448 + p), three of group 15 below p and the one of group
       15 at p, with no report for any of them once the picks start. The
       group-14 destination must be granted its whole backlog within 20
       cycles a window and 32 more from the set's first grant.
     - Ring access time with slot waits, ``OCC_DROPPED`` read after every
       drop near a carry, every read during the reset aborted, the exact
       pick order of each round.
     -

R3 is also covered by the assertion ``read_write_apart`` in both SRAM
wrappers, which every run exercises.

Results
-------

The table gives seed 1 with the bench of this release on the base RTL of
commit 4223e92, from sign-off's bench runs in its clean clone (Verilator,
runs/make-signoff.rst, release-7) and from ``make sim`` (four-state) for the
runs that sign-off does not run. The rows of ``bound`` and the two refresh
runs come from the bench with the refresh span at 3,600 cycles (Refresh
under a busy bank), run in both simulators. The other sign-off runs, run
again with the current bench in both simulators, gave the figures of the
table unchanged. Both simulators give the same verdicts, cycle counts and
hashes of the transfers for every run in the table. The refresh claim moves
the picks of every run that writes ``BOUND`` under traffic, so the cycle
counts are not release 1.3's. The counts of grants checked against the
16-cycle rule are the model's closing note. The row of ``reset_ring`` comes
from the bench with its ring-reset sweep, run after release 1.5.1 in
``make bench`` (Verilator) and ``make sim`` (four-state), which gave the same
count and hashes; the base and ECO revisions give the same figures.

========================  =======  ======  ===========================================
run                       result   cycles  note
========================  =======  ======  ===========================================
``workload``              pass     9,571   ``FIGURE grant_rate_gps 1.7007`` over 2,282
                                           cycles, no lane slot lost; 5,347 grants
                                           checked against the 16-cycle rule
``backpressure``          pass     11,714  69 grants checked against the rule, the lane
                                           backlog case included
``release``               pass     6,952   22 grants checked against the rule
``hot_bank``              pass     26,450  3,904 grants checked against the rule
``bound``                 pass     47,181  5,243 grants checked against the rule, the
                                           refresh cases included
``invalid``               pass     8,686   ``DESTS_PER_SLICE`` is 1,024, so no index
                                           is invalid
``wrap``                  pass     18,389  9,096 grants checked against the rule
``single_lane``           pass     11,357  4 grants checked against the rule
``resets``                pass     9,987   150 grants checked against the rule
``reset_ring``            pass     76,059  with the ring-reset sweep, from cycle
                                           49,324 on: 89 reads lost and sent again,
                                           35 not lost
``ring``                  pass     14,630  11 grants checked against the rule
``corners``               pass     31,892  2,068 grants checked against the rule;
                                           33,066 and 2,076 with the slice 3 rounds
``lane_backlog``          pass     4,562   not a sign-off run; 5 grants checked
``refresh_busy_reports``  pass     13,363  not a sign-off run; the eight granted 835
                                           to 2,339 cycles after the write done
``refresh_busy_picks``    pass     15,404  not a sign-off run; the eight granted 854
                                           to 2,414 cycles after the write done
========================  =======  ======  ===========================================

With the bench of commit 8a7a895, whose traffic differed between the
simulators (Testbench), all 120 runs of seeds 1 to 10 passed. An earlier version
of the bench modelled contention as reports to the same slice and parity
only, and then flagged six runs (``single_lane`` seeds 3, 5 and 8,
``resets`` seeds 3 and 7, ``workload`` seed 10) in which an enqueue report
had arrived a few cycles after other reports of its slice, to the other
parity, and was missing from a grant 16 to 36 cycles later. The interface's definition counts those as
contended, so they are not faults of the RTL. They do show that a report
can wait well beyond the 16 cycles behind a burst to its slice.

We also built the bench with the pick logic as it was before the pointer
rule. Only ``hot_bank`` fails there, with seeds 1, 2 and 3 alike. Index 0 is
passed over for 145 to 150 picks in a row in every round, so on both
parities, and in the last round the starvation check fires as well. The
other ten runs pass on that version, so none of them sees the fault.

==========================  ======================  ==============================
pick logic                  ``hot_bank``, seed 1    longest waits of indices
                                                    0, 1, 3 and 4, per round
==========================  ======================  ==============================
before the pointer rule     fail, 5 errors          150 2 2 2, 145 3 2 4,
                                                    150 2 2 2, 145 3 2 4
with the pointer rule       pass                    3 3 3 3, 6 3 3 3,
                                                    3 3 3 3, 6 3 3 3
==========================  ======================  ==============================

Mutants
~~~~~~~

The draw comes from the RTL's text alone, so it has been the same at every
level since the RTL froze at 06dd815. At commit 8a7a895 each level's mutant
run (``signoff run signoff/LEVEL.toml --only mutants``) gave these counts, next
to those of ``make signoff`` from a clean clone at 7c79aa2, whose bench had
neither ``corners`` nor the ring access time check:

==================  ==============  ==============  ==============  ==============
level               all, 7c79aa2    all, now        control,        control, now
                                                    7c79aa2
==================  ==============  ==============  ==============  ==============
top                 27 of 30        29 of 30        16 of 20        18 of 20
slice               26 of 30        26 of 30        16 of 20        16 of 20
grant partition     30 of 30        30 of 30        19 of 20        19 of 20
==================  ==============  ==============  ==============  ==============

Release 1.4 changed the slice's RTL (the refresh claim), which moved the
draw of the slice and of the top, since both draw from a text that
contains the slice. ``make signoff`` in the clean clone of commit 4223e92
(runs/make-signoff.rst, release-7) gave the table below, and release 1.5's
clean clone (commits c97a3f4 and 4acb66e, release-8), with the bench's
reset fall and refresh span, gave the same counts and survivors at every
level, as did release 1.5.1's runs at fb13c91 (release-9):

==================  ==========  ==========  ==============================
configuration       all         control     survivors
==================  ==========  ==========  ==============================
csch_slice          28 of 30    17 of 20    2, 17, 106, 107, 109
csch_slice_eco      28 of 30    18 of 20    2, 17, 107, 109
csch_grant          30 of 30    19 of 20    103
csch_grant_eco      30 of 30    19 of 20    103
csch_top            28 of 30    18 of 20    3, 17, 92, 105
csch_top_eco        28 of 30    18 of 20    3, 23, 92, 105
==================  ==========  ==========  ==============================

Slice survivors 2 and 17 are the mutants of the same numbers below, and 107
is the ``even_two`` term stuck at 0 as before. 106 is the same term stuck
at 1, answered with it by (B). 109 inverts the reset term of group 23's
clock-gate enable in the eligibility vector, so that the group's flops are
clocked in every cycle out of reset. Each flop still loads only on a clear,
a main update or a refresh update of its own bit, so the vector holds the
same values in every cycle, and the extra clocking uses power and nothing
else, as in (F). No port shows it, and no test is planned for it. The
claim's own logic drew mutants 4 and 6 of the slice (the denied count's
low bit stuck at 1, which never lets the count reach two, and parity 1's
request left out of the claim's try); the refresh runs catch both.

Top survivors 17 and 92 are those of the same numbers below. 105 leaves
slice 1's ``odd_two`` term stuck at 0, the class of the earlier top 104,
and (B) answers it. The ECO top's 23 holds bit 4 of the throttle's spare in
slice 3's refresh compare at 1, so that a refresh can make a destination
eligible whose budget falls short of its window and reserve by up to 16
cells. The pick then computes its window with the compute stage's own
compare and grants nothing, so the mutant shows only as a lost pick slot
after a ``BOUND`` write, as (D) finds for slice survivor 17; this was
reasoned from the patched RTL, not simulated.

Top survivor 3 changes which group clears in slice 3's eligibility vector:
group 14 clears its bit when the winner lies in group 15, and not when the
winner is its own. A winner of group 14 therefore stays eligible while its
pick is in flight, and a winner of group 15 also clears the same bit of
group 14. The first shows only if that destination is picked again before
its update, and the second only if slice 3 has a destination with a
backlog in group 14 (local indices 448 to 479) whose bit a winner 32 above
it clears while nothing else reports it. The bench drew its destinations
at random and no run set up either case. ``corners`` now ends with three
rounds that set up the second (the slice 3 rounds in its row above). With
the survivor's change made by hand in slice 3 alone, ``corners`` failed at
seeds 1 to 3 in both revisions on those rounds alone, first with "slice 3
granted destination 0xdc3 64 of 128 cells in 72 cycles from the first
grant of its set, with no report for it". The first effect is still not
set up by any run.

With those rounds in the bench (commit f925d3c), the bench, mutant and
coverage checks of all six configurations ran again in release 1.5.1's
clean clone (runs/make-signoff.rst, Group-clear rounds):

==================  ==========  ==========  ==============================
configuration       all         control     survivors
==================  ==========  ==========  ==============================
csch_slice          28 of 30    17 of 20    2, 17, 106, 107, 109
csch_slice_eco      28 of 30    18 of 20    2, 17, 107, 109
csch_grant          30 of 30    19 of 20    103
csch_grant_eco      30 of 30    19 of 20    103
csch_top            29 of 30    18 of 20    17, 92, 105
csch_top_eco        28 of 30    18 of 20    17, 23, 92, 105
==================  ==========  ==========  ==============================

Survivor 3 is caught at both tops by ``corners`` at seed 1. The ECO top's
17, the base top's survivor (A), had been caught in the ECO revision by
its throttle run, which follows ``corners`` in the same simulation and
failed on a destination of slice 1 granted at a margin of -1. That run
now passes under the mutant, and 17 survives there as on the base top.
The rounds start it about 1,200 cycles later, which we take to be the
reason; it was not traced further. The ECO top's count over all modules
stays 28 of 30.

With the ring-reset sweep of ``reset_ring`` (commit 08d33e4) the same
checks ran again on all six configurations and gave the same counts,
survivors and coverage (runs/make-signoff.rst, Ring-reset sweep).

Release 1.2's draw, the same as above, ran at every level of both
revisions in ``make signoff`` in the clean clone of commit 1fae2b5, and in
``make release`` at de263be, whose bench differs only in running the new
phases of ``corners`` only when it runs alone (runs/make-signoff.rst,
release-5). The survivors of those runs:

==================  ==========  ==========  ==============================
configuration       all         control     survivors
==================  ==========  ==========  ==============================
csch_slice          28 of 30    18 of 20    2, 17, 107, 108
csch_slice_eco      28 of 30    18 of 20    2, 17, 107, 108
csch_grant          30 of 30    19 of 20    103
csch_grant_eco      30 of 30    19 of 20    103
csch_top            29 of 30    18 of 20    17, 92, 104
csch_top_eco        28 of 30    18 of 20    17, 23, 92, 104
==================  ==========  ==========  ==============================

The ECO top's counts come from ``make release`` alone, since its run at
1fae2b5 failed on the bench without a mutant (Pointer turns and held slots).

Every survivor of the 7c79aa2 runs is listed here with what now answers it.
The letters refer to the analyses below the table.

==================================================  ==========  ===================================
survivor                                            level, no.  answer
==================================================  ==========  ===================================
drop counter's clock-gate enable stuck at 1         top 23      caught by ``corners``:
(occupancy drops)                                               ``OCC_DROPPED`` reads 0x01FE for
                                                                0x00FE after a single drop that
                                                                follows idle cycles at 0x0FD
first flop of node 3's acknowledge synchronizer     top 30      caught by the ring access time
inverted                                                        check, first in ``backpressure``:
                                                                the answer leaves after 9 cycles,
                                                                not 12
pointer-turn search of slice 0, bits 8 and 9        top 99      caught by ``corners``: the order
taken as set                                                    of 4, 32, 33 and 35 fits no start
``odd_two`` term of slice 0's ingress inverted      top 109     caught by ``corners``: an order
                                                                round that started on the other
                                                                slot parity fits no start
bit 2 of a distribution queue's credit count        top 17      survives (A)
inverted in the have-credit test (occupancy
stream 0, slice 3)
``mask_even`` term for reports of both parities     top 92      survives (B)
inverted, slice 0
``odd_two`` of slice 1's ingress stuck at 0         top 104     survives (B)
stale-arrived test stuck at 1                       slice 2     survives (C)
``slot_held`` taken as 0 in the reports-waiting     slice 16    caught by ``corners``: a lone
flag                                                            report behind a held even slot
                                                                misses the 16-cycle rule, judged
                                                                after a quiet wait of slice 0
bit 14 of the refresh's outstanding count stuck     slice 17    survives (D)
at 0
``even_two`` term stuck at 1 / stuck at 0           slice 107,  survive (B)
                                                    108
turn-holder search of group 9, bit 6 stuck at 0     slice 20    caught by ``corners`` from commit
                                                                ac8f3e0: the order after a known
                                                                pointer breaks the pointer rule
pointer-turn search, bit 1 stuck at 0               slice 105   caught as slice 20
pointer-turn search, ``index1[8]`` inverted         slice 109   caught as slice 20
read enable stuck at 1 in the enable of slice 1's   grant 103   survives (F)
sequence macro
==================================================  ==========  ===================================

The ECO revision's partitions draw their mutants from the patched RTL.
In the clean-clone run of commit 894e27c (runs/make-signoff.rst) the slice's
ECO run left the same eight survivors as its base run (2, 16, 17, 20, 105,
107, 108 and 109, at the same sites; survivor 17's line moved from 341 to
345 with the patch), and the grant partition's ECO run the same survivor
103. None of them lies in logic that the patches added. In the ECO slice
the refresh's outstanding count (survivor 17) also feeds the throttle's
test for no cells outstanding; with bit 14 stuck that test can only differ
where the count is 16,384 or more, which (D) shows is a lost pick slot
after a ``BOUND`` write. This was reasoned from the patched RTL, not
simulated. The other answers hold unchanged.

(A) The inverted bit makes the queue drop its credit flag after a send at
four or five credits, and a returned credit raises it again. Every report
still reaches the slice, in order and once, but the stream for that slice
then moves one report per credit round trip. In a separate simulation of
``corners`` with this change the flood never took the count below 3, so the
flag was only ever dropped too early, never raised without a credit. The
interface sets a time only for reports that nothing contends, and a second
report of the same slice within the credit round trip is contended, so no
port rule can fail on it.

(B) These change which picks are masked: the choice between parities when
both wait, and whether one waiting report or two count as waiting in the
cycle of the slot. Every grant is still admitted by the same compute, so the
checks on windows, counts and sequence numbers hold. What moves is the place
of a report between picks and, with it, the order of some grants. The
interface ties the mask to when a report starts to wait inside the slice,
and the ports fix that only within the report path's bounds. Under a
steady stream to one parity, where the exact order check runs, at least two
reports always wait and these terms make no difference, except when they
flip the mask outright: the same class caught ``odd_two`` of slice 0 in
``corners``. Two reports of one slice are contended, which leaves the
16-cycle rule out. Under mutant 16 of the slice a lone report whose slot is
held by a pick could wait one pick longer and so miss the 16-cycle rule by
two cycles, but we have not found a way to set up that cycle from the ports.
The held-slot phase of ``corners`` sets it up. Under the present rule it
first waits until no earlier report of slice 0 contends with that report
(Pointer turns and held slots).

(F) With the read enable stuck the macro reads in every cycle in which it
does not write. The lane takes the read data only in the cycle after its own
read, and a later read changes the data only after that, so the extra reads
use power and nothing else. Sign-off sets such a mutant aside when it can
prove that no output uses the reads, and here it did not finish.

An earlier draw, on the RTL before the round-robin change, caught 29 of 30
and 19 of 20. Each mutant runs in the netlist from an all-ones start. The
table shows how the survivors of the bench before that were caught.

=============================================  ===============  ====================================
mutant                                         caught by        check
=============================================  ===============  ====================================
oldest-entry choice of slice 3 in the          ``bound``        a report left in the input stage
enqueue input stage                                             breaks the round-robin order
window compare ``backlog != 64`` in slice 0    ``release``,     a pick after an exact last window
                                               ``bound``        loses a lane slot
bit 2 of the released count in slice 3         ``release``      granted up to bound plus released
clock-gate enable of the occupancy drop        ``invalid``      ``OCC_DROPPED`` after idle cycles
counter                                                         next to a carry
bit 8 of the top's read data                   ``invalid``      drop counts of 256 and more
``CONTROL`` write decode in slice 0            ``bound``        grant while disabled
round-robin pointer of slice 2                 ``bound``        round-robin order
=============================================  ===============  ====================================

In ``release`` the window mutant showed through the 16-cycle check under the
bench's earlier contention model; ``bound`` catches it by design.

Two mutants of that draw survived. Inverting the first flop of node 3's
acknowledge synchronizer on the ring side made the answer come early with
the right data, and the interface then bounded no access time. The current
draw has the same mutant, and the ring access time check now catches it.
Letting the grant partition's acknowledge load node 5's read data in any
state changes the read data only for an acknowledge that arrives after the
core reset has aborted the access. The abort frame carries the request's
data, and the next access loads the read data again before the ring side
takes it.

The ring node's state and the ring reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench of release 1.5.1 passed with the ring reset's clear of the core
half's handshake state (csch_ring_node_core.v) left out. With it taken out in a scratch copy of the
sources, ``resets``, ``reset_ring`` and ``ring`` passed at seed 1 in the
four-state simulator; the other runs were not made with it.

Read from the RTL: the state then holds through a ring reset. Only a ring
reset that reaches the core half while it waits for its configuration
port's acknowledge can show this. That wait is three core cycles at a slice
and at the grant partition, two at the top. The acknowledge comes during
the reset and is not taken, and the core half then waits for it for good.
Its ring half takes the next frame for the node and is never acknowledged,
so the node answers no access again and every later frame for it comes back
busy. A reset at any other time leaves the core half idle, or done and
leaving done once the request is low. ``resets`` asserts its ring resets at
random points of its traffic, and at seed 1 none of them reached a node in
those cycles. At power-on the four-state simulator starts the state unknown,
and the ``default`` arm sets it idle on the first edge after the release.

``reset_ring`` now ends with a ring reset of minimum length starting in each
core cycle of a read of slice 0 (its row above). With the clear left out, in
scratch copies of both revisions' sources, the run fails at seed 1 in the
four-state simulator. The first errors are at the reset that starts 17 core
cycles after the frame is sent::

    ERROR cycle 57862: no answer to ring access kind 1 node 1 addr 0x01 data 0x0000
    ERROR cycle 57870: ring reset at offset 17: read of CONTROL answered kind 0 data 0x0000

It stops with 25 errors at the run's watchdog. The watchdog was raised from
60,000 to 100,000 cycles, since the run now takes 76,059. Without the fault
the run passes in both simulators on both revisions, and seeds 1 to 5 of
the base pass in the four-state simulator with the same count. The sweep is made at
slice 0's node only and at the bench's fixed clock periods. The other five
nodes use the same module, so the fault is in all six; a fault at one
node's instance alone would not be seen. A ring reset during a ring write
is still not tested (Limits).

Pointer turns and held slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two phases at the end of ``corners`` answer slice survivors 16, 20, 105 and
109. Both run on slice 0.

``pointer_turn_rounds`` first grants one destination with 5 cells while no
other destination of the slice has a backlog, so the pointer stands on it.
With picks disabled, four destinations above it each get one window of
backlog. Each of them is therefore granted once and never comes back into
the vector, and the time a winner stays out no longer matters. Enqueue
reports of 0 cells to one bank then wait at every pick, and picks are
enabled. The four grants must fit the interface's pointer rule from the
known pointer under some sequence of masks that the masking rule allows. The
check lets every pick be open or masked from either parity, except that no
parity is masked in two picks in a row, and a skipped pick counts as masked.
On each mutant the first pick is masked and the pointer moves where the rule
keeps it, so the second grant passes over the turn holder, which no mask
sequence allows.

=======  ==================  ==========  ===============  =======  ===============
pointer  destinations        reports to  order, RTL       mutant   order, mutant
=======  ==================  ==========  ===============  =======  ===============
100      294, 297, 298, 300  8           297 294 298 300  20       297 298 300 294
37       48, 49, 52, 56      8           49 48 52 56      109      49 52 56 48
64       65, 66, 68, 71      9           66 65 68 71      105      66 68 71 65
=======  ==================  ==========  ===============  =======  ===============

On the RTL all three orders are the ones that the rules give with the first
pick masked and masked and open picks alternating, as the note of each round
says.

``held_slot_rounds`` gives slice 0 twelve odd destinations (401 to 423) and
twelve even ones (448 to 470) with 1,600 cells each, and destination 480
(0x1E0) with none, so each pass of the round robin has a run of odd winners
and then a run of even ones. After a grant of 470, 8 cells are reported for
480 while the odd run leaves the even slots free. After the next grant of
423, and at least 17 cycles after the first report, a lone report adds 30
cells. The grant of 480 at the end of the even run comes 24 to 26 cycles
after that report, so the 16-cycle rule asks for a window of 38.

The rounds before this phase send reports to slice 0 faster than one every
four cycles, and under the 16 + 4k windows a later report stays contended
until each of them has aged 4 cycles more than the one after it. Once the
destinations are loaded, with the picks still off, the phase therefore
waits until the model holds no earlier report against a new one of the
slice (``wait_uncontended``), which took 2,648 cycles with seed 1 and has a
limit of 8,000. Each round then checks that the model judged the grant of
480 that follows the lone report by the 16-cycle rule with that report
applied, that is against 38 cells, and fails if it was not judged or was
judged against less. Both errors were seen to fail once, with seed 1 in the
four-state simulator, on modified copies of the bench outside the
repository. Without the wait the check fails the first two rounds (judged
against 0 cells, not 38), since the lone report contends, and with the
wait's limit cut to 100 cycles the wait fails as well.

When picks start in even cycles, every even winner holds the next even slot,
and only the mask of the following pick lets the report in. Mutant 16 leaves
that mask off, the report waits through the whole even run, and 480 is
granted 8 cells. The ports do not show the start parity, so the round runs
three times, enabled an even and an odd number of core periods after the
first ``exact_turns`` round, with the two odd rounds leaning to opposite
sides. Mutant 16 fails the rounds that start on even cycles, which were the
second and third in the slice's mutant run of commit 1fae2b5, the first in
the ECO slice's, and the first in the slice's run with the quiet wait.

The slice's mutant run with the bench of commit 1fae2b5 (``signoff run
signoff/csch_slice.toml --only lock,design,bench,mutants -j 6``) caught all
four in ``corners``, with these first errors:

=======  ==========================================================================
mutant   first error
=======  ==========================================================================
16       destination 0x1e0 granted 8 cells, reports 16 cycles old allow 38
20       slice 0 order 297 298 300 294 after the pointer at 100 under reports to
         index 8 breaks the pointer rule
105      slice 0 order 66 68 71 65 after the pointer at 64 under reports to index 9
         breaks the pointer rule
109      slice 0 order 49 52 56 48 after the pointer at 37 under reports to index 8
         breaks the pointer rule
=======  ==========================================================================

The draw then gives 28 of 30 and 18 of 20, and 2, 17, 107 and 108 survive.
The ECO slice's run on the same commit (``make eco-src``, then ``signoff run
signoff/csch_slice_eco.toml --only lock,design,bench,mutants -j 6``) caught
the same four in ``corners`` and left the same survivors, with the same
counts. No other level's draw holds these four sites.

Sign-off's gatesim check (``--only lock,design,bench,gatesim -j 6``) passes
all 24 items for the slice and for the ECO slice, and on both netlists the
phases give the same orders and grant times as on the RTL. Over seeds 1 to 10
``corners`` passes on the RTL, and each of the four mutants fails its own
phase. The four-state simulator with the RTL state checks bound in (``make
rtl-checks`` with ``corners`` alone) passes as well.

The RTL merged at commit 85eb5a5 moved part of the slice's draw, but mutant
16 is still ``slot_held`` taken as 0 in the reports-waiting flag. The
slice's own configuration runs no mutant at that commit, because
``backpressure`` fails with no mutant on (``no grant was checked against the
16-cycle rule after the stalls`` at cycle 3955, seed 1), in sign-off's bench
and in ``make bench`` alike. The mutant runs were therefore made on copies of
the slice's configuration whose bench lists fewer runs, with seed 1:

==========================================  ==================  ==================
run                                         bench of 85eb5a5    with the quiet wait
==========================================  ==================  ==================
``corners``, RTL, Verilator                 pass, lone report   pass, all three
                                            judged in round 3   rounds judged
                                            only                against 38 cells
``corners``, RTL, four-state simulator      not run             pass, same hashes
``corners``, mutant 16                      pass                fail in round 1
mutant run, ``corners`` alone               not run             24 of 30, 15 of 20
mutant run, all runs but ``backpressure``   not run             26 of 30, 17 of 20
==========================================  ==================  ==================

The mutant 16 entry for the bench of 85eb5a5 comes from sign-off's mutant
bench of the slice rebuilt with that bench. With the quiet wait, mutant 16
fails with ``destination 0x1e0 granted 8 cells, reports 16 cycles old allow
38 (settled backlog 38, released 0, bound 32767)``. With every run but
``backpressure``, the survivors are 2, 4, 6 and 17 of the whole draw and
106, 107 and 109 of the control draw. ``corners`` alone leaves 1, 12, 91 and
103 as well. The hashes of ``corners`` are enqueue dd1f61ee51d76c43,
occupancy d86fa73fc828492f and grants 79e494f088282509 in both simulators
(``make bench``, and ``make sim PLUSARGS=+test=corners SEED=1``). The ECO
revision's bench (``make bench-eco``) passes ``corners,throttle,planes`` in
59,265 cycles after the same wait of 2,648 cycles, with the same hashes in
the four-state simulator (``make sim-eco``), and fails ``backpressure`` as
the base does. The ECO slice's mutants were not run. Over seeds 1 to 10 in
sign-off's bench, ``corners`` passes except with seed 6, which fails in the
second round of ``exact_turn_rounds``, before the held-slot phase (``slice 0
order under reports to index 8 fits no pointer, phase or delay``), with and
without the quiet wait.

``corners`` now takes 31,892 cycles with seed 1 and up to 36,927 over seeds
1 to 10, of which the quiet wait takes 2,192 to 4,640. Its watchdog stays at
30,000 cycles up to the end of ``exact_turn_rounds``, and the two phases get
16,000 cycles of their own, against about 11,000 that they take, plus the
time of the quiet wait. The run took 2.8 s in ``make bench``.

The ECO revision's top runs ``corners`` with ``throttle`` and ``planes``
in one run (``+test=corners,throttle,planes``). With the two phases ahead
of them, that run failed in sign-off's bench at commit 1fae2b5. Commit
d6587e3 then ran the two phases only when ``corners`` runs alone; commit
c52534f undid that, and the failure was placed and fixed as finding V1
(Lane backlog after a stall).

These phases have weaknesses that no run shows. The held-slot phase still
judges the window of 480 through the model's 16-cycle rule alone. Its own
check only makes sure that the rule judged that grant with the lone report
applied, so a fault that delays the grant past the end of the even run
without shrinking it is left to the other checks. The quiet wait depends on
the model's view of contention, and a change in the rounds before the phase
that sends more reports to slice 0 lengthens it up to its limit, after which
the phase fails. The pointer phases only note that the first pick was
masked. Mutant 16 shows only when picks start on even cycles, which the
ports do not show, so the phase depends on the same timing of the enable as
``exact_turns``. The destination sets are chosen for these four sites, so
like faults in other groups of the pick logic are not covered. The guard
errors of the phases (no lone grant, too few grants, no grant, backlog left)
were each seen to fail once, in a modified copy of the bench outside the
repository.

Coverage
~~~~~~~~

Sign-off's coverage check builds the bench with line and branch coverage and
runs every bench run, ``corners`` included. In the clone of release 1.0.1
(runs/make-signoff.rst, release-3) it gave:

===============  ===================  =====================
configuration    lines                branches
===============  ===================  =====================
csch_slice       325 of 325, 100%     168 of 168, 100%
csch_grant       177 of 177, 100%     91 of 91, 100%
csch_top         751 of 754, 99.6%    365 of 367, 99.5%
csch_slice_eco   327 of 327, 100%     168 of 168, 100%
csch_grant_eco   189 of 189, 100%     98 of 99, 99.0%
csch_top_eco     765 of 768, 99.6%    373 of 375, 99.5%
===============  ===================  =====================

At the top the lines left are the ``default`` arm of the ring node's core
state machine (csch_ring_node_core.v, lines 81 to 83), which no reachable
state takes, and the branch left besides it is the ``test_mode`` side of
the reset synchronizer's output (csch_reset_sync.v, line 32), which the
bench never sets. In the ECO grant partition the branch left is the
reset term of ``next_plane_disable`` (csch_grant_config.v, line 98, in the
patched sources).

Lane backlog after a stall
--------------------------

This is finding V1 of the design review. With the bench of commit 1fae2b5
and the two phases of ``corners`` back in the combined run (commit
c52534f), the ECO top's run ``+test=corners,throttle,planes +seed=1``
failed in sign-off's bench, in Verilator, in its planes phase::

    NOTE cycle 48936: plane choice no longer checked exactly: lane 0 was not ready
    ERROR cycle 49152: destination 0x0c3 granted 17 cells, reports 16 cycles old allow 64

The four-state simulator passed the same run. The runs below, in the order
in which they were made, placed the fault. Commits fb72957 to f64abe7 did
the work first with a bench whose processes drew from separate streams;
this section gives the runs again with the bench of this release, whose
traffic in Verilator is release 1.2's (Testbench), and says where the first
version's figures differed.

Where the grant waited
~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of the ECO sources of commit c52534f with a print at each
slice's pick port (not in the repository) ran the failing run in Verilator,
and each grant was matched to its pick by slice, index and window. Lane 0
was not ready from cycle 48936 to 49135. The 21 grants of lane 0 that became
valid from 49137 to 49157 had been picked 200 to 208 cycles before, and
0x0c3's grant of 17 cells, the 16th of them, 203 cycles before. After those,
lane 0's grants left 9.4 to 11.1 cycles after their picks, 10.5 on average,
for as long as the traffic lasted (to about cycle 49,800), against 6.0 to
8.5 before the stall and on lane 1 throughout. Both slices of lane 0 picked
at full rate after the stall and refilled the lane's queues as fast as the
lane drained them. The bench of this release drives the same traffic in
that run.

The lane backlog case
~~~~~~~~~~~~~~~~~~~~~

``test=lane_backlog`` replays 0x0c3's case in 4,562 cycles: sixteen busy
destinations of slice 0 and four of slice 1, 81 cells to 0x0c3, lane 0 held
not ready for 200 cycles from the cycle after its grant of 64, and reports
of 78 and 147 cells 67 and 196 cycles after that grant. The same phase ends
``backpressure``, after a core reset, so every level's sign-off runs it. The
busy sets were chosen so that the case fails in both places on every
revision when the model lacks the rule's new condition; with the bench of
fb72957 it had eight destinations in each slice.

With the condition taken out of the model again (a scratch copy of each
revision's sources with the line that sets ``lane_backlog`` removed), every
revision fails the case, and each run gives the same verdict and equal
hashes of the transfers in Verilator and the four-state simulator:

============================  ======  =============  ===================  ====
run (seed 1)                  base    throttle only  plane disable only   ECO
============================  ======  =============  ===================  ====
``lane_backlog``              fail    fail           fail                 fail
``backpressure``              fail    fail           fail                 fail
``corners``                   pass    pass           pass                 pass
``throttle``                          pass                                pass
``planes``                                           pass                 pass
``corners,planes``                                   pass
``corners,throttle,planes``                                               fail
============================  ======  =============  ===================  ====

The one-patch revisions are the base sources with one change's three patches
applied (eco/series one change at a time); the plane-disable revision also
needed its run named in the run list and the model's fault switch, which
the throttle's bench declares. Each failure reads ``destination 0x0c3
granted 17 cells, reports 16 cycles old allow 64``, and the combined run's
is the original one at cycle 49152, in both simulators. The fault is in
neither change: the base revision fails the same case. With the bench of
fb72957, whose traffic differed, the combined run passed and ``planes``
alone failed instead, on a grant of 57 cells to 0x3b6.

A trace of the grant of 17 cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second scratch copy of this release's ECO sources printed, for index 0x0c3
of slice 0, every operation at the admission's read stage, the pick port,
and the grant partition's lane port and lane output, and ran
``lane_backlog`` in Verilator. Cycles are the bench's count, converted from
the simulation time; those of internal stages are rounded.

* Cycle 960: the report of 81 cells is accepted at the enqueue port. It
  reaches the read stage at about 1025, behind other reports of slice 0.
* About 1036: the pick of 64 cells reads backlog 81, granted 0 from the
  memory. Its grant is valid at the grant port at 1044.
* 1045 to 1246: lane 0 is not ready.
* About 1064: the pick of 17 cells reads backlog 17, granted 64, arrived 0,
  released 0 from the memory, not through forwarding, with a bound of 1024.
  It is on the pick port at about 1064. The only enqueue report applied by
  then is the one of 81 cells.
* 1113: the report of 78 cells is accepted. It is applied at about 1119,
  55 cycles after the pick.
* 1242: the report of 147 cells is accepted, and applied at about 1247.
* The pick waits in the top's merge queue of slice 0, behind the grants
  that fill the grant partition's lane buffer and the top's output queue,
  and reaches the grant partition's lane port at about 1260, 13 cycles
  after the lane is ready again. No stage of the slice held it.
* 1264: the grant of 17 cells is valid at the grant port, after 17 ready
  cycles, 151 cycles after the report of 78 cells and 200 after its pick.

The specification beside the trace
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements fix the rule "without contention" and do not define
contention. The interface's Timing rules said, before commit 9e125a5:

    Every grant that is valid at a grant port 16 or more cycles after a
    report was accepted at its port was admitted with that report applied,
    when nothing contends: the grant lane has been ready for the 16 cycles
    before the grant, and no other report for the same slice was accepted at
    any report port in the 16 cycles before the report.

By that wording the grant at 1264 was uncontended: lane 0 had been ready
for 17 cycles, and no other report of slice 0 was accepted in the 16 cycles
before the report of 78 cells, since the queue manager was quiet. So the
design broke the rule as the interface then gave it. The wording left two
things out. It judged the lane only by its ready in the last 16 cycles,
though the pick was made while the lane was not ready, 200 cycles before
the grant. And grants of both slices of lane 0, picked after the stall,
also waited behind the backlog that the stall left, at 10.5 cycles from
pick to port against 7, for as long as both slices picked at full rate.
Review finding R5's fix limits each slice's outstanding picks to the credit
round trip, which drains the merge queues; the grant partition's lane buffer
(6 grants) and the top's output queue (5) behind the merge hold their
grants while the merge keeps them full.

A grant that waits behind other grants for its lane contends for it. The
interface now says so, as the second of three conditions for "nothing
contends": since the last cycle in which the grant lane was not ready,
there have been two cycles in a row in which it was ready with no grant
valid at its port. Such a pair shows that the lane's queues have run empty;
one such cycle does not, since each slice's picks take every other lane
slot. The condition is seen at the ports, as the others are. Making the rule hold
without it would need the merge or the grant partition to leave lane slots
empty after a stall until their queues drain, a change to the base RTL of
the grant partition and the top and to both revisions' layouts, which is
left open.

Why the four-state simulator passed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It drove different traffic. With the bench of c52534f and ``+trace_dest``,
the first grant of the combined run came at cycle 330 in Verilator and 332
in the four-state simulator, after the same first report at 283, and the
destinations granted differed from there on. Three races in the bench
caused it (Testbench): processes that wake on one edge drawing from one
generator in an order of the simulator's choosing, a forked process doing
the same, and two numbers drawn in one call's arguments (the last still
parted the simulators' ``planes`` runs at cycle 7,983 once the first were
fixed).

Commit eca694f first gave each process a stream of its own. The simulators
then agreed, but the traffic of every run changed, and the clean clone of
commit 9e125a5 read the slice's power from the new workload run at 29.042
mW and the ECO slice's at 29.071 mW, against the locked ceiling of 29.04
mW, on layouts whose sha256 were release 1.2's; that sign-off was stopped
there. The bench of this release instead fixes the order to the one in
which Verilator ran the processes before. Verilator's traffic is then
release 1.2's in every run (the traces with ``+trace_dest=4097`` of the
eleven runs other than ``backpressure`` and of the ECO revision's
``throttle``, ``planes`` and combined run equal those of the bench of
c52534f line for line), and the four-state simulator runs the same traffic:
every run at seed 1 of the four revisions (the thirteen of the base
revision with ``lane_backlog``, those and ``throttle``, ``planes`` and the
combined run of the ECO revision, and four and five runs of the one-patch
revisions: 38 in all) gives the same verdict and equal hashes in both, with
the rule as now specified and without its new condition. No difference in
the design's outputs on the same traffic was seen, so no race or unknown
value in the RTL was found.

The combined run over seeds 1 to 20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=corners,throttle,planes`` on the ECO revision, Verilator with
``+verilator+seed+1`` and the four-state simulator through ``make
sim-eco``:

===========================================  ================================  ================================
bench and rule                               Verilator, runs failed            four-state simulator
===========================================  ================================  ================================
c52534f (release 1.2's, phases back)         5 of 20 (seeds 1, 7, 13, 15, 18)  3 of 20 (seeds 10, 12, 13)
this release's, without the new condition    5 of 20 (seeds 1, 7, 13, 15, 18)  5 of 20, the same seeds, hashes
                                                                               equal to Verilator's in all 20
this release's, the rule as now specified    0 of 20                           0 of 20, hashes equal in all 20
===========================================  ================================  ================================

Every failure was the lower limit of the 16-cycle rule, on a destination of
lane 0 after the planes phase's stall of lane 0. With the bench of fb72957
and no new condition, Verilator failed seed 5 alone; with that bench and
the condition, none of the 20 failed in either simulator.

The changed rule
~~~~~~~~~~~~~~~~

The model keeps the second condition in its ``lane_backlog`` bit (Report
rule and contention). Runs with a stall of a lane check fewer grants
against the rule. At seed 1, without the condition, with the single empty
ready cycle of release 1.3, and with the rule as it now stands (two empty
ready cycles in a row, and reports judged by the 16 + 4k windows; ``make
bench``, ``make bench-eco`` and, for ``planes``, ``make sim-eco``, all with
the bench of commit 347d899):

============================================  =======  ===========  =====
run                                           without  release 1.3  now
============================================  =======  ===========  =====
``backpressure``                              319      147          81
``lane_backlog``                              36       34           5
``planes`` (ECO revision)                     594      474          435
``corners,throttle,planes`` (ECO revision)    3,302    3,183        3,082
============================================  =======  ===========  =====

Of the other runs in the results table, ``workload`` checks one grant
fewer than with release 1.3's rule, ``corners`` 31 fewer and ``wrap`` the
same. The hashes of the transfers do not change, since the model does not
steer the traffic. The rule still fails on a bad input: with the ECO
revision's model fault ``rule``, which asks for one cell more than the
settled reports allow, ``lane_backlog`` gives 3 errors, two of them on
grants after the lane has run empty (0x18f and 0x361), ``backpressure`` 29
and ``corners,throttle,planes`` 161, in the four-state simulator (``make
sim-eco``) with the same bench. With release 1.3's bench, a rebuild of sign-off's mutant
bench of the slice (release 1.2's mutated sources, seed 1, ``corners``)
failed mutant 16 on the 16-cycle rule (destination 0x1e0 granted 8 cells
against 38) and mutants 20, 105 and 109 on the pointer rule, and passed
with no mutant on and with survivors 2, 17, 107 and 108. Under the present
rule the held-slot phase waits for slice 0 to go quiet before its lone
reports, and ``corners`` catches mutant 16 again (Pointer turns and held
slots). The mutant counts of every level
of both revisions are in the release record (runs/make-signoff.rst,
release-6).

Limits
------

* With ``DESTS_PER_SLICE`` at 1,024 no local index is invalid, so the drop of
  such reports is not exercised.
* ``arrived``, in-flight and ``credit`` are stored in every update and read by
  nothing that reaches a port or register (interface, Admission), so no
  check covers them and faults confined to them survive.
* The grant partition's reset port reaches the sequence macros' enables
  through gates alone. That is a plain core_clk path with no exception, so
  it needs no assertion here. Its setup and hold slack from sign-off's
  timing are in the plan (Resets).
* ``PICKS``, ``ENQ_REPORTS``, ``OCC_REPORTS``, the lane counters and the drop
  counters count in units of one report or grant and do not wrap within a
  run.
* The interface bounds the picks that pass over an eligible destination
  only while the waiting reports are all for one parity, at
  2 x ``DESTS_PER_SLICE`` - 1, and no check holds the design to that bound.
  The wait is checked only in ``hot_bank``, where all destinations of the
  slice share a bank or, in the masked rounds, where reports wait for one
  parity only. The round-robin
  order is checked only where no report reaches the slice and, in
  ``corners``, under a steady stream to one parity.
* The parity on which the masked rounds start is set through the timing of
  the ``CONTROL`` writes alone. Each write needs a ring edge, among the next
  200, that falls within 0.1 of a core period of the planned whole number of
  periods after the first write, or the run fails. At 1.176 ns one always
  falls within 0.007.
* Plane choice is exact only while both lanes stay ready.
* A ring reset during a ring write is not tested. The interface lets the
  register end at the old or the new value, and no run checks either.
* ``scan_en`` and ``test_mode`` are held low.
* From a random or all-ones start the bench's own checks pass. The state
  checks were taken out of the RTL for that reason, since they judged
  registers that the reset had not cleared yet, and now run from
  ``tb/csch_rtl_checks.sv`` on RTL runs only (below).

Failing seeds
~~~~~~~~~~~~~

``resets`` failed at seeds 7 to 12 in the four-state simulator until the
bench's power-up was mended, and the ECO revision's ``throttle`` fails at
seed 2 in both simulators. Both failures come from the bench, not from the
RTL.

Reset pins at power-up. The bench declared ``core_rst_n`` and
``ring_rst_n`` as 0 from time 0, so the pins never fell, and the four-state
simulator never applied the asynchronous clear of the reset synchronizers.
We dumped ``resets`` at seed 7 (``make sim PLUSARGS="+test=resets +seed=7
-vcd FILE" SEED=7``) and saw this:

* Every synchronizer's ``hold_n`` stayed unknown until its first clock edge
  (0.588 ns on core_clk, 5.9 ns on ring_clk), so the ring side's
  synchronized reset fell only after the third ring edge (25.9 ns) and the
  ring halves of the nodes took the reset on the fourth edge (35.9 ns), not
  the third.
* The core halves of the nodes leave reset through their own synchronizer
  once ``ring_rst_n`` rises, here at 34.7 ns, before that edge. At 35.87 ns
  the core half of node 5 sampled its ring half's request while it was
  still unknown, and put an unknown access on the grant partition's
  configuration port at 38.2 ns.
* That access reached the clock gates of ``DRAIN``, and every ``DRAIN``
  register went unknown at the 35th core edge (40.6 ns). The plane field of
  every grant was unknown from then on, and the run stopped after 200
  errors, the first ``ERROR cycle 322: gnt0_data is unknown while valid``.

Seeds 8 to 12 failed with the same first error at the same cycle, on both
revisions, and stopped after about 800 cycles with no grant taken. We did
not dump them. On silicon the pins are low from power-up and the
asynchronous clear acts, so the nodes take the ring reset on the third edge
as the interface says (Resets). Verilator has no unknown value and starts
the synchronizers' registers at 0, the state that the asynchronous clear
gives, and on the base it passed seeds 7 to 12 before the mend, with the
hashes that both simulators give after it. The bench now drives both pins
unknown at time 0 and low 1 ps later, a real fall. A dump of the same run
after the mend shows the ring halves reset at 25.9 ns, before the core
halves leave reset.

======================================  ===============================  ===============================
runs                                    four-state simulator             Verilator
======================================  ===============================  ===============================
``resets`` seeds 1 to 6, both           pass before and after the mend,  pass after the mend, and on the
revisions                               hashes unchanged                 base before it, hashes unchanged
``resets`` seeds 7 to 12, both          fail before the mend, pass       pass after the mend, and on the
revisions                               after it                         base before it, same hashes
the twelve sign-off runs at seed 1,     pass before and after the mend,  pass after the mend
both revisions                          cycle counts and hashes
                                        unchanged (``bound`` against
                                        the new refresh span alone)
======================================  ===============================  ===============================

After the mend both simulators give equal cycle counts and hashes for every
one of these runs (``make sim`` and ``make sim-eco``, and the Verilator
binary built as under Running the bench, base and ECO sources), and
``make bench`` and ``make bench-eco`` pass. The first step of ``make ci``
(the base top's bench, coverage and mutants) passes with 772 of 775 lines,
382 of 384 branches and 28 of 30 mutants (18 of 20 control), the survivors
3, 17, 92 and 105 as in the release's sign-off, and ``make rtl-checks``
and ``make rtl-checks-selftest`` pass.

The ECO revision's ``throttle`` at seed 2 (``make sim-eco
PLUSARGS="+test=throttle +seed=2" SEED=2``, and the same in Verilator)
stays in as a listed miss, with the check and the draw unchanged. It fails
with ``ERROR cycle 1847: destination 0x449 at a margin of -1 by an enqueue
report was granted`` and ``ERROR cycle 1909: destination 0x449 not granted
at a margin of 0 after a release``, and with no other error. The run draws
its margin targets of slice 1 and its six busy destinations into separate
lists, so a destination can be drawn into both. A copy of the run that
prints the draw (outside the repository) showed this at seed 2:

* 0x449 is the target for the margin of -1 and also the sixth busy
  destination.
* The refill before the first margin round (cycle 1,241) released its
  2,960 granted cells and added 4,000 cells.
* When the round sized its report for the margin of -1 (cycle 1,293),
  0x449 had 3,088 cells granted, 2,960 released and a backlog of 3,872, and
  the report was 2,865 cells.

With that backlog the pending window is 64 cells and not the report's size,
so the destination is far from a margin of -1, and it goes on taking
windows of 64 (``+trace_dest=1097``) until cycle 1,817, with 5,904 cells
granted against 2,960 released, 2,944 outstanding. The release meant to
bring the margin to 0 (2,961 released at cycle 1,879) leaves the pending
window at 64 as well, so no grant follows it. The reference model flagged
none of these grants, and that they are legal rests on its verdict. We did
not work out the throttle's limit by hand beyond these figures.

RTL state checks
----------------

``tb/csch_rtl_checks.sv`` binds checkers into the RTL's queues, credit
counters, input stages and grant lanes. It is not a bench file of the design
description, so sign-off never compiles it, and the bench that sign-off
builds around a netlist stays free of internal names. ``make rtl-checks``
runs all twelve bench runs on the RTL in the four-state simulator with the
checkers bound in, and every run must end in ``BENCH PASS`` with no check
fired. ``make rtl-checks-selftest`` plants one fault a run (``+plant=NAME``,
in ``workload`` after 3,000 cycles) and passes only if the simulator fails
and names the check that belongs to that fault. CI runs both.

==========================  ===========================  ==========================================
check                       bound into                   fault planted, and where it fired
==========================  ===========================  ==========================================
``no_overflow``,            every ``csch_top_fifo``,      ``push`` held high with the queue's
``no_underflow``,           against its own fill count   credit held low (enqueue queue of slice
``flags_match``                                          1); ``empty`` forced low on an empty
                                                         queue (slice 0)
``credit_count_fits``,      every distribution queue     count forced to 63 (slice 2), or to 0
``credit_held``             and both merge lanes         with the credit flag high (slice 3, and
                                                         merge lane 1 with its returned credits
                                                         held low); count forced to 63 in merge
                                                         lane 0
``queue_holds``,            both grant output buffers    buffer 0 forced full with no credit;
``credits_in_range``                                     buffer 1's count forced to 7
``store_has_entry``         every report input stage     all three entries of the enqueue stage
                                                         forced valid
``pick_on_slice_parity``    both grant lanes             the partition's slot parity forced for
                                                         8 cycles (fired in lane 0)
``claim_without_pick``      every slice's admission      slice 0's refresh claim forced on while
                            pipeline                     a pick takes its slot
==========================  ===========================  ==========================================

A slot that the refresh claims must carry no pick, since the claim takes
the place of a pick start (interface, Bound changes); ``claim_without_pick``
fires when a slot is both claimed and taken by a pick.

With the bench of this release all twelve runs pass with the checks bound
in and all eleven planted faults are caught. Once the four-state simulator ran
Verilator's traffic (Testbench), the fault in merge lane 1 had at first not
been caught: at the workload's full rate every send there met a returned
credit in the same cycle. Its plant now also holds the returned credits low.

At commit 8a7a895 all twelve runs pass with the checks bound in, and each of
the ten planted faults is caught by its own check in the instance where it
was planted, in about 21 s for each target with three threads.

Gate-level and sign-off checks
------------------------------

``make signoff`` runs these after the sign-off command, on each level's final
netlist and layout. Each fails on a miss and on anything that can't run.

``make scan-flush`` traces every scan chain of each partition's netlist and of
the whole chip (the top's netlist with the four slices and the grant
partition linked under it), from ``scan_in`` through the scan flops, buffers
and inverters to ``scan_out``. The trace gives each chain's length and
polarity, and checks one clock domain a chain, ``scan_en`` on every scan
enable, no scan flop off a chain, and the lengths that the flow's stitching
reports. A shift simulation with ``test_mode`` and ``scan_en`` high and both
clocks at 100 MHz then drives each chain with its own pseudo-random stream,
and every ``scan_out`` must show that stream after exactly the traced number
of cycles, with the traced polarity and no x. On the final netlists all 12
slice chains (206 and 207 flops), 8 grant chains (208 and 209) and 78 chip
chains (197 to 285) pass.

``make reset-x`` starts each netlist from x with the clocks running and both
resets held together for their minimum lengths (8 core_clk and 3 ring_clk
cycles). The valid, ready, credit and acknowledge outputs and ``thru_out``
must stay defined for 400 core cycles, and ``ring_out_valid`` for 40 ring
cycles. Data outputs that a valid qualifies, and ``scan_out``, are exempt.
All three levels pass. A run in which the ring reset was asserted only after
the core reset had ended sent unknown configuration requests into the
slices, which is why the interface asks for both resets together at
power-on.

``make flat-timing`` links all levels' final netlists, reads each partition
copy's parasitics by its path, and times both modes at SS and FF with the
top's constraints. It fails on negative setup or hold, and where the
registers that talk across a partition's ports differ in clock arrival by
more than 58.8 ps (5% of the period, sign-off's own bar for port registers).
``make flat-calibration`` times each partition alone and holds it to its own
sign-off within 3 ps (it agrees within 1 ps).

``make targets`` checks the targets that the sign-off command does not
measure: SLVT share, each partition's utilization, the channels, the aspect
ratio, pin edges and layers, the bus's layer over the partitions, the IR
drop of top and partition together, each SRAM's power and the placed cells
of all levels.

``make check-gds-stamps`` holds every final GDS that sign-off reads to one
fixed date in its library and structure headers, so that a layout built
again from the same DEF gives the same bytes, and prints each file's
sha256.

Each has a self-test that feeds it a bad input and passes only if the check
fails: ``make gatesim-selftest`` (a slice copy with one scan input tied low
fails the trace and the shift of chain 5; a copy whose ``pick_valid`` flop
has no reset fails the reset check), ``make flat-selftest`` (a period cut to
1,000 ps, and a missing SPEF), ``make targets-selftest`` (31 cases, a bad
fixture for every check) and ``make check-gds-stamps-selftest`` (the layout
writer's own file, stamped at the time of writing).

Running the bench
-----------------

Verilator builds the bench with the RTL and the macro models::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --assert \
        --top-module csch_tb -Itb rtl/*.v models/*.v tb/csch_tb_pkg.sv \
        tb/csch_reference.sv tb/csch_fabric.sv tb/csch_ring_master.sv \
        tb/csch_ring_timing.sv tb/csch_tb.sv
    obj_dir/Vcsch_tb +test=workload +seed=1 +period_ns=1.176

The same sources run unchanged in the four-state simulator (see tools/). A run
ends with ``BENCH PASS`` or ``BENCH FAIL``, and prints ``FIGURE cycles``.
``+trace_dest=N`` prints every report and grant of destination N (4096 prints
every grant, 4097 every grant and report), and ``+error_print_limit=N`` shows
more than the first 30 errors.
