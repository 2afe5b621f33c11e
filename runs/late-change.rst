Late change of release 1.4
==========================

Release 1.4 changes the base after netlist freeze for three reasons: the
slice's refresh never reached a bank whose slots were all taken, the SRAM
macros' setup and hold checks carried none of the 10% derate that the plan
asks for, and the top's constraints had a false comment. The layouts of
every level of both revisions were built again. This record keeps the runs
that decided how.

Refresh under a busy bank
-------------------------

The refresh read a bank only in a slot whose pick or report was for the
other bank of that parity, so a report queue that never emptied, or picks
of the bank's own destinations, held it off for as long as they lasted. The
slice now counts, for each parity, the slots in a row in which the refresh
had a bank of that parity to read and read none. After two it claims a slot
in place of a pick start, under the same bank mask, and that slot carries no
pick and no report (interface, Bound changes).

A scratch copy of the bench with the report-stream case granted all eight
destinations 1,756 cycles after the write on the new RTL. The bench's runs
``refresh_busy_reports`` and ``refresh_busy_picks`` then failed on the old
RTL at seeds 1 to 5 in both simulators and passed on the new one, the last
of the eight granted 2,067 to 2,482 cycles after the write done
(doc/verification.rst, Refresh under a busy bank).

The claims cost picks while a refresh runs. The workload run opened its
rate window 500 cycles after the first grant, while the setup's refresh was
still running, and counted 5,960 grants in 3,000 cycles (1.6893 G/s) with 49
claims in the refresh's tail. The window now opens once every slice reads
``STATUS.REFRESH`` clear. A first version kept the window at 3,000 cycles
and so made the run 663 cycles longer at full rate, and the power that
sign-off reads from the run rose with it:

=========================================  ============  ============
grant partition, same layout               power (mW)    run (cycles)
=========================================  ============  ============
window of 3,000 cycles after the refresh   18.575        10,268
window ending where it always did          18.443        9,571
=========================================  ============  ============

The window now ends where it always did and is 2,282 cycles long at seed 1,
with 4,564 grants and no lane slot lost.

SRAM check derate
-----------------

A cell-delay derate scales the macros' clock-to-output arcs only. In the
static timer with the kit's Liberty, a flop driving a ``fakeram_256x64``
``ce_in`` read -3.44 ps of hold with or without the old two lines, and
-8.44 ps with ``-cell_check`` derates of 1.10, early and late, which both
modes of both partitions now carry. The flat timing script sets them on
every partition copy as well.

The grant partition's reset port reaches the macros' ``ce_in`` through
gates, with 30% of the period for setup, and that path was its worst for
setup and hold. Registering the read enable behind the partition's reset
register, as the plan names, was built first. These runs were made in
scratch folders of the working tree at 4 threads, except lc-1, lc-2 and
lc-5, which ``make final-csch_grant`` also built in the repository's own
build. Slack and area come from the flow's final report (setup at SS, hold
at FF), power from ``signoff run --only power`` on the fixed-length
workload unless noted.

=====  ===========================================  ======  =====  ========  ========  ========
run    grant partition                              WNS     hold   area um2  synth     power mW
                                                                             cells
=====  ===========================================  ======  =====  ========  ========  ========
lc-0   release 1.3, built again                     +21.9   +3.9   1,835.0   11,259    18.381
lc-1   registered enable, hold margin 15 ps         +75.8   +13.2  1,967.7   11,416    18.589 (a)
lc-2   registered enable, hold margin 10 ps         +84.8   +8.3   1,942.2   11,416    18.443
lc-3   lc-2 with a setup margin of 40 ps            +71.0   +9.5   1,950.3   11,416    not run
lc-4   lc-2 with release 1.3's constraints (b)      +91.3   +9.3   1,925.0   11,416    not run
lc-5   port-driven enable, hold margin 15 ps        +15.3   +11.3  1,858.8   11,259    18.398
lc-6   lc-2 with the SRAM clocks aimed 15 ps early  +80.6   +10.0  1,956.6   11,416    not run
lc-7   lc-5 with the kit's delay cells for hold     +10.6   +13.9  1,864.1   11,259    not run
lc-8   lc-2 with the kit's delay cells for hold     +70.3   +9.3   1,935.0   11,416    not run
=====  ===========================================  ======  =====  ========  ========  ========

(a) On the workload with the longer window. lc-0's power is release 1.3's
sign-off figure. (b) A diagnosis only: the old constraints have no check
derate.

With the registered enable, synthesis mapped the partition afresh around
the changed path and gave 157 more cells (lc-4 shows that the constraints
play no part in it), and no setting tried brought the routed area under
the partition's ceiling of 1,874.48 um2. The SRAM clocks of lc-6 did not
move: the tap choice found no earlier tap near the macros. With the
port-driven enable the flow's hold repair sees the derated check on the
reset paths and covers it, so lc-5's settings are release 1.3's, and the
RTL is unchanged. Against lc-0 its hold cells rose from 729 to 1,103: 201
more at SRAM inputs, where the derate asks 5 ps more, and 157 more at scan
hops, under a clock tree of 137 cells against 92.

Slice outline
-------------

The slice's core width followed from the synthesized cell area at 46%
utilization. The refresh claim's RTL synthesized to less area (2,451.1 um2
with scan flops), the first build came out 55.134 um wide, and sign-off's
outline goals failed on it (die width at least 55.772 um). The width is
now held at the frozen 55.782 um, and the slice starts at 45.05%. These
builds of the slice were made by ``make final-csch_slice
final-eco-csch_slice`` in the repository's own build, one after another;
slack and area are the flow's final report, the ECO's figures its eco.rpt.

=====  ==============================================  ======  =====  ========  ==============
run    slice                                           WNS     hold   area um2  ECO added,
                                                                                resized
=====  ==============================================  ======  =====  ========  ==============
ls-1   width from the cell area (55.134 um)            +52.0   +8.0   2,669.2   160, 0
ls-2   width 55.782 um                                 +48.8   +3.5   2,724.7   285, 39
ls-3   ls-2 with an ECO setup reserve of 180 ps        +44.5   0.0    2,736.1   275, 42
ls-4   ls-2 with a hold margin of 14 ps (the ECO too)  +47.4   +4.8   2,724.8   266, 66
ls-5   ls-2, the ECO's hold repair aimed at 3 ps       +48.8   +3.5   2,724.7   172, 1
=====  ==============================================  ======  =====  ========  ==============

The ECO's hold repair runs once the patched layout misses hold anywhere,
and it aimed at the flow's margin of 10 ps, so on ls-2 it padded 402 base
ends between 0 and 10 ps and took the change past 300 cells. It now aims
at 3 ps in the slice (ECO_HOLD_MARGIN). ls-5 is what ships.

ECOs on the new bases
---------------------

Both ECOs ran again on the new bases by ``make final-eco-LEVEL`` and were
proved equivalent to the patched RTL (``make equiv-eco-LEVEL``). On the
registered-enable base the grant ECO first came to 307 cells: its new flops
took chain places from the nearest flop and clock leaves from another, and
eleven scan inputs missed shift hold by up to 79 ps. Taking both from one
flop and letting spares within 30 um make gates brought it to 300. On the
base that ships, release 1.3's settings give 290 cells and those settings
289, so release 1.3's stand.

=====================  =====  ======  ========  ===========  ==============
ECO                    added  moved   rerouted  clock nets   setup, hold
                                                without a    (ps, ECO
                                                new flop     extraction)
=====================  =====  ======  ========  ===========  ==============
slice, throttle        172    1       279       2            +12.1, +3.0
grant, plane disable   290    1       3,256     13           +1.1, +9.8
=====================  =====  ======  ========  ===========  ==============

The slice's change also resizes 1 cell. eco.rpt's clock check fails on
both: the router moved two clock nets of the slice and thirteen of the
grant partition that take no new flop, as it moved eight in the grant
partition in releases 1.1 to 1.3.

Top hold after routing
----------------------

With the new partitions, two scan inputs in the top's occupancy queues
(``u_occ1_distribute.g_slice[2].u_queue.out_data[8]/SI`` the worst) read
-3.0 ps of hold at FF after routing, in the flow's final report and in
sign-off's ``--only slack`` alike, although hold repair had given them
10 ps on the global routes. The post-route stage now also gives every
endpoint under 2 ps of hold delay cells on the kit's extraction, with the
rest held: two cells, and +3.9 ps afterwards.

Refresh limit and failing seeds
-------------------------------

After the release, runs outside the repository kept one bank of each parity
of one slice busy and read ``STATUS.REFRESH`` still set 2,851 cycles after
the ``BOUND`` write's acknowledge, against the 2,600 cycles that the
interface promised. With both parities claiming, the claims share the
pick's start and each parity gets a slot only about every 10 cycles. We
stepped through the claim logic over every pattern of waiting reports, pick
starts and idle slots and found at most 3,079 cycles from the acknowledge
(CSCH plan, Slice). A run of the pick and refresh modules alone, with
reports waiting for both parities in every cycle and both busy banks taken
in every slot that is not claimed, reached it:

::

    trial 39: STATUS.REFRESH set for 3079 cycles from the acknowledge
    mode 0 worst 3079

The interface now states 3,200 cycles, and the bench's refresh runs allow
3,600 to the last grant, with 7,200 cycles of busy traffic. The short limit
went back to release 1.3's wording, 1,100 cycles when no report arrives and
the picks do not all fall in one bank.

Two runs failed at seeds outside sign-off's list. ``resets`` at seeds 7 to
12 failed in the four-state simulator because the bench held the reset pins
at 0 from time 0, so the synchronizers' asynchronous clear never acted and
the ring nodes took the ring reset an edge late. The pins now fall at 1 ps.
The ECO revision's ``throttle`` at seed 2 draws one destination both as a
margin target and as a busy destination; it stays in as a listed miss
(Verification, Failing seeds).

=======================================  ========================  ==========================
item                                     before                    after
=======================================  ========================  ==========================
refresh limit in the interface           2,600 cycles              3,200 cycles
refresh runs: span, traffic              3,000, 6,000 cycles       3,600, 7,200 cycles
refresh runs, seeds 1 to 5, both         pass                      pass
revisions, both simulators
``bound``, seed 1, base / ECO            44,928 / 44,868 cycles    47,181 / 47,224 cycles
``resets``, seeds 7 to 12, four-state    fail (``gnt0_data is      pass
                                         unknown``, cycle 322)
ECO ``throttle``, seed 2                 fail, 2 errors            fail, 2 errors (listed
                                                                   miss)
=======================================  ========================  ==========================

Not checked: no bench run keeps one bank of each parity busy, so the
3,079-cycle case was seen only in the modules' own run outside the
repository, and the bench still reads no ``STATUS.REFRESH`` in the refresh
runs. The 1,100-cycle wording rests on runs outside the repository that we
did not repeat.

The short refresh limit
-----------------------

Release 1.5's interface also said that the refresh ends within 1,100
cycles "when no report arrives and the picks do not all fall in one bank".
That rested on refreshes in which the picks were spread evenly over the
four banks, and it is false when most picks fall in one bank: runs outside
the repository read ``STATUS.REFRESH`` still set about 1,700 to 1,950
cycles after the write's acknowledge in that case. The interface now gives
1,100 cycles only when no report or pick arrives, and 3,200 cycles
otherwise; the design is unchanged.

A probe on a copy of the bench repeated the case here (runs/refresh-probe.patch,
which says how to run it; it is not one of the bench's runs). On a slice and
bank A drawn from the seed, seven destinations of bank A and one of bank B
take 30,000 to 40,000 cells each and no occupancy report is ever sent.
300 cycles after the enqueue port goes idle, with the eight picked at full
rate, ``BOUND`` is written above every count, so that the refresh changes
no destination's eligibility. The probe times the slice's refresh flag from
its rise to its fall and reads ``STATUS`` from the test's write done, which
came 72 to 89 cycles after the flag rose. Seeds 1 to 4, each with B in the
other parity and with B the other bank of A's parity, and the same seeds
with no destination loaded (``+idle``), in both revisions:

=====================  ==============  ================  =================  ================
case, seeds 1 to 4     flag set        ``STATUS`` last   cells granted in   cells granted in
                       (cycles)        read set, first   A, write done to   B, write done to
                                       read clear        first clear read   first clear read
=====================  ==============  ================  =================  ================
B in the other parity  1,793 to 2,055  1,786 to 2,024,   47,616 to 55,296   6,784 to 7,936
                                       1,905 to 2,143
B in A's parity        1,795 to 2,049  1,786 to 2,024,   47,616 to 55,296   6,784 to 7,936
                                       1,905 to 2,143
no report or pick      1,029           952 to 953,       0                  0
                                       1,071 to 1,072
=====================  ==============  ================  =================  ================

The ECO revision gave the same figures as the base in all twelve runs.
The 1,029 cycles of the idle case are the plan's 1,024 reads and the five
cycles after the last. With its limit set to 1,100 cycles (``+limit=1100``)
the probe failed at seed 1 in both revisions, the flag set for 2,048
cycles; every run passed the 3,200 cycles.

The cause follows from the interface's rule and was not traced in the
waveforms: once the other bank of A's parity has been read, the refresh
reads bank A only in a slot of that parity that the picks leave idle or
that it claims after two denied slots in a row. About one pick in eight
going elsewhere changes little, and B's parity made no difference.

Not changed: the bench's sign-off runs. ``bound`` still holds its refresh
to 1,300 cycles with the picks spread evenly over the four banks, tighter
than the interface while picks arrive (Verification, Refresh under a busy
bank), and no sign-off run writes ``BOUND`` with no report or pick
arriving.
