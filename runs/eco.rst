ECO revision on the routed partitions (eco-2)
=============================================

The ECO revision changes the slice's throttle (eco/throttle/rtl.patch) and
adds the grant partition's plane-disable register
(eco/plane_disable/rtl.patch). Each change is made by script on the routed
base database of its partition, the database that netlist freeze names, as
``make final-eco-LEVEL`` runs it:

1. ``make synth-eco-LEVEL`` synthesizes the patched sources (``make
   eco-src`` applies eco/series to a copy of the sources first).
2. ``scripts/eco_patch.py`` compares the base's routed netlist with that
   synthesis by random signatures, finds the registers whose next state
   changed and the new ones, and copies their cones from the new netlist
   down to nets that the layout already has. The patched netlist is then
   checked against the synthesis register by register
   (``tools/pair_check.sh``), and points that still differ get whole copies
   of their cones in another round. For the grant partition,
   ``scripts/eco_grant_order.py`` first writes the plane gate behind each of
   the 120 stored order flops (below).
3. ``flow/eco/apply.tcl`` applies the patch to the base ``6_final.odb`` with
   the unchanged cells locked. A new input read from a port gets a port
   buffer. New cells are placed at the centroid of their pins (a port's pin
   counting four times), and new flops beside the cell that drives their D
   input; each new flop takes the clock leaf of the nearest base flop on its
   clock and a place in that flop's scan chain. The touched nets are
   rerouted incrementally and extracted. Repair rounds follow: in the first
   only new cells are sized, then ``repair_design`` for slew and setup
   repair on the failing paths, each round extracted again; hold repair
   (only on missed endpoints) comes after setup. The layout is refilled and
   the stock final step writes the DEF, netlist, SPEF and GDS under
   build/eco/LEVEL.
4. ``scripts/eco_report.py`` writes build/eco/LEVEL/reports/eco.rpt: cells
   added, resized, moved and removed, macros and pins moved, nets rerouted,
   and setup at SS before and after on every patched register, from the
   flow's extraction. It fails when added and resized cells together pass
   300 or moved cells pass 1% of the placed cells.
5. ``make equiv-eco-LEVEL`` proves the ECO netlist against the patched RTL.

The ECO revision's top, ``make final-eco-csch_top``, is the base top's
layout unchanged, with the ECO partitions' views and GDS merged again;
``scripts/eco_abstract_check.py`` first holds each ECO abstract to the
base's size and pins.

Every figure below comes from ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit 894e27c (runs/make-signoff.rst), which built the base
databases and both ECOs from the committed files; the grant partition's
ECO was built again in that clone at commit 5ce4be5, as its section says.

Throttle in the slice
---------------------

The throttle patch takes the 8-cell reserve off the compute stage's budget
register and leaves the window and write-back sums with their base
functions. The patch found 15 registers whose next state changed (the 13
upper bits of ``compute_budget`` and both eligibility bits) and 7 new ones
(``refresh_backlog_low``, ``refresh_backlog_large``).

========================  ========  ==========  =====
figure                    eco.rpt   sign-off    limit
========================  ========  ==========  =====
cells added               155       155         300
cells resized             1         1           300 with the added
cells moved               0         0           224
cells removed             83        83
macros or pins moved      0         0           0
nets rerouted             259       501
========================  ========  ==========  =====

eco.rpt counts a net as rerouted when its DEF wiring changed, sign-off by
its own rule. Routed, the copied cones missed setup by 40.7 ps; the first
repair round sized 15 new cells (-8.1 ps), the second resized one base
cell (+1.8 ps), and hold after setup repair read +9.8 ps, so no hold
repair ran.

=============================================  ======  =====
setup at SS (ps), flow extraction              before  after
=============================================  ======  =====
u_admission.compute_budget[15]                 141.1   1.7
u_admission.compute_budget[12]                 162.7   6.4
u_admission.compute_budget[11]                 162.6   6.8
u_admission.refresh_update_eligible            340.2   78.4
u_admission.update_eligible                    238.5   632.4
new registers (7), worst                       new     518.8
=============================================  ======  =====

Sign-off reads +10.2 ps of setup at SS (the base reads +80.3 ps) and
+8.1 ps of hold at FF. ``make equiv-eco-csch_slice`` proves the ECO netlist
equivalent to the patched RTL, and sign-off's own equiv and rtl checks
pass. The 7 new flops went into chains 4, 5 and 9, and ``make
scan-flush-eco`` shifted every chain of the ECO top through.

``signoff run signoff/csch_slice_eco.toml --record``::

    SIGNOFF PASS csch_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base reserve for the ECO was 150 ps on the paths through the bound
compare; the throttle used 70 ps of sign-off's 80.3 ps on the worst of them
and all but 1.7 ps of the flow's 141.1 ps on ``compute_budget[15]``.

An earlier throttle patch, which also changed the window, needed 556 cells
for 76 changed registers and failed ``cells_added``. Its first search had
matched the top bits of four write-back sums to base nets that agree on
every pattern but carry another function; the register-by-register check
found them, and the second round copied their cones whole.

Plane disable in the grant partition
------------------------------------

The base was synthesized with every plane enabled, so its plane tournament
has no enable at its leaves. The patched RTL keeps ``plane_enable`` tied
high and brings the disables in between the stored order and the
tournament: plane i is ahead of plane j when it leads and is enabled, or
when j is disabled. ``scripts/eco_grant_order.py`` writes that gate (an
OA21) behind each of the 120 stored order flops, with the 16
``plane_disable`` flops and their inverters at the strongest size, since
each drives 15 gates across the order array. A ``single`` flag, found by
halves, and a ``shared`` flop give lane 1 its choice when one plane is
enabled. The patch then found 60 registers whose next state changed
(the configuration read data, lane 1's choice and 28 bits of lane 1's grant
buffer) and 26 new registers (``plane_disable``, ``request_data_upper``,
``single`` and ``shared``), and the formal check passed in the first
round::

    ECO PATCH PASS: 60 points changed, 26 new registers, 282 cells added, 14 removed

The first layout of this design (the clean-clone build of 894e27c) passed
every sign-off check but ``cells_added``, and then failed the ECO
revision's scan flush (``make scan-flush-eco``): eight of the grant
partition's chains stopped after a stored order flop. Where the base
routes a flop's output to the next flop's scan input through a buffer that
also drives logic, the prepatch had moved that buffer behind the new gate,
so the chain would shift the gated value. Sign-off does not trace chains,
and its equivalence holds ``scan_en`` at 0, so only the flush could show
it. ``scripts/eco_grant_order.py`` now ties each such scan input to the
flop's own output (19 inputs, commit 5ce4be5), and the 10 buffers that fed
only a scan input are swept. The figures below are from that rebuild, with
every other input of the clean clone unchanged.

========================  ========  ==========  =====
figure                    eco.rpt   sign-off    limit
========================  ========  ==========  =====
cells added               370       370         300
cells resized             8         8           300 with the added
cells moved               0         88          139
cells removed             14        14
macros or pins moved      0         0           0
nets rerouted             5,030     5,413
========================  ========  ==========  =====

The 370 added cells are 282 from the patch (the 120 gates, 16 inverters,
26 flops and the read-back and lane 1 logic), 8 port buffers on the upper
write-data bits, and 80 cells from the repair rounds. Sign-off counts 88
cells as moved where eco.rpt, which compares the locations of the base
cells that the patch kept, finds none; the difference was not traced.

Routed, the new logic missed setup by 472.8 ps with 292 slew misses on the
nets to the order array. Round 1 changed 105 cells (-1.9 ps, 5 slew
misses), round 2 four (+6.2 ps, none). Hold then read -26.9 ps on the write
data into ``request_data_upper``, and hold repair changed 21 cells: setup
+6.2 ps, hold +15.1 ps.

=============================================  ======  =====
setup at SS (ps), flow extraction              before  after
=============================================  ======  =====
u_select.chosen1[15]                           284.3   5.9
u_select.chosen1[4]                            244.4   18.1
u_config.cfg_rdata[15]                         294.3   71.5
u_select.single                                new     51.5
plane_disable (16), worst                      new     190.8
new registers (26), worst                      new     51.5
=============================================  ======  =====

Sign-off reads +19.2 ps of setup at SS (the base reads +22.1 ps) and
+14.4 ps of hold at FF. ``make equiv-eco-csch_grant`` proves the ECO netlist
equivalent to the patched RTL. The 26 new flops went into chains 2, 6 and 7
(8, 3 and 15 flops), and ``make scan-flush-eco`` then passed::

    SCAN FLUSH PASS: 8 chains of csch_grant shifted through in 288 cycles

``signoff run signoff/csch_grant_eco.toml --record``::

    SIGNOFF OPEN csch_grant_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    fail cells_added: 370 (at most 300) [open: ...]

Every check passed but the goal on added cells, which stands in
signoff/pending with its reason; the project's target check on the ECO
revision (``make targets-eco``) fails on the same count (378 added or
resized against 300) and stands there too.

Three designs of the change were laid out:

===========================================  =======================  ================================
design                                       cells                    result
===========================================  =======================  ================================
enables at the tournament's leaves           5,475 (searched), 919    global route stopped (GRT-0232);
                                             (written against the     21,903 router violations
                                             stored order)
disable in the stored order registers        272 added, 241 resized   27 slew misses, 8 ports without
                                                                      a buffer, 513 against 300
gate behind each stored order flop (this)    370 added, 8 resized     every check but cells_added
===========================================  =======================  ================================

The third is the smallest change that met every other check: the 120 gates
and 26 flops are set by the function (one gate per stored order pair), and
the repair's 80 cells by the wires from 16 flops to 120 gates spread over
the order array. Fewer cells need the enables in the base synthesis, which
netlist freeze excludes.

What is open
------------

- The grant ECO adds 370 cells against 300 (signoff/pending rows
  ``csch_grant_eco:goals:cells_added`` and ``targets-eco``).
- The DRT-1231 retry in flow/eco/common.tcl has not been triggered.
- Both ECOs leave thin setup on their worst paths (+10.2 ps slice, +19.2 ps
  grant partition at sign-off), so a third change through the same compare
  or selection logic has little room.
