ECO revision on the routed partitions (eco-1)
=============================================

The ECO revision changes the slice's throttle (eco/throttle/rtl.patch) and
adds the grant partition's plane-disable register (eco/plane_disable/rtl.patch).
Each change is made by script on the routed, frozen base database of its
partition, as ``make final-eco-LEVEL`` runs it:

1. ``make synth-eco-LEVEL`` synthesizes the patched sources.
2. ``scripts/eco_patch.py`` compares the base's routed netlist with that
   synthesis by random signatures, finds the registers whose next state
   changed and the new ones, and copies their cones from the new netlist
   down to nets that the layout already has. The patched netlist is then
   checked against the synthesis register by register (``tools/pair_check.sh``),
   and points that still differ get whole copies of their cones in another
   round.
3. ``flow/eco/apply.tcl`` applies the patch to the base ``6_final.odb`` with
   the unchanged cells locked, gives each new flop the clock leaf of the
   nearest base flop on its clock and a place in that flop's scan chain,
   reroutes the touched nets incrementally, repairs setup on the extracted
   wires where a path misses, and refills. The stock final step then writes
   the DEF, netlist, SPEF and GDS under build/eco/LEVEL.
4. ``make equiv-eco-LEVEL`` proves the ECO netlist against the patched RTL.

Before the RTL patches existed, the flow ran end to end on a trial change
(a shifted bound compare in the slice, a 16-flop enable register in the grant
partition). Both layouts were proved equivalent to their changed RTL, and
the grant partition's 16 inserted flops shifted through its chains in
``make scan-flush``. The trial patches were not committed.

Throttle in the slice
---------------------

The layout was made with the scripts of commit 5de5ca7. The patch found 76
registers whose next state changed and 7 new ones (``refresh_pending``).
The pending window now depends on the budget compare, and the window feeds
the write-back sums of backlog, granted and in-flight counts and the pick
data, so the patch holds all of those cones::

    ECO PATCH PASS: 76 points changed, 7 new registers, 555 cells added, 187 removed
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register  (round 2)

The first round matched the top bits of four write-back sums to base nets
that agree on every pattern but carry a different function. The
register-by-register check found them, and the second round copied their
cones whole.

========================  ========  ==========  =====
figure                    eco.rpt   sign-off    limit
========================  ========  ==========  =====
cells added               556       556         300
cells resized             26        26          see below
cells moved               0         15          224
cells removed             187       187
macros or pins moved      0         0           0
nets rerouted             619       1,416
========================  ========  ==========  =====

Sign-off counts added and resized cells against 300 together with the
project's target check, so the throttle ECO misses its limit by 282 cells.
Sign-off counted 15 moved cells where eco.rpt found none, and the
difference was not traced. The detailed placement after setup repair ran
with every cell free, which is the likely source; commit dccbe1c locks the
unchanged cells there too, and was not run on this layout. eco.rpt counts a
net as rerouted when its DEF wiring changed, sign-off by its own rule.

Setup at SS on the patched registers, from the flow's extraction:

=============================================  ======  =====
register (ps)                                  before  after
=============================================  ======  =====
u_admission.writeback_backlog[10]              291.4   3.0
u_admission.refresh_update_eligible            340.2   9.0
u_admission.update_eligible                    238.5   11.4
worst of the 83                                182.2   2.6
=============================================  ======  =====

Routed, the copied cones first missed setup by 284 ps. Two rounds of repair
on the failing paths (100 and 5 cells changed) brought the layout to +3.2 ps.
Sign-off reads 26 ps at SS against the base's 80 ps, and hold 7.6 ps at FF.

The ECO netlist is equivalent to the patched RTL (``make equiv-eco-csch_slice``,
mode replace, scan_en held at 0). The four chains that took the new flops
grew to 207 to 209 flops in build/eco/csch_slice/reports/scan_chains.rpt, and
``make scan-flush-csch_slice`` with that report and the ECO netlist passed::

    SCAN FLUSH PASS: 12 chains of csch_slice shifted through in 273 cycles

``flock /work/signoff.lock signoff run signoff/csch_slice_eco.toml -j 4``::

    SIGNOFF FAIL csch_slice_eco (not signed off): 23 passed; failed: bench,
      coverage, mutants, gatesim, goals, record
    fail cells_added: 556 (at most 300)
    fail run/test=release,seed=1: BENCH FAIL: 18 errors, after: ERROR cycle 1552:
      release run: destination 0x465 granted 64, arrived 64, expected 128

Every layout, timing, equivalence, RTL and deck check passed, frozen
included. The release test fails the same way on the patched RTL, its
synthesis and the ECO netlist, so it comes from the bench, whose patches for
the revision are not yet in eco/series. Coverage and mutants stop on the same
test. No row was recorded.

Plane disable in the grant partition
------------------------------------

The base was synthesized with ``plane_enable`` tied to all ones, so the
plane tournament was folded around constant leaves. With the enables back,
the synthesis of the patched RTL differs in 409 register functions (all 256
plane-load bits, the 120 stored order bits, the choice registers and the
configuration read data), and it adds 25 registers. Searched from the
netlists alone, the patch needed 5,475 cells (commit 5de5ca7). The layout
step placed them and stopped in global routing::

    [ERROR GRT-0232] Routing congestion too high.

Commit 2bd1de2 writes the change against the base first
(scripts/eco_grant_order.py). The stored order bits of each plane pair are
rewired through one OA21 cell so that a disabled plane falls behind every
enabled one, and the base tournament, fed that order, picks the first
enabled plane. The search then rewires only base nets that equal a net of
the new synthesis while the new registers are held at 0::

    ECO PATCH PASS: 409 points changed, 25 new registers, 919 cells added, 210 removed
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register  (round 1)

Most of the rest are the plane windows (170 AO32 cells), which the new
synthesis built with the shared-window term folded into each plane's mux,
and 166 inverters for nets that the base carries only in the other
polarity. Laid out, the 919 cells filled the logic column to 80.9%, 234 of
them legalized more than 12 rows from their place, and detailed routing
ended with 21,903 violations, after which extraction refused the layout
(RCX-0577). There is no grant ECO layout, and its sign-off was not run.

What is open
------------

- Neither ECO meets the 300-cell limit. The slice patch needs 556 cells.
  Rewiring its base nets instead gave 465 before the formal check, but an
  earlier rewired patch missed setup by 411 ps once laid out, so the slice
  copies its cones whole (``ECO_PATCH_ARGS_csch_slice``). The grant patch
  needs 919 cells and does not route.
- In the grant partition the next step is to write the shared window by
  hand as well: gating lane 1's seven window bits once, ahead of the
  sixteen plane muxes, would replace about 170 copied muxes and many of
  the inverters. Whether the partition then routes is open, since the base
  already had global-route overflow where the logic sits. A later base
  could keep ``plane_enable`` as a net that synthesis does not fold.
- The bench's release test fails on the patched RTL. The sign-off of the
  slice ECO has to run again once the bench patches are in eco/series.
- The DRT-1231 retry in flow/eco/common.tcl has not been triggered.
