The top's hold cells by port class, and their cause (top-hold)
===============================================================

The top had 25,688 placed cells on top-route-4, and 4,246 of them were hold
cells. ``make final-csch_top`` now also writes
``reports/hold_STAGE.rpt`` after the tree, on the global routes and on the
final layout. It finds the cells that ``repair_timing -hold`` made by their
``hold<N>`` names and counts each with the worst hold path through it, by
where that path starts (a port class, a partition's output or a top
register) and where it ends (a register's data or scan input, or a
partition pin). ``make cell-makeup`` splits every level's placed cells the
same way for the plan.

The figures below come from the flow's own reports and from
``signoff run signoff/csch_top.toml --only slack,electrical,clocks`` on the
final layouts, each built with ``make final-csch_top``: top-route-4 as
rebuilt at commit 6ec47af, the layout without padding at commit 2dbf904, and
top-hold at commit bd2b312.

Where the hold cells were
-------------------------

========================  ===========  ========
class                     top-route-4  top-hold
========================  ===========  ========
enqueue                   178          86
occupancy                 163          123
grant ready               15           1
ring                      80           82
scan, test                99           64
bus                       1,891        997
partition outputs         345          0
others                    1,475        566
of which scan chain hops  1,272        559
all hold cells            4,246        1,919
placed cells of the top   25,688       23,366
========================  ===========  ========

So 2,426 of the 4,246 sat on paths from input ports, and the bus alone had
1,891. The rest were on paths from the partitions' outputs and between the
top's own registers, most of them scan chain hops (a register's output to
the next register's scan input).

What the input classes need
---------------------------

The input delays count from a reference register at the mean clock arrival,
on top-hold ``u_merge0.lane_data[4]`` for ``core_clk`` and
``u_ring_node5.u_ring_side.u_acknowledge_sync.meta`` for ``ring_clk``
(lane_data[4] and meta in the table). A port's hold need
is what the data must take from that register's early clock until the
capture register's late clock, its hold time and the 8 ps of uncertainty.
The table splits it, as a mean over each class's registers on the top-hold
layout, in ps. Skew is the capture register's nominal arrival less the
reference's, and OCV is what the 5% derates add on both clock paths.

===========  =========  ============  =====  ====  ===  ====  ====  ====  ====  ==========
class        registers  reference     skew   OCV   unc  hold  -min  need  path  cell delay
===========  =========  ============  =====  ====  ===  ====  ====  ====  ====  ==========
enqueue      98         lane_data[4]  7.1    35.1  8.0  3.1   0.0   53.3  32.6  59.0
occupancy    292        lane_data[4]  1.2    34.8  8.0  3.2   0.0   47.2  29.0  40.4
grant ready  36         lane_data[4]  -12.9  34.1  8.0  -2.3  0.0   27.0  83.6  12.9
ring         62         meta          0.9    15.5  8.0  4.1   0.0   28.6  34.5  23.1
scan, test   22         lane_data[4]  -3.1   32.9  8.0  7.5   0.0   45.3  21.4  52.9
bus          512        lane_data[4]  0.4    34.8  8.0  4.1   0.0   47.2  23.3  57.7
===========  =========  ============  =====  ====  ===  ====  ====  ====  ====  ==========

These are the FF figures, where hold binds. Path is the port-to-register
delay without the hold cells, and cell delay that of the hold cells on
it. At SS the OCV is 56 to 60 ps for ``core_clk``, but the paths are
slower too and hold slack is 40 ps or more in every class.

OCV is the largest part. It falls on the whole of both clock paths, about
270 ps each at FF, because neither the flow nor sign-off gives an input path
credit for the tree that its reference shares with the capture register.
Sign-off's report of ``scan_in[34]`` on top-route-4 shows three common tree
buffers and::

    0.0080    0.1690   clock uncertainty
    0.0000    0.1690   clock reconvergence pessimism

The bus's inputs need about 47 ps and their pin, input buffer and wire give
23 ps, so each needs 24 ps of delay cells plus the margin. An HB4xp67, the
largest delay cell, gives 37 to 42 ps at FF, so most bus inputs take two.

Cause: padding on the global routes
-----------------------------------

On top-route-4 the tree stage added 1,584 hold cells and the global-route
stage 2,662. The stock repair on the global routes ran before the hook read
the constraints again, so it timed the ports against the reference register
picked on placement estimates, and it went on after every end had met the
10 ps margin. Its worst hold slack reached 10.6 ps at the eighth pass, with
559 cells, and it ended with 2,111.

The hook's own hold repair then added 551 more, all of them padding. The
router pads ends that meet the margin narrowly against crosstalk, which
sign-off does not time, and says so in its log (tools/ quotes it). The bus's registers ended with 41 ps of hold slack
or more at FF and 119 ps at SS, and the 345 cells on the partitions' outputs
were all padding. The stock repair on the global routes is now off
(``SKIP_INCREMENTAL_REPAIR``), and the hook repairs design, setup and hold
once the constraints are read again, with the router's option that keeps
hold repair to its margin (named in tools/). That left
1,791 hold cells and 23,234 placed cells, and the flow's final report read
+6.2 ps of hold at FF.

Cause: ports read worse at sign-off
-----------------------------------

Sign-off passed that layout, but with +0.3 ps of hold at FF, on a port
path that the flow's final extraction put at +6.7 ps::

    Startpoint: scan_in[67] (input port clocked by core_clk)
    Endpoint: u_thru_south.bus_out[311]$_DFF_P_
    ...
                                        0.0003   slack (MET)

Sign-off's extraction gives the tree a little more delay at FF (the capture
clock 5.9 ps later here). Between registers most of that cancels in the
shared tree, but on an input path nothing does. The hook now lowers the
inputs' ``-min`` delays by ``TOP_PORT_HOLD_ALLOWANCE`` (8 ps) for its hold
repair only, which costs 128 hold cells. Sign-off's worst hold path is then
between registers again.

=============================  ===========  ==========  ========
sign-off figure                top-route-4  no padding  top-hold
=============================  ===========  ==========  ========
setup slack, SS (ps)           +165.4       +121.3      +97.9
hold slack, FF (ps)            +9.6         +0.3        +7.6
port register skew (ps)        20.7         21.0        21.5
clock slew at registers (ps)   34.8         34.3        33.7
slack, electrical, clocks      pass         pass        pass
placed cells of the top        25,688       23,234      23,366
=============================  ===========  ==========  ========

Setup at SS fell from +165.4 to +97.9 ps. The worst setup path now runs
from ``gnt0_ready`` through a hold cell and an HB2xp67 input buffer to a
clock gate's enable. The top keeps no setup reserve for the ECOs.

The target checks that read the layouts alone (SLVT share, channels,
outline, pins, bus and cells) pass, and the router left no marker.

``make flat-timing`` on the top-hold sign-off and on ``--only slack`` runs of
both partitions passed: setup +77.9 ps at SS, hold +7.6 ps at FF, paths
across the partitions' ports at +21.1 ps of hold or more at FF, and the
worst pair of port registers across a partition 52.3 ps apart against
58.8.

Ideas judged and not taken
--------------------------

Each was built to the final layout, and compared with the flow's reports.

* Hold repair only on the global routes, where the tree's estimate is
  nearer the final one: 1,717 hold cells and 23,179 placed cells, but the
  flow's final hold at FF fell to +2.5 ps (from +7.8), on paths between
  registers, which lost the slack that the repair after the tree had given
  them. The 187 cells were not worth the margin.
* The bus's twelve leaf buffers moved one level up the tree, which clocks
  its first stage one buffer earlier (20 ps at SS, 10 ps at FF): 205 fewer
  bus hold cells after the tree and 200 fewer on the global routes, but 268
  more slew repair buffers, so 23,286 placed cells against 23,234 on the
  same flow otherwise. It also moved the bus's registers 33 ps ahead of the
  reference at SS, more than half the port skew that sign-off allows.
* One delay ahead of a fanout: every input's hold cells already sit in one
  chain ahead of its fanout, save 12 cells on 9 enqueue and occupancy ports.
* Larger delay cells: the repair uses HB3xp67 and HB4xp67 where the need is
  large (564 and 174 on the bus). After the tree the bus's inputs need
  64 ps at FF, 37 ps more than their path gives, and with the 10 ps margin
  that takes two cells.

Open
----

The scan chain hops still take 559 hold cells. On the final layout 367 of
the 488 hops that have them keep more than 20 ps of hold slack at FF
(median 23 ps), because they were repaired after the tree on placement
estimates, which routing then relaxed. Repairing hold only on the global
routes left 429 of them but cost margin elsewhere (above). Stitching the
chains in the tree's order is untried.

Only slack, electrical and clocks were run at sign-off on the new layout
here. Its whole sign-off came with the clean-clone run of commit 894e27c
(runs/make-signoff.rst), which rebuilt this layout (23,322 placed cells
there, setup +96.7 ps, hold +7.6 ps) and gave SIGNOFF PASS.
