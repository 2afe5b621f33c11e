Grant partition under its ceilings
==================================

Release 1.4 derated the SRAM macros' setup and hold checks by 10%, and the
grant partition's base grew from 1,835.0 to 1,858.8 um2 and 18.398 mW under
the hold repair that the derate asked for. Its ECO adds about 39 um2 and
0.115 mW whatever the base, so the ECO revision ended at 1,897.4 um2 and
18.514 mW, over the partition's ceilings of 1,874.48 um2 and 18.50 mW, and
failed sign-off. This record keeps the runs that brought the base down by
about 45 um2 and 0.09 mW, with the derate kept in both modes.

Where the area and the power went
---------------------------------

We split release 1.4's base by the names that the flow gives its cells
(``scripts/area_causes.py`` and a per-instance reading of sign-off's power
report, ``power/instances.tsv``). The macros draw 16.10 of the 18.40 mW and
nothing in the layout moves that. Of the cells' 2.30 mW (the power column
comes from ``instances.tsv``):

=========================================  =====  =======  =====
group, release 1.4's base                  cells  um2      mW
=========================================  =====  =======  =====
registers                                  1,671  612.3    0.923
clock tree (BUFx12 only)                   137    32.0     0.593
buffers of the placer and of setup repair  1,664  99.4     0.231
hold cells                                 1,103  89.2     0.053
other logic, port buffers and spare cells  9,802  1,025.8  0.496
=========================================  =====  =======  =====

Three causes stood out. The tree was built of BUFx12 alone, although most
of its 112 leaves clock a dozen registers behind a clock gate, and it drew a
quarter of the cells' power. Setup repair aimed at 60 ps on every path,
because the plane-disable change needs that much on the paths through the
plane selection and repair could not aim at one group of paths. Hold repair
aimed at 15 ps everywhere, because one path, from ``core_rst_n`` through
gates to the SRAMs' ``ce_in``, loses 12 to 23 ps of hold between the
global-route estimate and the routed layout; it also padded ends that
already met the margin, since the grant partition's flow lacked the option
that the slice and the top use.

What changed
------------

* ``CTS_BUF_LIST`` gives the tree BUFx6f and BUFx3 besides BUFx12. The
  tree has 111 cells where it had 137, and its power fell by about
  0.08 mW.
* Setup repair aims at 25 ps, and the ECO reserve of the slice's flow
  (``ECO_SETUP_RESERVE``, 60 ps) holds the paths from and into the plane
  selection and into the registers that the ECO changes.
* Hold repair keeps to its margin (``HOLD_REPAIR_OPTIONS``, tools/), aims at
  10 ps, and may use the kit's delay cells, as the slice's does.
* A new stage after detailed routing, ``flow/scripts/route_hold.tcl``, reads
  the kit's extraction of the routed partition and gives every end under
  4 ps of hold delay cells, with setup kept at 20 ps and the rest of the
  layout held. Hold repair on the global routes therefore no longer breaks
  setup to pad the reset's paths to an estimate that reads them slower
  than they route.
* The slew repair on the global routes holds the output pins to 100 ps
  (``OUTPUT_MAX_SLEW``). The first top on the new partition failed
  sign-off's slew limit at ``u_grant/gnt1_data[3]`` (422 ps against 320),
  because the output's driver stood 145 um inside, by its register. No
  output driver now stands more than 63 um from its pin.
* The ECO's new flops join leaves with 8 ps of hold, since few leaves keep
  the 13 ps that the ECO asked before, and the ECO's hold repair aims at
  3 ps, as the slice's does.

Runs
----

The runs were made at 4 threads in scratch worktrees of the repository, each
with its own build folder, from release 1.4's synthesized netlist; only
gb-31 and gb-32 were built by ``make final-csch_grant`` in the repository's
own build. Each row adds its change to the row named, or to release 1.4's
settings. Area and the flow's slack (setup at SS, hold at FF) are from the
flow's final report; where a sign-off column is filled, setup, hold and
power come from ``signoff run signoff/csch_grant.toml --only slack,power``
and the ECO's power from the same run of ``csch_grant_eco.toml`` on that
base's ECO. The trials' logs were not kept.

=====  =============================================  ========  =====  =====  ====================  ===================
run    grant partition                                area um2  WNS    hold   sign-off setup,       ECO area um2,
                                                                              hold, power mW        power mW
=====  =============================================  ========  =====  =====  ====================  ===================
lc-5   release 1.4                                    1,858.8   +15.3  +11.3  +15.3, +10.7, 18.398  1,897.4, 18.514
gb-1   setup 25 ps, 60 reserved for the ECO's paths   1,889.6   +6.8   +14.1
gb-2   hold repair keeps to its margin                1,866.5   +15.8  +14.5
gb-3   gb-1 and gb-2                                  1,867.6   +22.8  +13.0
gb-4   gb-3, setup repair without buffering           1,869.9   +14.9  +9.0
gb-5   placer keeps none of its resizing              1,867.6   +24.1  +9.5
gb-6   gb-5 and gb-2                                  1,861.3   +11.9  +11.7
gb-7   gb-5 and gb-3                                  1,844.3   +40.1  +4.5
gb-8   gb-6, hold 10 ps, SRAM pins 10 ps more         1,836.4   +20.5  -2.9
gb-9   gb-7, hold as gb-8, routed hold at 2 ps        1,847.0   +11.7  +8.9   power 18.479
gb-11  gb-9 with the delay cells                      1,816.3   +2.3   +7.6   +2.0, +7.5, 18.427
gb-12  gb-9, setup 15 ps                              1,836.5   +14.9  +9.9   power 18.440
gb-16  gb-2, hold 10 ps, routed hold at 4 ps          1,849.4   +23.7  +7.0   +23.2, +6.9, 18.387   1,888.3, 18.504
gb-17  gb-16 with the delay cells                     1,855.8   +9.9   +0.7   +9.9, -0.1, 18.439
gb-18  gb-16 and gb-1                                 1,849.4   +17.1  +9.4   +17.2, +9.4, 18.399
gb-19  gb-17 and gb-1, SRAM pins 5 ps more            1,840.4   +26.2  +5.0   +26.2, +4.8, 18.387   1,879.4, 18.497
gb-20  gb-16, power recovery after the tree at 30 ps  1,850.3   -8.2   +9.4
gb-21  gb-20 at 45 ps                                 1,874.7   +6.6   +8.8
gb-23  gb-19, tree of BUFx12, x8, x6f and x4          1,827.0   +4.9   +8.7   +5.0, +8.7, 18.351    1,865.9, 18.474 (b)
gb-24  gb-16, the same tree                           1,836.0   +11.5  +6.3   +10.9, +6.7, 18.381   1,874.8
gb-26  gb-19, tree of BUFx12, x6f and x3              1,816.6   -5.8   +6.2   -5.7, +6.2, 18.303    307 cells (c)
gb-29  gb-26, global-route hold repair keeps setup    1,816.7   +10.0  +5.0   +10.0, +5.1, 18.300   1,853.3, 18.408
gb-30  gb-29 without the SRAM pins' 5 ps              1,812.4   +7.0   +6.1   +8.2, +5.7, 18.311    1,849.4, 18.421
gb-31  gb-30, routed hold mended (d)                  1,812.8   +20.1  +10.1  +21.4, +10.2, 18.312
gb-32  gb-31, output pins held to 100 ps              1,813.6   +11.7  +4.8   +22.7, +3.7, 18.308
=====  =============================================  ========  =====  =====  ====================  ===================

(b) The ECO failed setup at sign-off by 1.7 ps, on the untouched path from
``core_rst_n`` to ``counters[1].u_sram.u_macro/ce_in``. (c) Over the ECO's
limit of 300 cells added or resized. (d) The stage read the constraints
before the parasitics, so its port budgets followed an unannotated tree,
and it left a resized cell locked in place; in gb-31 it also keeps setup
at 20 ps, where sizing one gate on the reset's path had taken 44 ps of
setup for 8 ps of hold.

The placer's own buffering (gb-5 to gb-12) was left as it was: without it
the logic and the port buffers drew about 0.12 mW more, for 15 to 40 um2
less, and power is the tighter ceiling. The power recovery after the tree
(gb-20, gb-21, and 20 ps, not listed) took 27 um2 off at the tree's stage,
but repair on the global routes put it back and setup ended worse, so it
was not kept. The trials that the table leaves out (gb-10, gb-13 to gb-15,
gb-22, gb-25, gb-27 and gb-28) changed a margin, the SRAM pins' extra hold
uncertainty or the spare pitch on a row above, and missed setup, came out
larger or were stopped before their power was read. The ECOs of gb-7 and
gb-8 stopped with no leaf left for the new flops under the ECO's old 13 ps
rule. From gb-9 on the rule is 8 ps, and the ECOs of gb-9 to gb-11 came to
302 to 310 cells added or resized, over the limit, until the ECO's hold
repair aimed at 3 ps from gb-16 on.

The base
--------

gb-32 is what ships. Its sign-off figures, and those of its ECO, are in
runs/make-signoff.rst (release-8).
