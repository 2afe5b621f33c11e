Whole sign-off of both partitions (route-6, route-7)
====================================================

The flow as it now stands takes each partition from synthesis to GDS
(``make final-csch_slice final-csch_grant``). The clock tree is BUFx12 with
its wires priced on M5, and each SRAM has its own tree buffer beside its
clock pin. Repair after the tree reads the constraints again and aims for the
ECO setup margins (150 ps in the slice, 60 ps in the grant partition) and a
hold margin of 10 ps (15 ps in the grant partition). A second hold pass and a
slew repair run on the global routes, and repair keeps 10% of the slew limit
in hand. Each partition then had a whole sign-off run
(``signoff run signoff/LEVEL.toml -j 8``).

route-6
-------

Every layout, timing and deck check passed at both levels. What failed came
from the RTL and the bench of that day::

    csch_slice  SIGNOFF FAIL: 26 passed; failed: gatesim, record
      fail synth/test=workload,seed=1: fails from seed1, ones: csch_grant_lane.v:175:
        Assertion failed in csch_tb.dut.u_grant.u_lane0.pick_on_slice_parity
    csch_grant  SIGNOFF FAIL: 25 passed; failed: mutants, gatesim, record
      error run: with no mutant on, run test=single_lane,seed=1 of csch_tb does not pass
        on the RTL as Yosys reads it
      fail synth/test=workload,seed=1: fails from ones: csch_top_report_queue.v:83:
        Assertion failed in csch_tb.dut.u_enq_distribute.g_slice[0].u_queue.credit_count_fits

Gate simulation failed on the synthesized netlists as much as on the final
ones. Runs with ``--record`` that followed were discarded, because the slice's
pick logic and the grant lane changed in the RTL while they ran.

route-7
-------

The new RTL (the round-robin pointer kept across a masked pick, and the
sequence macros' reads and writes gated by the cycle parity) was synthesized
again and run through the flow. The grant partition's ``--only
slack,electrical,clocks`` run then failed on two pins of the scan enable
tree::

    fail slew/func/SS: 2 pins over; worst rebuffer241/A 0.3249 ns (at most 0.32),
      rebuffer242/A 0.3248 ns (at most 0.32)

Under the case analysis on ``scan_en`` the flow's timer starts that tree from
an ideal slew, so its long nets read 145 ps on the global routes and 234 ps
extracted, where sign-off reads 325. Freed of the case analysis, the same
pin reads 263 ps on the global routes and 330 ps extracted. The slew repair
on the global routes now runs with the port free and with a 25% margin, and
the flow's reports count the limits with the port free. The whole runs, with
``--record``, then gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  mutants      1 of 2 items passed, 596 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL csch_slice (not signed off): 26 passed; failed: mutants
    SIGNOFF PASS csch_grant: 27 passed

The slice's five surviving mutants lie in csch_slice_apply.v, csch_slice_ingress.v,
csch_slice_admission.v and csch_slice_find_first.v. They are left to the
bench.

==============================  ===========  ===========
sign-off figure, route-7        csch_slice   csch_grant
==============================  ===========  ===========
setup slack, SS (ps)            +80.3        +22.1
hold slack, FF (ps)             +8.0         +4.9
clock latency, SS (ps)          226          220
clock skew (ps)                 53.5         28.2
port register skew (ps)         15.5         14.9
clock pin slew, TT (ps)         38.6         34.0
cell area (um2)                 2,860.5      1,835.0
placed cells                    22,402       13,968
wire length (um)                169,786      118,330
power (mW)                      29.0         18.4
static drop (%)                 0.16         0.15
DRC, router markers             0, 0         0, 0
==============================  ===========  ===========

Stages of route-7, each on its own parasitics (ps; hold at FF):

==========  =====  =======  =======  =======  ==============  =========
level       stage  setup    hold     skew SS  insertion SS    ECO paths
==========  =====  =======  =======  =======  ==============  =========
csch_slice  cts    +76.5    +10.1    191.9    232 to 280      +200.4
csch_slice  grt    +66.0    +9.9     223.4    240 to 319      +194.0
csch_slice  final  +78.3    +7.8     197.7    227 to 281      +199.1
csch_grant  cts    +25.9    +15.0    173.5    218 to 248      +110.9
csch_grant  grt    +9.6     +15.2    180.7    247 to 301      +67.3
csch_grant  final  +23.7    +6.0     181.8    225 to 255      +81.9
==========  =====  =======  =======  =======  ==============  =========

The skew column is OpenSTA's clock skew report, which sets the clock gates'
early clock pins against the registers and counts uncertainty, so it stands
far above sign-off's register skew. TNS is 0 at every stage of both levels.
Both ECO targets are met in route-7: +199.1 ps against 150 in the slice and
+81.9 ps against 60 in the grant partition.

The constraints set no ``set_max_transition -clock_path``, so no own
measurement of clock pin slew is required. Sign-off's clocks check measured
at most 38.6 ps at TT against its 60 ps limit.

The SRAM clock taps are few (the nets right above the leaves), and in the
slice the tap for banks 2 and 3 stands 70 to 114 um from their pins, so those
banks are clocked up to 44 ps after the registers' mean at SS. Hold into
them is repaired on that timing, and sign-off passes with it.

Not checked: the top was not run on these partitions, and no timing views or
abstracts were written from them.

Whole sign-off at commit 6fbb876
--------------------------------

With the bench's round-robin check repeated in three groups of the vector,
both partitions' route-7 layouts were run through a whole sign-off again,
one at a time (``signoff run signoff/LEVEL.toml -j 8 --record``)::

    csch_slice  PASS  mutants      2 of 2 items passed, 629 s
                PASS  coverage     3 of 3 items passed, 394 s
                PASS  gatesim      22 of 22 items passed, 519 s
                SIGNOFF PASS csch_slice: 27 passed; not applicable: frozen,
                  antenna, rebuilt, levels, goals, faults, record
    csch_grant  SIGNOFF PASS csch_grant: 27 passed; not applicable: frozen,
                  antenna, rebuilt, levels, goals, faults, record

=================================  ===========  ===========
figure                             csch_slice   csch_grant
=================================  ===========  ===========
setup slack, SS (ps)               +80.3        +22.1
hold slack (ps)                    +8.0         +4.9
lines and branches covered         100%, 100%   100%, 100%
mutants caught, all and control    86.7%, 80%   100%, 95%
power (mW)                         29.0         18.4
static drop (%)                    0.16         0.15
=================================  ===========  ===========

Not run: the top, which has no routed layout yet, and the project's own
scripts that a whole ``make signoff`` will add.
