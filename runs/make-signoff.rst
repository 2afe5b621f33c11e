make signoff and make release from a clean clone (release-1)
============================================================

A fresh clone of commit 894e27c, with ``build/`` an empty cache folder on a
new machine, ran ``make signoff SIGNOFF_ARGS=--record``. It built every
level of both revisions from synthesis to GDS (base layouts, both partition
ECOs with their equivalence proofs, and the ECO top), which took about 15
minutes on four threads, and then ran the sign-off command on the six
configurations, four at a time with four threads each.

Four faults showed in that run, and each was fixed at its cause:

* Both tops failed the check ``levels``: "no run of its own has judged this
  GDS". The Makefile had started the tops first, beside their partitions,
  and a top's check needs the partitions' own runs to have passed on the
  same GDS. The partitions now run first and the tops after them (commit
  a29dc23). The top's run and the ECO top's run were stopped and run again
  in the same clone, after the partitions.
* ``make scan-flush-eco`` failed: eight of the grant partition's ECO chains
  stopped after a stored order flop, whose buffered output the ECO had put
  behind its new gate (runs/eco.rst, Plane disable). The grant ECO now keeps
  those scan inputs on the flop's own output (commit 5ce4be5). The grant
  ECO, the ECO top and the ECO revision's own checks were built and run
  again in the same clone, and the grant ECO's pending row was brought to
  the new count (commit 2ebe741).
* The ECO top's check ``frozen`` stopped with "error run: frozen.start is
  the final layout itself": the ECO top's layout is the base top's, byte
  for byte, and sign-off does not judge a layout against itself. That item
  now stands in signoff/pending as a 'tool:' row, and ``make
  check-eco-top-frozen`` stands in for it (the ECO top's DEF and netlist
  equal the base top's; its self-test moves one cell in a copy and fails).
  ``make signoff`` runs it (commit 0799b81).
* The ECO build redid more than its inputs asked. The slice ECO's patch key
  listed the grant's prepatch script, so the grant fix rebuilt the slice
  ECO too, and pulling documents into the clone rebuilt the ECO sources
  and, by date, the slice ECO's synthesis and the copy of its GDS. The GDS
  that sign-off had judged was replaced by one with another digest while
  the ECO top's runs went on, so the slice ECO's runs and the ECO top's runs
  were made again on the new GDS. The ECO synthesis and patch now run again
  only when their own inputs change, and the ECO partitions' GDS are built
  before the ECO top (commit 721a52c, which the clone did not take before
  these runs ended).

The base layouts were not rebuilt after the first pass, and their sign-off
runs are those of the first pass.

Verdicts
--------

The summary, gathered from the runs that stand (the tops, the grant ECO
and the slice ECO from their last runs, as above); ``make signoff`` marks
every verdict other than SIGNOFF PASS as a failure::

    csch_grant PASS
    csch_slice PASS
    csch_grant_eco FAIL (exit 1)        SIGNOFF OPEN: goals
    csch_top PASS
    csch_slice_eco PASS
    csch_top_eco FAIL (exit 1)          SIGNOFF OPEN: frozen, levels
    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco FAIL (exit 2)
    targets-eco FAIL                    the grant ECO's cells only, with the utilization input fixed
    check-eco-top-frozen PASS

Lines from the sign-off command::

    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN csch_grant_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
      fail cells_added: 370 (at most 300) [open: 370 cells added (and 8 resized) against at most 300. ...]
    SIGNOFF OPEN csch_top_eco (not signed off): 29 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults
      open frozen: error run: frozen.start is the final layout itself
      open levels: csch_grant: build/signoff/csch_grant_eco/report.json says OPEN

``record`` is not applicable in a run with ``--record``, which writes the
figures into runs/signoff.csv instead of comparing them; the file from this
run is committed (commits 492be10 and 84043d3). The last runs of the slice
ECO and the ECO top ran without ``--record`` and passed ``record`` against
that file.

The base partitions rebuilt bit for bit the figures of their earlier
whole runs (setup +80.3 and +22.1 ps, hold +8.0 and +4.9 ps). The top's
figures are those of the top-hold layout: setup +96.7 ps at SS, hold
+7.6 ps at FF, 23,322 placed cells.

From the project's own scripts, on the base::

    SCAN FLUSH PASS: 78 chains of csch_top shifted through in 349 cycles
    RESET-X PASS csch_top: 2440 samples over 400 core_clk cycles and 40 ring_clk cycles after the reset, none x or z
    FLAT TIMING PASS   (setup +77.6 ps func SS, hold +7.6 ps func FF; port register skew 52.2 ps at worst)
    PASS ir VDD: 1.194% (8.359 mV at u_slice0: top 7.258 mV + csch_slice 1.101 mV, of 700 mV) vs at most 3%
    PASS cells: 126,898 placed cells (4 x 22,402 csch_slice + 1 x 13,968 csch_grant + 1 x 23,322 csch_top;
      tap, filler and decap cells and macros aside) vs 118,000 +- 10% (106,200 to 129,800)

and on the ECO revision::

    SCAN FLUSH PASS: 78 chains of csch_top shifted through in 349 cycles
    RESET-X PASS csch_top: 2440 samples over 400 core_clk cycles and 40 ring_clk cycles after the reset, none x or z
    FLAT TIMING FAIL   (setup +9.9 ps func SS, hold +7.6 ps func FF)
      FAIL func SS: skew across u_grant's ports reaches -59.7 ps at u_grant/lane1_credit (1 ports over 58.8 ps)
    PASS cells: 127,542 placed cells (4 x 22,474 csch_slice + 1 x 14,324 csch_grant + 1 x 23,322 csch_top;
      tap, filler and decap cells and macros aside) vs 118,000 +- 10% (106,200 to 129,800)
    FAIL eco csch_grant cells: 370 added + 8 resized = 378 vs at most 300
    ECO TOP FROZEN PASS: final.def final.v of build/eco/csch_top equal the base top's

The first ``targets-eco`` also failed the slice's starting utilization
(43.21% against 46% +- 1), since it read the ECO synthesis, which no layout
starts from. It now reads the base's netlists, which the ECO layouts start
from (commit 0d086ff), and with that input it gave 45.95% and 51.92% and
failed only on the grant ECO's cells. The flat port skew and the grant
ECO's cells stand in signoff/pending (``flat-timing-eco``, ``targets-eco``).

Release
-------

``make release`` ran ``signoff run --release`` on each configuration
with ``--out build/release/NAME``, the partitions before the tops: the base
configurations and the slice ECO at commit 492be10 (the slice ECO again at
84043d3 on its rebuilt GDS), the grant ECO and the ECO top at 84043d3, after
their record rows::

    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL csch_grant_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL csch_top_eco (not signed off): 29 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults

``record`` passed in all six. The release bars allow nothing open, so the
ECO revision's open items fail there.

ECO revision rebuilt
--------------------

In the same clone, the ECO layouts were built again by make with the ECO
script of commit 9efa390 and the settings that mk/eco.mk gives the grant
partition (runs/eco.rst, Plane disable), the base layouts untouched. The
slice's ECO, which has no setting of its own, came out with the same DEF;
its GDS was written again, so its runs were made again too. Both ECO
netlists were proved equivalent to the patched RTL. One build ran the
stock final steps of the grant ECO side by side under ``make -j``, and its
GDS step found no DEF; those steps now run one at a time, and the ECO
equivalence waits for the layout (commit 56870be).

The first rebuilt grant ECO (293 cells added) failed sign-off's clocks and
electrical checks, since its new flops took the clock and the scan enable
of two far leaves; the ECO of commit 9efa390 took the scan enable from
the nearest flop and the clock from nearer leaves. Its first sign-off run
also failed ``goals`` on the pending row for added cells, which no longer
failed; the row went (commit dc279e2) and the run was made again. The
runs that stand, ``make signoff-run-NAME SIGNOFF_ARGS=--record``, the
partitions before the top::

    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN csch_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
      open frozen: error run: frozen.start is the final layout itself

The ECO top's ``levels`` check now passes, since both ECO partitions'
runs passed on the GDS that the top merges. Its ``frozen`` check stopped
as before; it stopped the same way when tried alone at the start of this
work (``signoff run signoff/csch_top_eco.toml --only frozen``, signoff
1.6d), and stays a 'tool:' row.

Sign-off's figures: grant ECO setup +19.9 ps at SS, hold +9.6 ps at FF, 295
cells added, none resized, 13 moved, 14 removed, 4,013 nets rerouted;
slice ECO +10.2 and +8.1 ps, as before; ECO top +96.7 and +7.6 ps.

The project's own scripts on the rebuilt ECO revision::

    SCAN FLUSH PASS: 8 chains of csch_grant shifted through in 281 cycles
    SCAN FLUSH PASS: 78 chains of csch_top shifted through in 349 cycles
    RESET-X PASS csch_top: 2440 samples over 400 core_clk cycles and 40 ring_clk cycles after the reset, none x or z
    FLAT TIMING PASS
    PASS cells: 127,467 placed cells (4 x 22,474 csch_slice + 1 x 14,249 csch_grant + 1 x 23,322 csch_top;
      tap, filler and decap cells and macros aside) vs 118,000 +- 10% (106,200 to 129,800)
    PASS eco csch_grant cells: 295 added + 0 resized = 295 vs at most 300
    PASS eco csch_grant moved: 13 cells moved of 13,968 placed vs at most 1% (140)
    ECO TOP FROZEN PASS: final.def final.v of build/eco/csch_top equal the base top's
    ECO TOP FROZEN SELFTEST PASS: a moved cell was caught

build/flat/top_eco/report.txt gives setup +9.9 ps (func, SS) and hold
+7.6 ps (func, FF). Every line of ``make targets-eco`` passed. The flat
port register skew at
the grant partition is 58.1 ps (u_grant/u_buffer1.lane_credit against
u_merge1.credits[5]), of 58.8; the base reads 52.2 ps there, and the first
grant ECO 59.7 ps. The rebuilt ECO keeps its new flops off leaves with port
registers, and the 5.9 ps that remain were not traced.

``make release`` on the three ECO configurations, after the record rows
above::

    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL csch_top_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

They ran at commit dc279e2 with the records above in runs/signoff.csv
(committed in 178f9ea), and ``record`` passed in all three. The ECO top
fails the release bars on its 'tool:' row alone.

make signoff from a clean clone at the final scripts (release-2)
----------------------------------------------------------------

A fresh clone of commit 178f9ea, with ``build/`` an empty cache folder, ran
``make signoff`` (without ``--record``, so that ``record`` compares every
figure with the committed runs/signoff.csv). It built every level of both
revisions from synthesis to GDS; the routed DEFs of both partitions, base
and ECO, came out with the same sha256 as in the first clone. The sign-off
command's lines, the partitions before the tops::

    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN csch_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

``record`` passed in all six. Setup at SS and hold at FF: slice +80.3 and
+8.0 ps, grant partition +22.1 and +4.9 ps, top +96.7 and +7.6 ps; slice
ECO +10.2 and +8.1 ps, grant ECO +19.9 and +9.6 ps (295 cells added, none
resized, 13 moved), ECO top +96.7 and +7.6 ps. ``make signoff`` counts the
ECO top's OPEN as a failure, as it counts every verdict other than SIGNOFF
PASS.

The project's own checks then ran on both revisions, and the summary
ends::

    csch_top_eco FAIL (exit 1)
    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS

The flat port register skew at the grant partition read 52.2 ps on the
base and 58.1 ps on the ECO revision, of 58.8, as in the first clone.

Hand-off
--------

``make handoff`` and ``make handoff REV=eco`` passed in the clone at commit
84043d3, each writing 33 files with a manifest; doc/integration.rst gives
their setup against sign-off. The ECO run rebuilt the ECO sources first,
which is the rebuild described above.

CI (``.ci/run``) passed on a clean clone of commit 894e27c with an empty
HOME, beside the first sign-off runs (about 30 minutes), and again on a
clean clone of commit 44714fd, which has every fix above (about 23
minutes).

make signoff and make release from a clean clone (release-3)
------------------------------------------------------------

A fresh clone of commit 7530f72, with ``build/`` an empty cache folder,
built every level of both revisions to GDS (``make`` with the targets of
``make signoff``'s first step). The first tries ran under ``make -j3`` and
stopped on faults of ordering: the ECO's equivalence and patch asked for
netlists before the layouts had written them (fixed in 6ee588e and
e531b95, pulled into the clone each time), and the stock flow's route and
fill steps, named on one command line, ran side by side. The build was then
run with plain ``make`` at e531b95 and finished in 12 minutes. The clone
was brought to 81a2d55 before ``make signoff``, ``make handoff`` and ``make
release``, and none of the commits since e531b95 changes an input of a
layout, so make rebuilt nothing. A first ``make signoff`` was stopped after
14 minutes, during the partitions' runs, by a kill meant for a scratch job;
the run below is the second one, complete.

Every routed DEF, base and ECO, has the same sha256 as in the clones of
release 1.0 and release-2, and every figure that sign-off records equals
runs/signoff.csv at its precision. The sign-off command's lines::

    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO top now reads the base top's DEF and has no ``frozen`` table, so
that check has nothing to judge there. Setup at SS and hold at FF are
those of release-2: slice +80.3 and +8.0 ps, grant partition +22.1 and
+4.9 ps, top +96.7 and +7.6 ps, slice ECO +10.2 and +8.1 ps, grant ECO
+19.9 and +9.6 ps, ECO top +96.7 and +7.6 ps. The partitions' runs took
about 25 minutes four at a time, the tops' about 70 minutes side by side.

The summary of ``make signoff`` ends::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

The flat port register skew at the grant partition read 52.2 ps on the
base and 58.1 ps on the ECO revision, of 58.8. ``make
check-gds-stamps-selftest`` passed on the stock flow's own GDS of the grant
partition.

Reproducible GDS
~~~~~~~~~~~~~~~~

Two builds of the same DEF used to differ in the GDS headers' time stamps
alone: 1,518 bytes of the slice's file, six for each of its 253 structures
and for the library. Since 6bf2883 every final GDS is written with one
fixed date. This clone, built at 02:33, and a second fresh clone of
81a2d55, built at 04:45, give the same files::

    fb2579052f75dd065a8f0c8a71e00d0de83c74e383731a332ae402a16dd82beb  csch_slice/final.gds
    2d0735e9a7b4c4919541c0c820a290df755fd8e8adfedad2fffa0d0277d8c1c7  csch_grant/final.gds
    37fb1c2424ec51dfdce4ec1fa31d1695b99c24309d31c350749128ea1fe3f8f0  eco/csch_slice/final.gds
    8ddecf88e7d15b92a1e3d82ae7b5bab0819c8281922f71a3132d52930c695deb  eco/csch_grant/final.gds

The tops (``866cc851...`` base, ``55575b42...`` ECO) equal the files of the
release 1.0 and release-2 clones once those are run through the same
script.

Hand-off
~~~~~~~~

``make handoff REV=eco`` and ``make handoff`` passed in this clone at
81a2d55, each writing 33 files with a manifest. With the views now reading
OpenROAD's extraction, their check sessions give these worst SS setup
slacks on ``core_clk``, against sign-off's and release 1.0's views:

===============  ==========  ==========  ==========
level            sign-off    views 1.0   views now
===============  ==========  ==========  ==========
csch_slice       +80.3 ps    +78.78 ps   +79.56 ps
csch_grant       +22.1 ps    +20.52 ps   +21.94 ps
csch_top         +96.7 ps    +93.81 ps   +96.72 ps
csch_slice, eco  +10.2 ps    +1.70 ps    +9.86 ps
csch_grant, eco  +19.9 ps    +18.18 ps   +19.78 ps
===============  ==========  ==========  ==========

The slice ECO's path ends at ``u_admission.compute_budget[15]`` in all
three columns. Traced before the change on the path through the memory's
``rd_out[18]``, the two sessions had the same wires, netlist, constraints
and memory derates; the router's extraction read 12% more capacitance a
net (median), and every stage of the path came out a little slower, from
+0.2 ps on a buffer to +2.8 ps on a full adder's sum, for 8.1 ps more
arrival in all, while the launch clock came 4.1 ps earlier.

Release
~~~~~~~

``make release`` ran in the same clone at 81a2d55 once ``make signoff``
had passed, the partitions four at a time and then the tops side by side
(about 100 minutes)::

    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed in all six against runs/signoff.csv as committed, which
this run did not change. CI (``.ci/run``) passed on a fresh clone of
81a2d55 with an empty HOME, in about 25 minutes.

make signoff and make release of release 1.1 (release-4)
--------------------------------------------------------

A fresh clone of commit 7bb17bb, with ``build/`` an empty cache folder, ran
``make signoff SIGNOFF_ARGS=--record``: it built every level of both
revisions from synthesis to GDS with plain ``make`` (about 20 minutes), ran
the sign-off command on the six configurations, the partitions four at a
time (about 30 minutes) and then the tops side by side (about 65 minutes),
and then the own checks. Its runs/signoff.csv was committed as f14f88c,
which changes no input of a layout, and the clone was brought to it for
``make release``. The figures below are of that run; the top's pins were
then fixed (below), and the tops signed off again.

The sign-off command's lines::

    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS csch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` has nothing to judge in a run that records. Setup at SS and hold
at FF: slice +56.0 and +6.1 ps, grant partition +22.1 and +4.9 ps, top
+104.6 and +6.2 ps, slice ECO +18.1 and +5.6 ps, grant ECO +19.9 and +9.6
ps, ECO top +104.6 and +6.2 ps. Cell area and power: slice 2,747.8 um2 and
28.98 mW, grant partition 1,835.0 um2 and 18.38 mW, top 3,593.9 um2 and
142.34 mW; ECO revision 2,756.3, 1,874.5 and 3,593.9 um2, 29.01, 18.50
and 142.58 mW, all under the limits files' new ceilings. The grant
partition and its ECO give release 1.0.1's figures, since their layouts
are the same.

The summary of ``make signoff`` ends::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

Flat timing read +76.3 ps of setup at SS and +6.1 ps of hold at FF on the
base, +18.5 and +5.6 ps on the ECO revision, and flat port register skew of
44.1 and 50.0 ps at worst (both at the grant partition, SS), of 58.8. The
targets: 119,679 placed cells in all copies (120,272 in the ECO revision),
SLVT 8.0% of all cells, IR drop 1.17% on VDD and 1.03% on VSS, top and
partition together (the top before its pins were fixed).

Build under make -j
~~~~~~~~~~~~~~~~~~~

The same layout step (``make signoff``'s first command, with its targets)
ran under ``make -j8`` in a second fresh clone of 7bb17bb and, by stages,
in the working tree. Every routed and final DEF and every GDS came out with
the sha256 of this clone's plain ``make``::

    d47f119ad0ffcaca40aadb7c853fd23e0f481d7f47997b18a9bf01c7d110051b  csch_slice/routed.def
    e5168958402bfb12c58008ce8b20efe9451385b9dc5a76a6dcdfca6b0a6d9f1d  csch_grant/routed.def
    807909021041bd52c009a4abde6eb5a55f89bb71a5ea44b0429cadc855dc490b  csch_top/routed.def
    0b2bcea4e9f0b54537f80780c0773d6c068b536dfabc5c7bf99a5c0790639ace  eco/csch_slice/final.def
    83440ae74e5821e3d60cd81acc2b044d01de433c3ab3995252cea267a45ca497  eco/csch_grant/final.def
    b68002a7984e32b5732f89ffff1885da1b512c634675eefd2c445aa773fc28c2  csch_slice/final.gds
    2d0735e9a7b4c4919541c0c820a290df755fd8e8adfedad2fffa0d0277d8c1c7  csch_grant/final.gds
    9891f7a829ab4773dc1f167ab4f7dbceacca9dc9e6f12b66101fbb0de0dc19d0  csch_top/final.gds
    f7367b3e8810c49624641dd00a8284f143c1305f8bcd108a9bbf2d795c5c69fe  eco/csch_slice/final.gds
    8ddecf88e7d15b92a1e3d82ae7b5bab0819c8281922f71a3132d52930c695deb  eco/csch_grant/final.gds
    85ef878cb4c69e451a3d36b1cffbade75647495be28c8e5998da5b79b16d5edc  eco/csch_top/final.gds

The grant partition's files, base and ECO, are release 1.0.1's. The
``make -j8`` layout step took about 7 minutes on 15 cores.

CI (``.ci/run``) passed on a fresh clone of 7bb17bb with an empty HOME, in
about 28 minutes.

Release
~~~~~~~

``make release`` ran in the clone at f14f88c, the partitions four at a time
and then the tops side by side (about 90 minutes); all six gave SIGNOFF
PASS, ``record`` included::

    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's pins
~~~~~~~~~~~~~~

``make handoff`` in the clone then failed on the top: 502 of its M4 and M5
pins were not where doc/pins/csch_top.rst lists them
(``build/handoff/work/base/csch_top.pins.diff``). The pin placer orders the
pins that the top's own plan leaves free by the cells' placement, and the
new placement and partition views changed it; the sign-off command has no
check of a pin's place against the integration table. Commit dec5c0f places
every M4 and M5 pin of the table where it lists it (scripts/pin_plan.py,
called by the top's flow), and the bus on M7 by rule as before.

The clone was brought to dec5c0f and rebuilt the top and the ECO top
(the partitions' files did not change), then ran the sign-off command with
``--release`` on both tops, side by side, into their usual folders
(about 65 minutes), and every own check on both revisions::

    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

``record`` compared the new tops with runs/signoff.csv's rows of the
earlier top and passed within its 2%: cell area 3,663.2 against 3,593.9 um2
(71.9 allowed), wire length 355,053 against 351,357 um by the router's
count, setup +112.0 against +104.6 ps. The csv was not recorded again.

The final top: 22,178 cells, 3,663.2 um2, 142.66 mW (142.90 in the ECO
revision), +112.0 ps of setup at SS and +6.2 ps of hold at FF, port
register skew 26.6 ps. Flat timing: +76.3 and +6.1 ps on the base, +18.5
and +5.6 ps on the ECO revision, port register skew 41.2 and 47.1 ps at
worst, of 58.8. Targets: 120,074 placed cells in all copies (120,667 in
the ECO revision), SLVT 8.0%, IR drop 1.17% on VDD and 1.03% on VSS. The
top's routed DEF (``d129f582...``) and GDS (``4a9e96c7...``) equal the
working tree's, built under ``make -j8``.

Hand-off and pictures
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff REV=eco`` passed in the clone at
f7ce445, each writing 33 files with a manifest, with every level's
outline and pin order as doc/pins lists them. ``make pictures
PICTURE_STAGES='placed final'`` there left the committed pictures
unchanged.


make signoff and make release of release 1.2 (release-5)
--------------------------------------------------------

A fresh clone of commit 1fae2b5, with ``build/`` an empty cache folder, ran
``make signoff SIGNOFF_ARGS=--record``. It built every level of both
revisions from synthesis to GDS with plain ``make`` in about 16 minutes,
and every routed and final DEF and every GDS came out with release 1.1's
sha256 (the base partitions' and ECOs' of 7bb17bb, the tops' of dec5c0f),
for example::

    d47f119ad0ffcaca...  csch_slice/routed.def
    e5168958402bfb12...  csch_grant/routed.def
    d129f58266f00e4f...  csch_top/routed.def
    0b2bcea4e9f0b545...  eco/csch_slice/final.def
    83440ae74e5821e3...  eco/csch_grant/final.def
    adbf02561540330e...  eco/csch_top/final.gds

The sign-off command's lines, partitions four at a time (about 25 minutes)
and then the tops side by side (about 63 minutes)::

    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL csch_top_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The ECO top's combined run ``corners,throttle,planes`` failed in its planes
phase behind ``corners``' new phases, and the coverage, mutant and gate
checks fail with the run they repeat (doc/verification.rst, Pointer turns
and held slots). Commit d6587e3 runs the new phases only when ``corners``
runs alone, and sign-off's bench check of csch_top_eco then passed 16 of 16
runs in the working tree. runs/signoff.csv was committed from this run as
de263be; its csch_top_eco row is the failed run's, whose layout figures are
the base top's.

The own checks, all of which passed::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

Sign-off read the same figures as release 1.1's runs: setup at SS and hold
at FF of +56.0 and +6.1 ps on the slice, +22.1 and +4.9 ps on the grant
partition, +112.0 and +6.2 ps on the top, +18.1 and +5.6 ps on the slice
ECO and +19.9 and +9.6 ps on the grant ECO. Flat timing read +76.3 and
+6.1 ps on the base and +18.5 and +5.6 ps on the ECO revision, with port
register skew of 41.2 and 47.1 ps at worst. ``make flat-skew-eco``, run
after, failed as expected on the grant ECO that ships::

    SKEW COMPARE FAIL: func FF u_grant moved +4.3 ps; func SS u_grant moved +5.9 ps; shift FF u_grant moved +4.3 ps; shift SS u_grant moved +5.9 ps

and eco.rpt of the grant ECO ends::

    ECO REPORT FAIL: 8 clock nets rewired without a new flop: clknet_0__01929_, clknet_0__01958_, clknet_0_core_clk, clknet_1_0__f_core_clk, clknet_2_0__f_core_clk, clknet_leaf_0_core_clk, clknet_leaf_6_core_clk, core_clk

The mutant runs of this sign-off, with the bench of 1fae2b5:

==================  =============  =============  ========================
configuration       all            control        survivors
==================  =============  =============  ========================
csch_slice          28 of 30       18 of 20       2, 17, 107, 108
csch_slice_eco      28 of 30       18 of 20       2, 17, 107, 108
csch_grant          30 of 30       19 of 20       103
csch_grant_eco      30 of 30       19 of 20       103
csch_top            29 of 30       18 of 20       17, 92, 104
csch_top_eco        not counted    not counted    the run without a mutant
                                                  failed
==================  =============  =============  ========================

``make handoff`` and ``make handoff REV=eco`` passed there, each writing 33
files with a manifest from the clean tree of 1fae2b5, and ``make pictures
PICTURE_STAGES='placed final'`` and ``make pictures-eco`` left the
committed pictures unchanged.

Its runs/signoff.csv was committed as de263be, and the clone was brought
to that commit, with the bench of d6587e3 (``make eco-src`` copied it into
the ECO revision's sources), for ``make release``: the release bars and a
whole sign-off on every configuration, the partitions four at a time (about
30 minutes) and the tops side by side (about 70 minutes)::

    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed against the committed csv on all six. The ECO top's
bench passed all 16 runs, and its mutant run caught 28 of 30 and 18 of 20
(survivors 17, 23, 92 and 104, as in release 1.1); the top's gave 29 of
30 and 18 of 20 again. Setup and hold of both tops: +112.0 and +6.2 ps.

make signoff and make release of release 1.3 (release-6)
--------------------------------------------------------

A fresh clone of commit 1cadb2e, with ``build/`` an empty cache folder, ran
``make signoff SIGNOFF_ARGS=--record``. It built every level of both
revisions from synthesis to GDS with plain ``make`` in about 16 minutes,
and every routed and final DEF and every GDS came out with release 1.2's
sha256, for example::

    d47f119ad0ffcaca...  csch_slice/routed.def
    e5168958402bfb12...  csch_grant/routed.def
    d129f58266f00e4f...  csch_top/routed.def
    0b2bcea4e9f0b545...  eco/csch_slice/final.def
    83440ae74e5821e3...  eco/csch_grant/final.def
    adbf02561540330e...  eco/csch_top/final.gds

The partitions' runs, four at a time (about 26 minutes)::

    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Once they had passed, ``make release SIGNOFF_PARALLEL=2`` was started in
the same clone, beside the tops' runs of ``make signoff``. Its partitions
passed::

    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The disk then filled up, with this clone's build beside older clones' and
the scratch builds of the runs in doc/verification.rst (Lane backlog after a
stall). Both tops' runs of ``make signoff`` and of ``make release`` stopped
on ``OSError(28, 'No space left on device')``: csch_top's inside its mutant
check, with no report written, and csch_top_eco's with its mutant check and
one DRC window in error. The own check ``targets`` failed for want of
csch_top's report; every other own check passed::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets FAIL (exit 2)
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

With the older clones' builds deleted (83 GB free), the tops' runs were made
again in the same clone with the same command lines, ``make -j2
signoff-run-csch_top signoff-run-csch_top_eco SIGNOFF_ARGS=--record``, and
then ``make targets``:

    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS csch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    target checks of the base revision: 9 of 9 passed

The runs/signoff.csv that ``--record`` wrote in the clone, for all six
configurations, is byte for byte the committed one, so it is not committed
again. Setup at SS and hold at FF of both tops: +112.0 and +6.2 ps; the
slice's power 28.978 mW and the ECO slice's 29.009 mW, as in release 1.2.

The tops of ``make release`` were started beside them at first, but the
four runs of a top took 44 of the machine's 47 GB, so the release pair was
stopped and run after, ``make -j2 release-run-csch_top
release-run-csch_top_eco``:

release-run-csch_top was started again alone at 00:34, once memory
allowed, and release-run-csch_top_eco at 01:29, after the sign-off pair had
passed. At the time of writing, release-run-csch_top had passed bench, gatesim and
the checks before them and was still running, and release-run-csch_top_eco
had just started; neither verdict is recorded here.

The mutant runs of this sign-off, with the bench of 1cadb2e, against
release 1.2's (its ECO top's from ``make release``). No mutant caught in
release 1.2 survives here, at any level, and none is caught that survived:

==================  =============  =============  ========================
configuration       all            control        survivors
==================  =============  =============  ========================
csch_slice          28 of 30       18 of 20       2, 17, 107, 108
csch_slice_eco      28 of 30       18 of 20       2, 17, 107, 108
csch_grant          30 of 30       19 of 20       103
csch_grant_eco      30 of 30       19 of 20       103
csch_top            29 of 30       18 of 20       17, 92, 104
csch_top_eco        28 of 30       18 of 20       17, 23, 92, 104
==================  =============  =============  ========================

Coverage is as in release 1.2: 100% of lines and branches in the slice and
the grant partition (98 of 99 branches in the grant ECO), 751 of 754 lines
and 365 of 367 branches at the top, 765 of 768 and 373 of 375 at the ECO
top. ``make handoff`` and ``make handoff REV=eco`` passed in the same clone,
each writing 33 files with a manifest from the clean tree of 1cadb2e, and
``make flat-skew-eco`` failed as in release 1.2 on the grant ECO that ships
(+5.9 ps at SS and +4.3 ps at FF). No layout changed, so the pictures were
not made again.


make signoff of release 1.4 (release-7)
---------------------------------------

A fresh clone of commit 4223e92, with ``build/`` an empty cache folder,
ran ``make signoff SIGNOFF_ARGS=--record``. It built every level of both
revisions from synthesis to GDS with plain ``make`` in about 8 minutes,
with these digests among others::

    a535ae6531376104...  csch_slice/routed.def
    7c4028433c5c56ea...  csch_grant/routed.def
    96acb5208f9ba9b3...  csch_top/routed.def
    03578f0c12ed9f83...  eco/csch_slice/final.def
    98e60733e42d62c5...  eco/csch_grant/final.def
    96d4f1c1375f545f...  eco/csch_top/final.gds

The slice's and the grant partition's final DEFs are byte for byte those
that ``make final-LEVEL`` built in the working tree's own build. The
partitions' runs, four at a time (about 40 minutes)::

    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL csch_grant_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grant ECO's goals::

    FAIL  goals        7 of 9 items passed, 0 s
            fail cell_area_um2: 1897.4 (at most 1874.5)
            fail power_mw: 18.514 (at most 18.5)

Then the tops side by side (about 70 minutes)::

    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL csch_top_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       1 of 2 items passed, 0 s
            fail csch_grant: build/signoff/csch_grant_eco/report.json says FAIL

and the own checks::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

The runs/signoff.csv that ``--record`` wrote for all six configurations is
committed with the release statement. Sign-off's setup at SS and hold:

==================  ===========  ==========  ==========  ============
configuration       setup, SS    hold        power       cell area
==================  ===========  ==========  ==========  ============
csch_slice          +48.8 ps     +3.4 ps     28.881 mW   2,724.7 um2
csch_slice_eco      +20.1 ps     +4.0 ps     28.910 mW   2,734.7 um2
csch_grant          +15.3 ps     +10.7 ps    18.398 mW   1,858.8 um2
csch_grant_eco      +10.3 ps     +8.0 ps     18.514 mW   1,897.4 um2
csch_top            +65.0 ps     +6.0 ps     142.25 mW   3,622.6 um2
csch_top_eco        +65.0 ps     +6.0 ps     142.49 mW   3,622.6 um2
==================  ===========  ==========  ==========  ============

The mutant runs of this sign-off and their answers are in
doc/verification.rst (Mutants). Coverage: 100% of lines and branches in
the slice and the grant partition (98 of 99 branches in the grant ECO),
772 of 775 lines and 382 of 384 branches at the top, 786 of 789 and 390 of
392 at the ECO top. ``make handoff`` first failed on the slice's pin
table, whose order the new layout had changed; with the tables generated
again (``make pin-tables``), ``make handoff`` and ``make handoff REV=eco``
passed, each writing 33 files with a manifest. The top's own table keys
its placement, so regenerating it (only its header line changed) made the
first try of ``make handoff REV=eco`` lay the top out again; that run was
stopped, the committed table put back, and the top built again gave the
signed-off routed DEF and GDS byte for byte (``96acb520...`` and
``de58bdf5...``). ``make release`` and ``make flat-skew-eco`` were not run
for this release. A first clean clone of commit eb0a7b2 was stopped
during its tops' runs: its slice came out 55.134 um wide, and both slice
configurations failed their outline goals (die width 55.134 um against at
least 55.772), while the grant partition's two runs ended as here (run
record Late change of release 1.4, Slice outline).

make signoff of release 1.5 (release-8)
---------------------------------------

A fresh clone of commit c97a3f4, with ``build/`` an empty cache folder,
ran ``make signoff SIGNOFF_ARGS=--record``. It built every level of both
revisions from synthesis to GDS in about 9 minutes, with these digests
among others::

    a535ae6531376104...  csch_slice/routed.def
    71e9a108d5663c92...  csch_grant/routed.def
    ff788af15da6779a...  csch_top/routed.def
    ec240cabd82f4c32...  eco/csch_slice/final.def

The slice's routed DEF is release 1.4's. The grant partition's and the
top's final DEFs are byte for byte those that ``make final-LEVEL`` built
in the working tree's own build. The partitions' runs, four at a time
(about 17 minutes)::

    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL csch_grant_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grant ECO's clock check::

    FAIL  clocks       8 of 10 items passed, 234 s
            fail slew/func/TT: 75.95 ps (at most 60), u_select.single$_SDFF_PP0_/CLK; 3 of 1697 pins over

Three of its new flops had joined a clock leaf 54 um away (runs/eco.rst,
On release 1.5's bases). The ECO top's run, which would have failed
``levels`` for that alone, was stopped; the base top's went on::

    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Commit 4acb66e gives a new flop the nearest leaf without a port register
when its free leaf lies over 20 um away. The clone, pulled to that commit,
built the ECO partitions and the ECO top again with ``make
final-eco-csch_grant equiv-eco-csch_grant final-eco-csch_top``: no base
layout changed, and the slice ECO's DEF and GDS came out with the digests
that its run had judged (``ec240cab...`` and ``81f63c4c...``). The grant
ECO was proved equivalent to the patched RTL, and ``make
signoff-run-csch_grant_eco`` and then ``make signoff-run-csch_top_eco``,
both with ``SIGNOFF_ARGS=--record``, gave::

    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks, run one by one after the tops since the stopped run ended
``make signoff`` early::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

The runs/signoff.csv that ``--record`` wrote for all six configurations is
committed with the release statement. Sign-off's setup at SS and hold:

==============  =========  =======  =========  ===========
configuration   setup, SS  hold     power      cell area
==============  =========  =======  =========  ===========
csch_slice      +48.8 ps   +3.4 ps  28.881 mW  2,724.7 um2
csch_slice_eco  +21.9 ps   +4.1 ps  28.911 mW  2,734.3 um2
csch_grant      +22.7 ps   +3.7 ps  18.308 mW  1,813.6 um2
csch_grant_eco  +13.3 ps   +3.1 ps  18.396 mW  1,851.4 um2
csch_top        +123.2 ps  +8.9 ps  142.02 mW  3,631.2 um2
csch_top_eco    +123.2 ps  +8.9 ps  142.23 mW  3,631.2 um2
==============  =========  =======  =========  ===========

Coverage and mutants came out as in release 1.4 at every level (survivors
3, 17, 92 and 105 at the top and 3, 23, 92 and 105 at the ECO top;
doc/verification.rst, Mutants). Flat timing read +44.6 ps of setup at SS
and +3.3 ps of hold at FF on the base, +20.0 ps and +2.3 ps on the ECO
revision. ``make handoff`` and ``make handoff REV=eco`` passed in the same
clone, each writing 33 files with a manifest (marked as from a modified
tree, since ``--record`` had rewritten runs/signoff.csv), and the pin
tables in doc/pins held. ``make flat-skew-eco``, which release 1.1's grant
ECO failed (runs/eco.rst), passed: every partition copy's worst port
register skew in the ECO revision lies within 3 ps of the base's, the grant
partition's 2.1 ps lower at SS. A fresh clone of 4acb66e ran ``make ci`` with an empty
``HOME`` and passed. ``make release`` was not run for this release.

make signoff and make release of release 1.5.1 (release-9)
----------------------------------------------------------

A fresh clone of commit fb13c91, at the path of release 1.5's clean clone
and with ``build/`` linked to that clone's build folder, ran ``make
signoff SIGNOFF_ARGS=--record``. Every stage key matched, so no layout
stage ran again; the final reports, pictures and the top's partition
views were written anew. The six final GDS files, stamped again, have
the digests that release-8's ``check-gds-stamps`` printed (``81f63c4c...``
for the slice ECO, for example). The sign-off runs::

    SIGNOFF PASS csch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS csch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS csch_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup, hold, power and cell area came out as in release-8 to the last
digit, and so did the mutants' survivors at every level. The ECOs' goals,
with the moved-cell limits now at 210 and 136, passed 9 of 9. ``--record``
left runs/signoff.csv as committed. The own checks::

    scan-flush PASS
    reset-x PASS
    flat-timing PASS
    targets PASS
    scan-flush-eco PASS
    reset-x-eco PASS
    flat-timing-eco PASS
    targets-eco PASS
    check-eco-top-frozen PASS
    check-gds-stamps PASS

Flat timing read +44.6 ps of setup at SS and +3.3 ps of hold at FF on the
base, +20.0 ps and +2.3 ps on the ECO revision, as in release-8.

The clone was then pulled to 5407bd4, whose changes after fb13c91 touch
documents, a comment in mk/eco.mk and the new ``rule-spacing`` target, and
ran ``make release``::

    SIGNOFF PASS csch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_grant_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS csch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csch_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed 16 of 16 items on every configuration, and the
figures and survivors were those of the ``make signoff`` above. It is the
first ``make release`` since release 1.2's with a verdict recorded here
for all six configurations. A fresh clone of 5407bd4 ran ``make ci`` with an empty
``HOME`` and passed. ``make handoff`` and ``make flat-skew-eco`` were not
run again, since no layout changed.
