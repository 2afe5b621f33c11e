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

============================  ===============================================
file                          contents
============================  ===============================================
``tb/csch_tb.sv``             clocks, resets, the design, neighbour drivers
                              and the port monitors, pass-through assertion
``tb/csch_tests.svh``         the runs and the tasks they use, included by the
                              top
``tb/csch_reference.sv``      reference model: admission, sequence numbers,
                              counters, plane choice
``tb/csch_fabric.sv``         fabric, reorder buffer and fabric receive
``tb/csch_ring_master.sv``    ring master on ``ring_clk``
``tb/csch_tb_pkg.sv``         field layouts, register map, random numbers and
                              error reporting
============================  ===============================================

The core clock period comes from ``+period_ns``. The ring clock is 10 ns and
starts at a phase taken from the seed. Since 10 ns is not a multiple of
1.176 ns, the phase between the clocks drifts by about half a core cycle
every ring cycle and slowly walks through every position. Resets are
asserted at a random point of a cycle and held for their minimum length or
longer. All stimulus comes from the bench's own generator, seeded by
``+seed``, so a run does not depend on the simulator's ``$urandom``.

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
resets                                 report ports and grant valids low from the second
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

Report rule and contention
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the lower limit the model keeps, for each destination, a second state
built only from reports that the rule says must have been applied. A report
joins it 16 cycles after it was accepted, and the check is made only for
grants whose lane was ready for the 16 cycles before.

The interface counts a report as contended when another report waits for the
same bank. Its own slot rule serves both banks of a parity in the same slots,
so a report to bank 2 can wait behind one to bank 0 just as behind another to
bank 2. The bench therefore models one queue for each slice and
parity, serving a report every four cycles (one slot of the parity every two
cycles, of which a pick may take every other one). A report that finds that
queue busy, or that is followed within three cycles by another report of the
same slice and parity, is contended. A contended report joins the lower
state 256 cycles after it was accepted. The interface gives no figure for
that, and the value only keeps the lower limit from lagging for good.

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
       other and the model.
     - R3, R4, R5
   * - ``release``
     - Five destinations of slice 1 (bound 128) filled to the bound three
       times, then reports of releases only: arrival and release on different
       streams in both orders, the release on both streams at once, a stale
       report after it, or a newer release before an older one.
     - No grant past the bound, and a grant again after each report of
       releases only.
     - R1
   * - ``hot_bank``
     - 48 destinations of slice 1, all in bank 0, with a report to that bank
       every 10 cycles, then a 500-cycle flood on all three ports.
     - Hot destinations granted within a round of their slice, the 16-cycle
       rule on the hot bank, every other slice still taking reports and no
       report waiting over 200 cycles.
     - R2, S1, S5
   * - ``bound``
     - Backlog under a bound of 0 with no later reports, then a raise to 256.
       The bound lowered to 48 and 64 and raised again under traffic,
       ``BOUND`` written with 0xFFFF, ``CONTROL`` cleared and set on slice 3.
     - No grant at bound 0, every destination granted within 1,300 cycles of
       the raise, ``STATUS.REFRESH`` seen clear within 1,300 cycles (1,100
       and the time of the reads), ``BOUND`` reading 0x7FFF, no pick of
       slice 3 while disabled and picks again after.
     - S2
   * - ``invalid``
     - Reports with non-zero reserved fields, one stream or both streams in
       the same cycle, reports with an index at or above
       ``DESTS_PER_SLICE`` where there is one, and occupancy reports with
       inflated counts.
     - ``ENQ_DROPPED``, ``OCC_DROPPED`` and ``INVALID_REPORTS``. Dropped
       reports change nothing, and the last valid index is granted.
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
       read, and of a ring write, to slice 0.
     - Reads of ``CONTROL`` give 1 or abort. Writes of ``BOUND`` end in write
       done or abort and read back as written or 0. Both outcomes are seen.
     - R7
   * - ``ring``
     - Reads of every register of every node before any traffic, unlisted
       addresses, a second frame right behind the first at every node, 24
       frames that no node takes, all nodes at once, then light traffic.
     - Reset values, unlisted addresses reading 0 and ignoring writes, the
       follower coming back busy and a busy write changing nothing, passing
       frames unchanged after six cycles, masked bits of ``BOUND`` and
       ``DRAIN``.
     - R8

R3 is also covered by the assertion ``read_write_apart`` in both SRAM
wrappers, which every run exercises.

Results
-------

The table gives seed 1 on the RTL in the tree at the time of writing. All
eleven runs took about 9 s of simulation together, single-threaded. The
four-state simulator gives the same results. From a random start state of
the design the bench's own checks pass too, but the RTL assertions
``pick_on_slice_parity`` and ``read_write_apart`` fire at the first clock
edge, before the reset has reached them.

==================  =======  ======  =========  ===========================================
run                 result   cycles  time (s)   note
==================  =======  ======  =========  ===========================================
``workload``        pass     9,511   0.6        ``FIGURE grant_rate_gps 1.7007``, no lane
                                                slot lost; 3,767 windows checked exactly
``backpressure``    pass     7,190   0.5
``release``         pass     6,246   0.4
``hot_bank``        pass     9,137   0.5
``bound``           pass     10,685  0.6
``invalid``         pass     7,317   0.5        ``DESTS_PER_SLICE`` is 1,024, so no index
                                                is invalid
``wrap``            pass     18,389  1.1        9,188 plane choices checked exactly
``single_lane``     pass     11,391  0.8        2,136 plane choices checked exactly
``resets``          fail     10,107  0.7        ports stay open after a core reset
``reset_ring``      fail     49,468  2.5        as above
``ring``            pass     14,639  0.9
==================  =======  ======  =========  ===========================================

Over seeds 1 to 10, 86 of the 110 runs pass. The failures are of two kinds.

* In ``resets`` and ``reset_ring``, on every seed, the report ports stay
  ready and the grant lanes keep granting, with the sequence numbers from
  before the reset, up to the fifth edge after ``core_rst_n`` falls. The
  interface requires them closed from the cycle after the fall, which the
  bench takes as the second edge.
* Four runs (``single_lane`` seeds 3, 5 and 8, and ``workload`` seed 10)
  fail the 16-cycle rule, six grants in all. In each, an enqueue report that
  follows other enqueue reports of the same slice by 1 to 10 cycles, mostly
  for banks of the other parity, is still missing from a grant 16 to 36
  cycles after it was accepted. Earlier versions of the slice showed the
  same in ``resets`` as well.

Limits
------

* With ``DESTS_PER_SLICE`` at 1,024 no local index is invalid, so the drop of
  such reports is not exercised.
* ``PICKS``, ``ENQ_REPORTS``, ``OCC_REPORTS``, the lane counters and the drop
  counters count in units of one report or grant and do not wrap within a
  run.
* The interface gives no bound on how long one destination may wait while
  reports keep a slot parity busy, so that wait is checked only in
  ``hot_bank``, where all destinations of the slice share a bank.
* Plane choice is exact only while both lanes stay ready.
* A ring reset during a ring write is not tested, since the interface does
  not say whether the write takes effect.
* ``scan_en`` and ``test_mode`` are held low.

Running the bench
-----------------

Verilator builds the bench with the RTL and the macro models::

    verilator --binary --timing --timescale 1ns/1ps --top-module csch_tb -Itb \
        rtl/*.v models/*.v tb/csch_tb_pkg.sv tb/csch_reference.sv \
        tb/csch_fabric.sv tb/csch_ring_master.sv tb/csch_tb.sv
    obj_dir/Vcsch_tb +test=workload +seed=1 +period_ns=1.176

The same sources run unchanged in the four-state simulator (see tools/). A run
ends with ``BENCH PASS`` or ``BENCH FAIL``, and prints ``FIGURE cycles``.
``+trace_dest=N`` prints every report and grant of destination N (4096 prints
every grant, 4097 every grant and report), and ``+error_print_limit=N`` shows
more than the first 30 errors.
