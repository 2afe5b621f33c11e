First routed partitions and the first sign-off of the slice (route-1)
=====================================================================

Both partitions ran from synthesis to GDS (``make final-csch_slice
final-csch_grant``) with the SRAM clock buffers of cts-1's fix and a hold
margin of 10 ps. Global routing ended with no edge over its real capacity
(2 edges in the slice and 686 in the grant partition over the adjusted
capacity that keeps room for detailed routing), and detailed routing left no
marker in either after five iterations. Each level took about a minute from
the placed database to GDS on four threads.

The slice then passed every layout and timing check of a whole sign-off run
(``signoff run signoff/csch_slice.toml -j 8``), with +27.2 ps of setup at SS
and +11.4 ps of hold at FF. Its failures come from the bench::

    FAIL  bench        12 of 14 items passed, 333 s
            fail run/test=workload,seed=1: BENCH FAIL: 215 errors, after: ERROR cycle 2048:
              destination 0x862 passed over in 160 picks of slice 2, with at most 47 destinations eligible
    FAIL  gatesim      0 of 22 items passed, 418 s
            fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
              csch_grant_lane.v:175: Assertion failed in csch_tb.dut.u_grant.u_lane0.pick_on_slice_parity
    ERROR mutants, coverage, power, ir: the workload test fails on the RTL
    ERROR record: runs/signoff.csv has no row for csch_slice
    SIGNOFF FAIL csch_slice (not signed off): 21 passed; failed: bench, coverage,
      mutants, gatesim, power, ir, record

The grant partition's ``--only slack,electrical,clocks`` run missed hold at FF
on two paths from the reset port into the SRAM enables::

    fail hold/func/FF: -0.008799 ns (at least 0), core_rst_n to counters[1].u_sram.u_macro/ce_in;
      2 of 3681 endpoints miss, by 0.01586 ns in all

That SRAM was clocked 30 ps after the registers' mean at FF. Its buffer hung
on clknet_2_0__f, whose driver stood 55 um away, and that wire and the buffer
took 46 ps at FF.

Both levels also fell short of the slack that the planned ECOs need on the
paths that they change: the slice's worst path from the throttle registers
had +24.0 ps against 150, the grant partition's plane selection +26.3 ps
against 60. Repair had spent the rest of the slack on area and threshold
swaps (2,528 of 4,332 resized cells in one GRT repair were threshold swaps).

==========================  ==========  ==========
figure, final               slice       grant
==========================  ==========  ==========
setup WNS, SS (ps)          +20.3       +26.3
hold WNS, FF (ps)           +11.8       -3.1
sign-off setup, SS (ps)     +27.2       +37.7
sign-off hold, FF (ps)      +11.4       -8.8
ECO paths (ps)              +24.0       +26.3
cell area (um2)             2,703.9     1,919.5
router markers              0           0
==========================  ==========  ==========

Fixes for the next runs: a setup margin on every path of each level (150 ps
in the slice, 60 in the grant partition), a choice of SRAM clock tap by
arrival and distance, and the constraints read again before the hold repair
at global routing. The flow's own final report now also reads the
constraints again on the extracted layout, as sign-off does, since the port
budgets' reference register moves once the tree is routed.

Not checked: the grant partition had no whole sign-off run on this layout,
and the bench failures are left to the RTL and the bench.
