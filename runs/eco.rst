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

The revised plane-disable patch keeps ``plane_enable`` tied high, as the
base was synthesized, and brings the disables in through the stored order
bits, with a ``single`` flag and a ``shared`` flop for the case of one
enabled plane. No plane-load bit changes function. The patch found 180
registers whose next state changed (the 120 stored order bits, the lane 1
choice, the configuration read data and 28 bits of lane 1's grant buffer)
and 26 new registers, and the formal check passed in the first round::

    ECO PATCH PASS: 180 points changed, 26 new registers, 272 cells added, 5 removed
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register

Rewiring also base nets that are only close to a net of the new synthesis
would have taken 4,667 cells, so the grant partition runs with
``--no-close-matches`` (commit c280e1f, whose scripts made this layout).

========================  ========  ==========  =====
figure                    eco.rpt   sign-off    limit
========================  ========  ==========  =====
cells added               275       275         300
cells resized             241       241         300 with the added
cells moved               0         75          139
cells removed             5         5
macros or pins moved      0         0           0
nets rerouted             4,868     5,148
========================  ========  ==========  =====

Routed, the new order logic missed setup by 601 ps. Three rounds of repair
on the failing paths resized 241 cells and added 3, and left -4.9 ps:

=============================================  ======  =====
setup at SS (ps), flow extraction              before  after
=============================================  ======  =====
u_select.row[4].column[14].stored.leads        156.5   -5.3
u_select.row[5].column[10].stored.leads        156.6   -2.5
u_select.row[2].column[3].stored.leads         95.5    -1.9
worst of the 206                               79.1    -5.3
=============================================  ======  =====

The ECO netlist is equivalent to the patched RTL (``make equiv-eco-csch_grant``).
The 26 new flops went into six chains, now 209 to 221 flops long, and
``make scan-flush-csch_grant`` with the ECO's chain report passed::

    SCAN FLUSH PASS: 8 chains of csch_grant shifted through in 285 cycles

``flock /work/signoff.lock signoff run signoff/csch_grant_eco.toml -j 4``::

    SIGNOFF FAIL csch_grant_eco (not signed off): 27 passed; failed: electrical, record
    fail slew/func/SS: 27 pins over; worst eco_plane_disable_g178/A1 0.4305 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: cfg_wdata[10],
      cfg_wdata[11], cfg_wdata[12], cfg_wdata[13], cfg_wdata[14] and 3 more

Every other check passed, slack, frozen and the goals included: sign-off
reads +14.7 ps of setup at SS and 7.9 ps of hold at FF, where the flow's own
extraction read -5.3 ps. The goals hold added and resized cells to 300 each;
the project's target check holds their sum, which is 516. Sign-off counted
75 moved cells where eco.rpt found none (the resized cells, legalized after
repair, are the likely ones). The slew misses are at inputs of the new
cells, whose nets the ECO script did not buffer, and the port misses are the upper write-data bits that now go
straight into the new ``request_data_upper`` flops.

Two earlier attempts, on the first plane-disable patch, which enabled the
tournament's leaves, could not be laid out. Searched from the netlists
alone, that change needed 5,475 cells and stopped in global routing
(GRT-0232). Written against the stored order first (a script removed again
in commit c280e1f), it needed 919 cells, and detailed routing ended with
21,903 violations.

What is open
------------

- The grant ECO fails sign-off on slew (27 pins) and on port buffers (8
  write-data inputs): repair_design and an input buffer on each of the 8
  bits have to be added to the ECO script, at about 30 cells. Its 241
  resized cells take it over the limit (516 added or resized against 300),
  and the flow's extraction reads 5.3 ps short of setup where sign-off
  reads +14.7 ps. Legalization put 150 of the new cells more than 12 rows
  from their pins (up to 14.2 um), since the free room lay elsewhere;
  placing them beside the stored order flops, or upsizing the 120 order
  cells up front, is the next step.
- The throttle ECO has no whole sign-off run that passed at once, and no
  row in runs/signoff.csv, since the bench fix came after the first run.
- The DRT-1231 retry in flow/eco/common.tcl has not been triggered.
