make signoff from a clean clone at commit 7c79aa2
=================================================

A fresh clone of commit 7c79aa2, with ``build/`` an empty cache folder, was
taken from synthesis to GDS at every level (``make final-csch_slice
final-csch_grant final-csch_top``, about 5.5 minutes on four threads) and
then through ``make signoff`` (41 minutes). The first try of the top's
flow stopped for want of the top's synthesized netlist, which nothing asked
for. The top's floorplan now depends on it (commit 7b47e4b), and the clone
was brought to 7c79aa2 before ``make signoff`` ran.

Both partitions rebuilt bit for bit the layouts of their earlier sign-offs,
and the top rebuilt bit for bit the layout of its own (the final DEFs have
the same digests). The summary::

    csch_slice PASS
    csch_grant PASS
    csch_top PASS
    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS

Lines from the sign-off command::

    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... cell_area_um2=3819.8 wire_length_um=3.5909e+05 power_mw=142.86 period_ns=1.176
      setup_slack_ns=0.16543 hold_slack_ns=0.009565 timed_endpoints=26256
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and from the project's own scripts::

    SCAN FLUSH PASS: 78 chains of csch_top shifted through in 349 cycles
    RESET-X PASS csch_top: 2440 samples over 400 core_clk cycles and 40 ring_clk cycles after the reset, none x or z
    FLAT TIMING PASS
    PASS ir VDD: 1.194% (8.360 mV at u_slice0: top 7.259 mV + csch_slice 1.101 mV, of 700 mV) vs at most 3%
    PASS cells: 129,264 placed cells (4 x 22,402 csch_slice + 1 x 13,968 csch_grant + 1 x 25,688 csch_top;
      tap, filler and decap cells and macros aside) vs 118,000 +- 10% (106,200 to 129,800)

This run compared its figures with runs/signoff.csv (the check ``record``)
and passed at every level. Not run here: the ECOs, which have not started,
and ``--release``.
