Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second set of cases
came later from a reading of the plan and the requirements. Each row gives
the failing case, its severity, the fix now in the specification (or the
reason for none) and the test, assertion or run that would fail if the
fault came back. Bench runs are named by their ``+test`` argument (see the
verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A destination at its bound is drained by egress, and the next report
       shows only a release. Its arrived count is not newer, the report is
       dropped, and the destination never moves again.
     - serious
     - Reports carry cumulative arrived and released counts, each kept if
       newer modulo 2^16; budget is bound less (granted less released).
     - ``test=release``: fill to the bound, then releases only, both streams,
       both orders; the destination must be granted again.
   * - R2
     - Every eligible destination of slice 0 sits in bank 0, picks take every
       bank-0 slot, a bank-0 report never issues and the shared report ports
       stop for all slices.
     - serious
     - Report queues per bank, and a waiting report masks its parity out of
       the next pick (refined by S1 and S5).
     - ``test=hot_bank``: one slice's destinations all 0 mod 4 under a steady
       report stream; 16-cycle rule and the other slices' reports checked.
   * - R3
     - A single-port macro gets a read on the edge of a pending write after a
       one-cycle lane stall.
     - serious
     - Every macro reads on one cycle parity and writes on the other; lane
       slots follow the slice's parity.
     - Assertion ``read_write_apart`` in both SRAM wrappers, in every run;
       random one-cycle lane stalls in ``test=backpressure``.
   * - R4
     - A long stall on a grant lane drops grants that already advanced the
       counts, leaving a sequence gap.
     - serious
     - Credits in place of every ready that crosses a registered boundary
       between pick and grant port, each queue holding its round trip.
     - ``test=backpressure``: gnt0_ready low for 1,000 cycles at full load,
       then random; gapless sequences; slice and grant partition totals read
       over the ring agree.
   * - R5
     - After a stall at full load the merge queues never drain, and a grant
       admitted just before a report leaves after 18 cycles.
     - serious
     - A slice's outstanding picks are limited to exactly the credit round
       trip, so a pick that waits delays the next one and the backlog
       drains.
     - ``test=backpressure``: 16-cycle check after the burst.
   * - R6
     - A core reset alone in mid-traffic strands every active destination.
     - serious
     - A core reset clears every destination's state, and the neighbours
       restart their counts with it.
     - ``test=resets``: core reset in mid-traffic with restarting models.
   * - R7
     - A core reset during a ring read returns cleared data as a good read.
     - serious
     - The node's core-side half is reset by the ring reset, holds data
       captured before the core reset, and answers abort when the core reset
       overlaps the access.
     - ``test=reset_ring``: core reset in each core cycle of a ring read and
       a ring write.
   * - R8
     - A ring read has no frame to answer in, and a second frame to a busy
       node is lost.
     - moderate
     - A node takes its frame off the ring, answers in the next empty slot,
       keeps one access outstanding and marks later frames busy.
     - ``test=ring``: back-to-back frames to one node, a read of every
       register.
   * - R9
     - Lane 1 never uses the least-loaded plane when lane 0 is idle.
     - moderate
     - Lane 1 avoids lane 0's plane only in a cycle in which lane 0 chooses.
     - ``test=single_lane``: every plane choice checked against the model.
   * - R10
     - The grant-rate target sits at the design's ceiling, so a void pick or
       a lost lane slot uses up the margin.
     - serious
     - No slot is lost in steady state; the bench clock is exactly 1.176 ns
       and the window whole cycles. The target stands.
     - ``test=workload``: ``FIGURE grant_rate_gps`` against the top's goal.
   * - R11
     - The locked cell counts are twice the estimates, so a slice of 60,000
       cells would pass the size check.
     - moderate
     - None to the limit; the estimate is held through DESTS_PER_SLICE.
     - Own cell count of each level against 22,000, 18,000 and 12,000 at
       every synthesis.
   * - R12
     - Macro power would be charged twice.
     - moderate
     - ``macro_mw`` of 1.6 and 0.1 mW on top of the Liberty power; macro
       clocks never gated.
     - ``make targets``: each macro's power in the partitions' sign-off
       against 4.0 or 2.5 mW (4.02 and 2.52 mW at the least).
   * - R13
     - Cells in 10 um channels and thin top strips get no taps.
     - moderate
     - Channels hold wires only; every top strip is at least 14 um tall.
     - Floorplan check in CI.
   * - R14
     - An enqueue report that states the queue's size counts cells twice.
     - moderate
     - An enqueue report adds its cells to the backlog.
     - Scoreboard: cells granted never exceed cells enqueued, in every run.
   * - R15
     - The first-cut widths were a little under the starting utilization.
     - minor
     - Widths recomputed from the measured cell areas.
     - Floorplan check's utilization figure.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Reports to one bank every cycle keep its queue busy, so the mask
       removes that bank from every pick and its destinations are never
       granted.
     - serious
     - A pick masked from a parity is followed by one that is not, so picks
       and reports alternate on a busy parity.
     - ``test=hot_bank``: the hot bank's destinations are granted regularly
       while the report stream lasts.
   * - S2
     - Backlog reported while the bound is 0 is never granted after the bound
       is raised, because nothing evaluates the destination again.
     - serious
     - Every write of BOUND starts a refresh of every destination's
       eligibility, raises included.
     - ``test=bound``: a raise from 0 with backlog present and no later
       reports.
   * - S3
     - Cells in the fabric during a core reset are released after it, and
       the budget then exceeds the bound by their number.
     - serious
     - The specification requires fabric receive to discard cells granted
       before the reset uncounted.
     - ``test=resets``: cells stay in the bench's fabric across the reset;
       the bound invariant is checked after it.
   * - S4
     - Asynchronous assertion of a reset synchronizer reaches
       synchronous-reset flops untimed and can corrupt a register write.
     - serious
     - Each synchronizer is followed by two plain stages on its own clock,
       so assertion reaches the logic on an edge; the stages count in the
       minimum reset length.
     - ``test=resets``: ring reset alone in mid-traffic leaves every
       register as it was; ``test=reset_ring``: a ring reset starting in each
       core cycle of a ring read, after which the node answers again;
       sign-off's crossing check holds the raw resets to their synchronizers. Zero-delay simulation cannot show the original
       race itself.
   * - S5
     - Masking one bank does not free the slot of its parity, so a waiting
       report either waits about 200 cycles or costs a pick slot.
     - serious
     - A waiting report masks both banks of its parity; with reports on both
       parities the masked parity alternates.
     - ``test=hot_bank``; the admission model's check that a report waits
       behind at most two picks of its parity.

Protocol models
---------------

The protocol models (see the model page) were run after the plan was fixed.
Their one new finding is listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Indices 0, 1, 3 and 4 of a slice stay eligible while 0-cell reports
       reach an even bank every cycle. Masked picks move the pointer to their
       winner, past index 0, and index 0 is not granted again while the
       stream lasts (185 picks in a directed run).
     - serious
     - The pointer stays when a masked pick's turn holder lay in a masked
       bank, so the next, unmasked pick grants it.
     - ``test=hot_bank``: every one of the four is granted within eight
       picks; the admission model's switch ``HOLD_POINTER_ON_MASK``.

Findings of later runs
----------------------

Cases that the bench found after the reviews, with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Lane 0 is held not ready for 200 cycles at full load. A pick of 17
       cells made in the stall, before a report that raised its
       destination's pending window to 64, leaves 16 cycles after the lane
       is ready again, below the lower limit of the 16-cycle rule. Found in
       the ECO revision's combined run (``corners,throttle,planes``) at seed
       1; the base revision fails the same case.
     - serious
     - Runs placed it in the lane's queues, which the base revision has as
       well: the top's output queue and the grant partition's lane buffer
       stay full behind a stall while the slices pick at full rate (R5's fix
       drains only the merge queues). The interface now counts a grant as
       contended until its lane has been ready with no grant valid in two
       cycles in a row after a stall, since each slice's picks take every
       other lane slot, and the model checks the rule so; the RTL is
       unchanged.
       Draining those queues, so that the rule holds without the new
       condition, is left open (verification plan, Lane backlog after a
       stall).
     - ``test=lane_backlog``, alone and at the end of ``test=backpressure``;
       in the ECO revision, the model's fault ``rule`` (one cell more)
       still fails both.
   * - V2
     - A raise of BOUND never makes eligible the destinations of a bank
       whose every slot of its parity carries a report (a report queue that
       never empties) or a pick (the bank's own eligible destinations
       picked at full rate): the refresh read a bank only in a slot whose
       operation was for the other bank of that parity. Eight destinations
       left under the old bound got no grant in 6,000 cycles.
     - serious
     - After two denied slots of a parity in a row the refresh claims one
       in place of a pick start, under the bank mask, so every refresh ends
       within 3,200 cycles. A claim costs one pick, only while a refresh
       runs (interface, Bound changes and Throughput).
     - ``test=refresh_busy_reports`` and ``test=refresh_busy_picks``, alone
       and at the end of ``test=bound``; the RTL state check
       ``claim_without_pick``.
   * - V3
     - The SRAM macros' 10% derate reached their clock-to-output arcs but
       not their setup and hold checks, so at SS and FF the checks carried
       no margin (a flop into ``ce_in``: -3.44 ps of hold with or without
       the derate, -8.44 ps with the checks derated).
     - moderate
     - Both modes of both partitions derate the macros' checks by 10% as
       well, and the flat timing does the same for every copy.
     - Sign-off's timing at every level of both revisions.

Review of the ECO revision
--------------------------

The specification of the two late changes (the slice's throttle and the
grant partition's ``PLANE_DISABLE`` register) was reviewed before their RTL
was written, apart from the work on the changes and from the requirements
and the changed interface alone. The rows give the case as it was found in the
first draft, and the fix now in the ECO revision's interface. The runs named
are those of the ECO revision's bench (``make sim-eco``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A bound of 40, nothing outstanding, and one enqueue report of 33
       cells: 0 - 33 - 8 leaves no headroom, no cell is ever granted, so none
       is released, and the destination waits until the bound is raised.
       Any bound from 9 to 71 can stall a destination so.
     - serious
     - A destination with nothing outstanding is eligible under a bound
       above 8, and a pick grants ``min(backlog, 64, budget - 8)``.
     - ``test=throttle``: the bound 40 example, 32 cells and then the last
       cell after the first release; ``test=release`` with the reserve.
   * - E2
     - A bound of 32,767 filled to 32,759 outstanding and then written to 0:
       the 16-bit modular headroom reads -32,769 as +32,767, and the
       destination is granted about 32,768 cells past the new bound.
     - serious
     - Every compare is of the clamped budget (never negative) against the
       pending window plus 8, which can't wrap.
     - The reference model's admission check on every grant, in every run.
       No run fills a destination to 32,759 cells and then lowers the
       bound, so the case itself is not run.
   * - E3
     - A bound of 100, 32 outstanding, a backlog of 10: the destination is
       chosen, a 60-cell enqueue report reaches the pick by forwarding, and
       the pick grants nothing, where the base grants 64. A lost pick slot
       breaks the workload's grant rate, which has 0.04% of margin.
     - moderate
     - A pick's window is cut at ``budget - 8`` instead, so it is void only
       after a lowered bound, as in the base revision.
     - ``test=throttle``: 16 races of an enqueue report against a pick in
       flight, each outcome checked against the model; the workload run's
       grant rate.
   * - E4
     - A lane stalled while planes are chosen, then a ``PLANE_DISABLE`` write:
       grants chosen before the write wait in the lane's queues and leave
       after the write-done frame, which the first draft's rule at the
       top's ports forbade. A second write right behind the first broke it
       too.
     - moderate
     - The rule at the top's ports holds for a grant that comes 32 or more
       cycles after the write-done frame with its lane ready in each of
       them, until a later write's frame enters ``ring_in``.
     - ``test=planes``: six writes in traffic and one behind a stalled lane,
       with the model accepting either value only inside the window.
   * - E5
     - Only plane 0 enabled, and software then disables it too with 0xFFFF:
       the first draft then ignored the register, and grants went at once to
       the 15 planes that had been taken out.
     - minor
     - A write of 0xFFFF leaves the register as it was, so at least one
       plane is always enabled.
     - ``test=planes``: the 0xFFFF write changes neither read-back nor
       choice.
   * - E6
     - Planes 0 and 1 alone enabled with equal loads: the pointer still
       walks all 16 places, and plane 0 wins 15 ties of 16.
     - minor
     - No change, to keep the pointer as in the base revision. The
       interface states the bias.
     - The reference model's tie-break, in ``test=planes``.
   * - E7
     - The base rule (eligible while the budget is above 0) and the
       collisions table (lane 1 never on lane 0's plane) were left standing
       beside the new rules and disagreed with them.
     - minor
     - The admission rule and the table rows are rewritten for the
       revision rather than added to.
     - Documents only.
   * - E8
     - A ring reset during a ``PLANE_DISABLE`` write: whether the write takes
       effect is not said. This is open in the base revision for every
       register.
     - minor
     - The interface now says that the register is left at the old or the
       new value, in both revisions. The verification plan lists the case
       as untested.
     - None.
   * - E9
     - After a core reset every plane is enabled again, and a ``BOUND``
       write before the ``PLANE_DISABLE`` write lets grants reach a plane
       that was out of use.
     - minor
     - The interface gives the bring-up order: ``PLANE_DISABLE`` and its
       write-done frame before the first ``BOUND`` write.
     - ``test=planes``: the register clears at the core reset and is
       written before ``BOUND`` afterwards.

The RTL of the plane-disable change showed one more cost: counting both
windows on a plane that both lanes share widened all 16 load sums. Since the
choice is forced while one plane is enabled, the load then takes lane 0's
window alone (checked by the model in ``test=planes``).
