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
(a changed bound compare in the slice, a 16-flop enable register in the grant
partition). Both layouts were proved equivalent to their changed RTL, and
the grant partition's 16 inserted flops shifted through its chains in
``make scan-flush``. The trial patches were not committed.

Throttle in the slice
---------------------

The throttle patch that takes the 8-cell reserve off the compute stage's
budget register leaves the window and write-back sums with their base
functions. The patch found 15 registers whose next state changed (the 13
upper bits of ``compute_budget`` and both eligibility bits) and 7 new ones
(``refresh_backlog_low``, ``refresh_backlog_large``), and the formal check
passed in the first round::

    ECO PATCH PASS: 15 points changed, 7 new registers, 155 cells added, 83 removed
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register

The layout was made with the scripts of commit 6263f25
(``make final-eco-csch_slice``).

========================  ========  ==========  =====
figure                    eco.rpt   sign-off    limit
========================  ========  ==========  =====
cells added               155       155         300
cells resized             5         5           300 with the added
cells moved               0         0           224
cells removed             83        83
macros or pins moved      0         0           0
nets rerouted             253       495
========================  ========  ==========  =====

eco.rpt counts a net as rerouted when its DEF wiring changed, sign-off by
its own rule. Routed, the copied cones missed setup by 44 ps; one round of
repair on the failing paths changed 5 cells and left +6.3 ps.

=============================================  ======  =====
setup at SS (ps), flow extraction              before  after
=============================================  ======  =====
u_admission.compute_budget[15]                 141.1   6.1
u_admission.compute_budget[14]                 155.2   6.7
u_admission.refresh_update_eligible            340.2   81.8
u_admission.update_eligible                    238.5   627.1
new registers (7), worst                       new     493.4
=============================================  ======  =====

Sign-off reads 12.6 ps of setup at SS (the base read 80 ps) and 8.0 ps of
hold at FF.

The ECO netlist is equivalent to the patched RTL (``make equiv-eco-csch_slice``,
mode replace, scan_en held at 0). The new flops went into chains 4, 7 and 9,
which grew to 208, 207 and 210 flops in
build/eco/csch_slice/reports/scan_chains.rpt, and ``make scan-flush-csch_slice``
with that report and the ECO netlist passed::

    SCAN FLUSH PASS: 12 chains of csch_slice shifted through in 274 cycles

``flock /work/signoff.lock signoff run signoff/csch_slice_eco.toml -j 4``::

    SIGNOFF FAIL csch_slice_eco (not signed off): 22 passed; failed: bench, coverage,
      mutants, gatesim, power, ir, record
    error run: the bench does not build: %Error: build/eco/src/tb/csch_tb.sv:517:5:
      Can't find definition of task/function: 'run_tests'

Every layout, timing, equivalence, RTL and deck check passed, and so did
frozen and the goals (cells added, resized and moved). The six checks that
run the bench stopped because the bench did not build: the ECO design files
still took the testbench's include folder from the base sources, which lack
the patched tests. Commit 76a6bd8 points the folder at the patched copy.
With that, ``signoff run ... --only bench,coverage,mutants,power,ir,gatesim``
passed all six::

    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed

Between the two runs every check but ``record`` passed on the same layout.

An earlier throttle patch, which also changed the window, needed 556 cells
for 76 changed registers. Its layout passed every layout, timing and
equivalence check of sign-off but failed ``cells_added`` (556, at most 300).
Its first search had matched the top bits of four write-back sums to base
nets that agree on every pattern but carry another function; the
register-by-register check found them, and the second round copied their
cones whole.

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
polarity. Laid out, the 919 cells raised the core's utilization to 80.9%, 234 of
them legalized more than 12 rows from their place, and detailed routing
ended with 21,903 violations, after which extraction refused the layout
(RCX-0577). There is no grant ECO layout, and its sign-off was not run.

What is open
------------

- The grant patch needs 919 cells, over the limit of 300, and does not
  route.
- In the grant partition the next step is to write the shared window by
  hand as well: gating lane 1's seven window bits once, ahead of the
  sixteen plane muxes, would replace about 170 copied muxes and many of
  the inverters. Whether the partition then routes is open, since the base
  already had global-route overflow where the logic sits. A later base
  could keep ``plane_enable`` as a net that synthesis does not fold.
- The throttle ECO has no whole sign-off run that passed at once, and no
  row in runs/signoff.csv, since the bench fix came after the first run.
- The DRT-1231 retry in flow/eco/common.tcl has not been triggered.
