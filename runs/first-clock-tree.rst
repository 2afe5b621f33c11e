First clock tree of the partitions (cts-1)
==========================================

Both partitions ran from their placed databases through the clock tree and
the repair after it (``make cts-csch_slice cts-csch_grant``). The tree was
built of BUFx12 cells with the clock wires priced on M5, the SRAM clock pins
taken off the clock net before the tree, and each hung after it on the leaf
net whose buffer stood nearest. The hold margin was 15 ps. Figures are from
placement parasitics at SS (setup) and FF (hold).

The slice's far banks came out late. The leaves nearest to banks 1 to 3
stand 19 to 45 um from the SRAM pins, and with two SRAMs and that wire on
each of them the banks were clocked 35 to 60 ps after the registers' mean,
and the registers of those leaves about 30 ps after the rest::

    270.25 {u_pick.group_any_q[22]$_DFF_P_/CLK} SDFHx4_ASAP7_75t_L
    297.43 {u_memory.g_bank[3].u_count.u_macro/clk} fakeram_256x64
    301.83 {u_memory.g_bank[3].u_occupancy.u_macro/clk} fakeram7_256x32
    clock_pin_slew_ps   134.0

Hold repair then padded every SRAM input and the scan paths into the late
registers: 1,345 hold buffers in the slice (273 of them at SRAM inputs and
425 at scan inputs) and about 660 in the grant partition. Six hold buffers
on the count banks' shared write data, which runs 170 um along the column,
broke the 320 ps slew limit.

Fix
---

Each SRAM now gets a clock buffer of its own beside its clock pin, driven
from the net above its nearest leaf, so that no leaf carries an SRAM and the
bank is clocked about as a leaf's registers are. The hold margin came down to
10 ps, since the late SRAMs had caused most of the padding.

=============================  ==========  ==========  ==========  ==========
figure                         slice       slice       grant       grant
                               cts-1       route-1     cts-1       route-1
=============================  ==========  ==========  ==========  ==========
setup WNS, SS (ps)             +9.6        +4.1        +14.5       +18.9
hold WNS, FF (ps)              +15.1       +10.0       +8.3        +2.6
hold buffers                   1,345       931         about 660   291
SRAM clock against mean, SS    +35 to +60  +8 to +27   not read    -9 to +7
clock pin slew (ps)            134.0       45.2        79.3        40.1
slew misses                    6           0           0           0
cell area (um2)                2,679.9     2,638.6     1,883.9     1,862.4
=============================  ==========  ==========  ==========  ==========

The route-1 columns are that run's figures after the tree, before global
routing. Nothing here was checked by sign-off, and the grant partition's SRAM
arrivals in cts-1 were not read.
