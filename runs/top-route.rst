The top from placement to GDS, and its whole sign-offs (top-route-1 to top-route-4)
===================================================================================

The top now runs from its floorplan to GDS (``make final-csch_top``) on
views of the routed partitions. Each partition's timing model is written
from its routed database and extracted parasitics, one corner a session and
from its constraints without ``set_driving_cell``, and carries the
partition's own tree as its clock tree path. The top's tree is built with
BUFx12 priced on M5, and the GDS merges both partitions' own GDS.

Clock tree (top-cts-1, top-cts-2)
---------------------------------

The first tree left the north strip's flops with up to 807 ps of clock slew
and 166 to 770 ps of latency::

    [INFO CTS-0901]  Latency 166.1 - 770.7 ps, skew 604.1 ps, largest slew at a register 807.1 ps
    [INFO CTS-0988] No cell has a place over a longer way than a repeater spans

The tree builder places no buffer inside a fence that its cell does not
belong to. The end regions and the north strip are fences (of the input
stages and the bus's first stage), so all sixteen leaf buffers of the
north strip stood at its west corner, up to 180 um from their flops. Making
the fences inclusive or soft changed nothing. The cells are placed by then,
so the fences are now taken away before the tree (``cts_prepare.tcl``).
The north strip's flops then arrive within 5 ps of each other at SS, every
clock pin's slew is under 46 ps, and repair after the tree ends at +129.9 ps
of setup and +10.0 ps of hold at FF.

Partition pins (top-route-1, top-route-2)
-----------------------------------------

An abstract that blocks every layer in use over the partition shut all
1,006 partition pins in (DRT-0073), since each pin ends at the boundary and
the blockage reached 23 nm past it. An abstract that keeps the real shapes
within 1 um of the edge routed (top-route-1: +188.2 ps, +8.9 ps, no
marker), but the target checks found the top's wires in that open ring::

    FAIL bus over partitions: 1449 bus wires or vias off M7 over a partition
    FAIL signal wires over partitions: 2058 wires or vias of other nets below M7 over a partition

The abstract now blocks every layer over the whole partition and
``scripts/lef_pin_windows.py`` opens a window two M3 tracks wide and 0.3 um
deep on each pin's own layer, in which the partition's real shapes stay
blocked. Windows on the neighbouring layers as well, or 0.6 um deep, let 11
bus shapes drop inside the grant partition's windows. With the narrower
windows no top wire lies below M7 over any partition.

At the top every input port needs about 40 ps of hold delay behind a tree
of about 440 ps at SS, where 5% of OCV falls on each side. The flow gives
the top the platform's delay cells (HB1xp67 to HB4xp67), which the
partitions don't use. On the same layout that took the top from 26,293 to
24,980 cells (top-route-2).

First whole sign-off (top-route-2)
----------------------------------

``signoff run signoff/csch_top.toml -j 8 --record``, 29 minutes::

    FAIL  structure    fail constant_output: 50 constant outputs not listed: gnt0_data[39] ...
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst rebuffer3142/A 0.3246 ns (at most 0.32)
    FAIL  routing      fail rules/Lef58EolKeepOut/M5: 290 ... _05836_ and inst:u_slice3 at 307.824 25.194 um
    FAIL  ir           fail drop/VDD: 2.0824 % (at most 2), 14.6 mV at load_slew5828 (168.372, 199.53)
    PASS  mutants, coverage, gatesim, drc, lvs, levels, slack, clocks and 19 more
    SIGNOFF FAIL csch_top (not signed off): 25 passed; failed: structure, routing, ir, electrical

Causes and fixes:

* Bits 63:39 of both grant outputs are reserved and driven 0. They are
  listed under ``[[allow]]`` with that reason.
* Each end-of-line marker lies at the top of an M5 pin, where the
  partition's own metal continues the pin inside. The abstract showed that
  metal as a blockage. Kept shapes that touch a pin on its layer are the
  pin's own net, so the script now adds them to the pin.
* VDD dropped 2.08% in the middle of the north strip against the top's 2%.
  Each bump fed its two M9 straps at one point, at the pad's centre. A pad
  meets the straps along its whole width, so each strap is now fed every
  2 um across the pad (1,620 points a rail). The next layout read 1.66%.
* The slow load sat at the end of a net that crosses the partition row.
  Its driver feeds 175 um of M7, about 5.6 kOhm with the tails and 60 vias
  at its ends as sign-off extracts it, and no row lies on the way for a
  buffer. The 521 nets that cross the row now keep a free M7 track on each
  side (a non-default rule), and after detailed routing an ECO extracts the
  layout and puts a buffer at each edge of the row on every crossing net
  whose far load reads over 240 ps, 25% below the cells' 320 ps because
  sign-off read up to 20% more than the flow's extraction on these nets.
  On top-route-4 that took 16 nets and 32 buffers.

The bus column's channels were meant to be closed to M2 to M6 at global
routing, but the script ran at the floorplan, before the partitions were
placed, and so closed nothing. It now runs ahead of global routing.

Flat timing and the partitions' clock pins (top-route-3, top-route-4)
----------------------------------------------------------------------

Flat timing of all levels together passed setup and hold, but the slices'
port registers arrived 35 to 50 ps ahead of the top registers that talk to
them at SS, 83 ps at worst for one pair. The tree had balanced each
partition's clock pin against its model's clock tree path, which runs to
the partition's latest register, while the port registers sit near its
mean. The views now carry the port registers' mean insertion (212.9 ps in
the slice and 212.7 ps in the grant partition at SS), and one or two tree
buffers in front of each partition's clock pin bring it to the top's mean::

    u_slice0: clock pin at 205.9 ps, port registers at 418.6 against 455.6, 2 buffers, now 468.6
    u_grant: clock pin at 224.6 ps, port registers at 437.5 against 455.6, 1 buffers, now 460.0

A sign-off run of structure, slack, electrical, routing, clocks and ir on
top-route-4 passed all six, and flat timing passed (setup +91.9 ps at SS,
hold +9.6 ps at FF, port register skew within 58.8 ps).

Second whole sign-off (top-route-4)
-----------------------------------

``signoff run signoff/csch_top.toml -j 8 --record`` at commit 426aee7, 28
minutes::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 1693 s
    figures: ... cell_area_um2=3819.8 power_mw=142.86 setup_slack_ns=0.16543 hold_slack_ns=0.009565
    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========  ===========
sign-off figure                        top-route-2  top-route-4
=====================================  ===========  ===========
verdict                                FAIL (4)     PASS
setup slack, SS (ps)                   +139.9       +165.4
hold slack, FF (ps)                    +9.9         +9.6
static drop, VDD (%)                   2.08         1.66
slew misses                            1            0
routing markers                        290          0
placed cells                           24,980       25,688
power (mW)                             142.5        142.9
lines and branches covered (%)         99.6, 99.5   99.6, 99.5
mutants caught, all and control (%)    90, 80       90, 80
=====================================  ===========  ===========

The project's own scripts on the same layout, at commit 7c79aa2, all pass.
Flat timing gives setup +91.9 ps at SS and hold +9.6 ps at FF, and the worst
pair of registers across a partition's ports differs by 52.2 ps (grant
partition, SS) against 58.8. The targets give IR drop of top and partition
together of 1.19% on VDD and 1.04% on VSS, and 129,264 placed cells.

Stages
------

Setup at SS and hold at FF in ps, on each stage's own parasitics.

============  =====  ======  =====  ========================  ===  ======  ========
run           stage  setup   hold   overflow                  DRC  cells   area um2
============  =====  ======  =====  ========================  ===  ======  ========
top-cts-1     cts    -120.5  +9.1                                  31,494  4,551.5
top-cts-2     cts    +129.9  +10.0                                 23,525  3,772.7
top-route-1   final  +188.2  +8.9   0 (21 over adjusted)      0    24,626  3,876.8
top-route-2   final  +135.3  +9.5   0 (51 over adjusted)      0    24,980  3,768.1
top-route-3   final  +180.5  +10.2  not read                  0    26,296  3,849.5
top-route-4   final  +164.7  +9.7   0 (1 over adjusted)       0    25,688  3,819.8
============  =====  ======  =====  ========================  ===  ======  ========

The cell count moves by about 1,000 between runs of the same flow with
small changes upstream, most of it hold buffers (1,584 after the tree and
2,662 on the global routes in top-route-4).
