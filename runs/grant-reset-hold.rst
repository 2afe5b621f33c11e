Hold at the grant partition's SRAM enables (route-4, route-5)
=============================================================

In the grant partition the reset port reaches the SRAM enables (``ce_in``)
through gates alone, with no register between. Those paths get 30% of the
period for setup, from the port budget, and must also cover the SRAMs' 50 ps
of hold at FF. In route-3 they had +35.7 ps of setup at SS and +0.6 ps of
hold at FF, and the comparison in the ECO margin record shows that routing
takes about 14 ps of hold off them against the global-route estimate that
the hold repair works on. A 10 ps hold margin is therefore too small there.

route-4 raised the grant partition's hold margin to 20 ps. Hold came out at
+15.1 ps, but the hold repair, which may take setup margin, put 1,222 hold
buffers in and took the setup of the same reset paths down to +6.1 ps. The
plane-selection paths fell to +33.5 ps, well under the 60 ps that the
plane-disable change needs.

route-5 used 15 ps. Its whole sign-off run passed timing (+19.9 ps setup,
+13.6 ps hold) but failed electrical::

    FAIL  electrical   11 of 13 items passed, 105 s
            fail slew/func/SS: 4 pins over; worst rebuffer242/A 0.3354 ns (at most 0.32),
              rebuffer2116/A 0.3344 ns (at most 0.32)

All four pins hang on one net with six inverter loads, whose slew the flow's
own extraction put under the limit. ``SLEW_MARGIN = 10`` now makes repair
keep 10% of the slew limit in hand, in both partitions (route-6, in the
sign-off record).

=============================  ========  ========  ========  ========
grant partition, final         route-3   route-4   route-5   route-6
=============================  ========  ========  ========  ========
hold margin (ps)               10        20        15        15
slew margin                    0         0         0         10%
setup WNS, SS (ps)             +35.7     +6.1      +16.1     +25.6
hold WNS, FF (ps)              +0.6      +15.1     +15.1     +14.6
plane selection, SS (ps)       +73.8     +33.5     +37.2     +47.1
hold buffers                   not read  1,222     770       1,008
cell area (um2)                1,932.9   1,942.4   1,915.8   1,926.6
sign-off hold, FF (ps)         not run   not run   +13.6     +14.2
=============================  ========  ========  ========  ========

The plane-selection slack moves by 30 ps between runs that differ only in
hold repair. The partition is the more crowded of the two (59% utilization,
M3 at 80% after global routing, 16% of the die over what detailed routing
can fill), and its routes vary from run to run. The 60 ps that the
plane-disable change needs was met only in route-2 and route-3, whose hold
missed at sign-off by 1.4 ps (route-2) or stood at +0.6 ps in the flow's own
extraction (route-3, not signed off).

Open: the reset paths into the SRAM enables. Registering the reset at the
partition's edge, as the other inputs are, would remove the conflict between
their setup budget and the SRAMs' hold. That is an RTL change, not a flow
setting.
