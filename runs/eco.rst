ECO revision on the routed partitions (eco-3)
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
   buffer. New cells are first placed at the centroid of their pins (a
   port's pin counting four times), and new flops beside the cell that
   drives their D input. The settings of each level (``ECO_LAYOUT_SETTINGS``
   in mk/eco.mk) can then move each new cell to the
   centre of its nets, a net counting once and a net with a base or port
   driver counting twice at that driver; make a new gate by a spare cell of
   its kind within reach; give the strongest size of its kind to a new
   cell whose output spans far; and keep new flops off clock leaves that
   carry a port register or too little hold slack in the base's timing, or
   that already took their share. Each new flop takes the clock leaf of the
   nearest base flop on a leaf that may take it, and the scan enable and a
   place in the chain of the nearest base flop of all. The touched nets are
   rerouted incrementally and extracted. Repair rounds follow, up to the
   level's ``ECO_SETUP_MARGIN`` (10 ps on the slice from release 1.1,
   else 0): in the first only new cells are sized, then ``repair_design`` for slew and setup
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

The base databases and the slice's figures come from ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 894e27c
(runs/make-signoff.rst). The grant partition's ECO was laid out again in
that clone with the ECO script of commit 9efa390, and the slice's ECO, built
again there by the same script with no setting of its own, came out with
the same DEF; both ECO partitions and the ECO top were then signed off
again (runs/make-signoff.rst, ECO revision rebuilt).

Release 1.1: both ECOs on the new base
--------------------------------------

Release 1.1 lays the slice out again (runs/area.rst, area-8), so its
routed database is a new base; the grant partition's flow is release
1.0.1's, and its layout came out byte for byte as before, so its base and
its ECO are unchanged. Both ECOs ran again by their scripts in ``make
signoff`` on the clean clone of release 1.1 (runs/make-signoff.rst,
release-4), and in the working tree before it, with the same DEFs.

The throttle's first run on the new base (eco-4, commit 60100ce) copied
149 cells and 7 flops, missed setup by 7.7 ps once routed, and the first
repair round, which sizes new cells only, ended at +1.7 ps in the ECO's own
extraction. The kit's extraction of that layout read +1.3 ps at SS, where
the same check reads +9.9 ps on release 1.0.1's ECO layout (sign-off:
+10.2 ps), so the ECO revision would have lost more than the 5 ps that
release 1.1 may lose. The ECO's setup repair therefore aims at
``ECO_SETUP_MARGIN`` = 10 ps on the slice (mk/eco.mk, commit 7bb17bb);
the grant partition's stays at 0. In eco-5 the first round sized 12 new
cells and ended at +19.5 ps (+18.5 ps in the kit's extraction), and hold
read +5.5 ps, so no hold repair ran.

======================================  ============  ============  ==================
figure, throttle in the slice           1.0.1         1.1, eco.rpt  limit
======================================  ============  ============  ==================
cells added                             155           160           300
cells resized                           1             0             300 with the added
cells moved                             0             0             1% of placed cells
cells removed                           83            82
macros or pins moved                    0             0             0
nets rerouted (DEF wiring changed)      259           261
clock nets among them                   not counted   3
worst setup at SS on the patched        +1.7          +19.3
registers (ECO's extraction, ps)
======================================  ============  ============  ==================

The three clock nets are the leaves 23, 24 and 25, which the seven new
flops joined; no net above the leaves was rewired. The base layout's
ECO paths read 175.9 to 194.3 ps into the budget registers before the
patch (141.1 on ``compute_budget[15]`` in release 1.0.1), since repair now
keeps 160 ps on them (runs/area.rst).

The plane-disable ECO on the unchanged grant partition gave the same DEF as
in release 1.0.1: 295 cells added, 0 resized, 13 moved, and 3,697 nets
rewired by the router, 17 of them clock nets, the trunk among them
(``core_clk``, ``clknet_0_core_clk``, ``clknet_1_0__f_core_clk``,
``clknet_2_0__f_core_clk`` and 13 leaves), as the section on it below reads.

``make equiv-eco-csch_slice`` and ``make equiv-eco-csch_grant`` proved both
ECO netlists equivalent to the patched RTL. ``make pictures-eco`` redrew the
slice's picture (doc/images/csch_slice_eco.png); the grant partition's is
unchanged.

Release 1.2: the grant ECO held to its own nets
-----------------------------------------------

Release 1.1's grant ECO is the first run of this change on the frozen
base. Its incremental global route left 1,248 gcell edges over their
adjusted capacity, by 1,367 tracks, all of them with free tracks left. The
first detailed route started from 7,116 violations and took 20 iterations
to end clean, and the repair round's route moved more. The rerouted nets,
in the classes of the table in Rerouting and port register skew below:

===============================================  =====
rerouted nets of release 1.1's grant ECO          nets
===============================================  =====
touched by the patch (pins added or removed)     247
nets of the 13 moved cells                       38
clock nets not touched                           8
others, moved out of the new wires' way          3,404
total, as eco.rpt counts                         3,697
===============================================  =====

The patch touches 248 base nets and adds 303, of which 255 span over 20 um
and 12,400 um in all (half perimeter). They cross a logic column 15 um wide
whose lower layers are nearly full, and the router moved what lay in their
way. The plan was to hold the base and leave the patch alone:

1. Every net that keeps its wire is made special for each of the ECO's
   detailed routes, so that the router routes only the nets without wire
   and cannot touch the others (flow/eco/common.tcl, ``hold_wires``). A
   clock net is never set free, so the trunk and every leaf without a new
   flop keep their wiring.
2. Held wires can shut in a new cell's pins: with nothing else done, the
   router stopped with DRT-0073 on 11 pins. Held wires on M1 and M2 over a
   pin of a new or resized cell are left free, and a DRT-0073 sets free the
   wires over the pins that it names.
3. Where the held wiring leaves no room, the route ends with violations.
   The signal nets that the router's report names in them are set free,
   and the route runs again from its wires, up to twelve passes.
4. The new nets' global routes see half of each layer's tracks as taken
   (0.25 in the base flow), which keeps them off the fullest edges.
5. Base cells are locked while the first repair round sizes the new cells:
   that repair had moved 13 base cells, and so rewired their nets and two
   clock leaves, although it may not resize them.
6. The setup repair aims at 20 ps.
7. Two new checks judge the result. eco.rpt counts the rerouted clock nets
   and fails on any whose connections did not change, since a clock net may
   be rewired only where it takes a new flop. ``make flat-skew-eco``
   compares each partition copy's worst port register skew, in every mode
   and corner of flat timing, with the base's and fails on a shift of over
   3 ps. Both fail on release 1.1's layouts: 8 clock nets, and +5.9 ps at
   SS and +4.3 ps at FF on the grant partition.

The plan was written down after the first scratch trials below had run,
not before them. The trials ran the ECO script on copies of the base
database in scratch folders, with the settings that each row adds to the
row named; runs/runs.rst lists all 50 (``ge-1`` to ``ge-50``). Their logs
were not kept. The held layout of ge-34 builds again by ``make
final-eco-csch_grant ECO_HELD=1`` (mk/eco.mk). Rerouted nets are counted as eco.rpt counts them, and the
sign-off figures come from ``signoff run --only slack,power,goals`` on each
trial's final DEF.

=====  =============================================  ========  =====  ===============================
trial  layout                                         rerouted  clock  result
=====  =============================================  ========  =====  ===============================
ge-1   release 1.1's script, unchanged                3,697     17     release 1.1's DEF
ge-4   every wire held                                stopped          DRT-0073, 11 pins shut in
ge-2   ge-4, obstructions keeping the trunk's rule,   stopped          248 violations at the
       M1 to M3 within 0.2 um of new cells cleared                     obstructions
ge-5   long new nets on M5 and M6, nothing held       4,140     27     GR overflow 657 edges, 17,868
                                                                       violations at the start
ge-10  new cells padded by 2 sites, nothing held      3,354     19
ge-8   ge-4, violations set free, M1 and M2 under     1,142     10     a moved flop rewired a gated
       new cells cleared                                               clock net
ge-22  ge-15 with the long nets of ge-5               stopped          no pass gained
ge-15  ge-8, only M1 and M2 over new pins cleared     1,150     10     a moved flop again
ge-23  ge-15, half of each layer taken                1,044     9
ge-31  ge-23, setup repair aimed at 20 ps             1,043     9      sign-off: setup +15.9 ps,
                                                                       hold +6.5 ps, power 18.513 mW
ge-33  ge-31, wires over new pins left free, not      1,021     9      13 base cells moved by repair
       cleared
ge-34  ge-33, base cells locked in repair round 1     990       9      no cell moved
ge-36  ge-34 built by make                            990       9      sign-off: setup +16.7 ps,
                                                                       hold +6.3 ps, power 18.510 mW
ge-38  ge-34 with a quarter of each layer taken       1,557     9
ge-39  ge-34, new cells strongest only over 30 um     1,393     10     303 cells added
ge-40  ge-34, setup repair aimed at 10 ps             991       9      sign-off: setup +16.7 ps,
                                                                       hold +6.4 ps, power 18.510 mW
ge-45  ge-34, obstructions for the rule of held       stopped          over 3,000 violations left
       trunk nets on M4 to M6                                          after 5 passes
ge-44  ge-34, nets with a rule left free              1,120     12     core_clk and clknet_1_0 rewired;
                                                                       sign-off: setup +18.5 ps,
                                                                       power 18.508 mW
ge-48  ge-34, new nets routed first                   998       9      sign-off: power 18.516 mW
ge-50  ge-34 with the committed script                990       9      ge-34's DEF
=====  =============================================  ========  =====  ===============================

ge-34 meets the targets on rerouting (990 nets, 247 of them touched by the
patch), on clock nets (the 9 leaves that take the 26 new flops, nothing
above them). eco.rpt compares each net's routing statement in the ECO DEF
with the base DEF's as text, so a net counts as rewired when any segment,
via or patch differs, and a rewired clock net (``USE CLOCK`` in the base
DEF) counts as taking a new flop when its list of connections changed and on
moved cells (none), with 295 cells added and none resized. It fails
sign-off's power ceiling of the grant partition (18.510 mW against 18.50,
release 1.0.1's ECO figure), and it misses this release's setup and hold
targets by 0.2 and 0.3 ps. The worst paths of both are base paths, from
``core_rst_n`` to the SRAMs' ``ce_in``, which the patch does not touch.

The cause is the same in all three. Held, a clock net keeps its wire but
not its spacing: the router sees a special net without its non-default
rule, and new wires fill the gaps beside it at the plain spacing. The
clock nets' capacitance in sign-off's extraction at SS is 550.8 fF on
ge-40 against 518.5 fF on release 1.1's ECO and 449.5 fF on the base,
with 5.7 fF more on the trunk net ``clknet_leaf_0_core_clk`` alone, and
the clock power is 11.8 uW higher, which is the whole excess over the
ceiling. The trunk's later arrival moves the port budgets' reference
registers and the SRAMs' clock differently, and the base path loses
setup. Obstructions as wide as the rule's extra spacing (ge-2, ge-45) left
violations that no pass could clear, since at that width the wide-metal
spacing of M4 and M5 holds against every held neighbour. Freeing the nets
with a rule (ge-44) let the router rewire the trunk again and saved only
2 uW, and routing the new nets first (ge-48) cost 6 uW more.

So three well-founded ways, holding the wires (ge-34), keeping the new
wires off the fullest edges (ge-23, ge-38) and keeping the trunk's spacing
(ge-45, ge-44), all end at least 8 uW over the power ceiling.
Release 1.2 ships release 1.1's grant ECO, built again by the same script
with the same DEF. Its figures against this release's targets:

=============================================  ===================  ===================
target of the grant ECO                        release 1.1 (ships)  best held (ge-36)
=============================================  ===================  ===================
rerouted nets, at most 1,000                   3,697                990
clock nets rewired without a new flop, none    8                    0
flat port register skew within 3 ps            +5.9 ps SS,          not measured
of the base's                                  +4.3 ps FF
cells added and resized, at most 300           295 + 0              295 + 0
cells moved, at most 1%                        13 of 13,972         0
setup at SS, at least +16.9 ps                 +19.9 ps             +16.7 ps
hold at FF, at least +6.6 ps                   +9.6 ps              +6.3 ps
power, at most 18.50 mW (sign-off)             18.496 mW            18.510 mW
=============================================  ===================  ===================

Release 1.3 withdraws the hold target of +6.6 ps (release 1.1's ECO less
3 ps). It lay above the base's own hold of +4.9 ps at FF on the same
untouched path, from ``core_rst_n`` to the SRAMs' ``ce_in`` (sign-off's
hold report of csch_grant at FF in release 1.2's clean clone: +4.9 ps into
``counters[3].u_sram.u_macro/ce_in``), so no local ECO could be held to it. The setup, rerouting, clock-net and skew targets
stand, and ge-36 still misses setup and the power ceiling.

The held route's code stays in flow/eco/common.tcl, switched on by
``ECO_HELD``, because it does keep the trunk wire for wire, and a later
change with more room in the power budget can take it up. The untried
remainder is a held trunk with its rule's spacing kept by some other
means, for example special copies widened only on the sides that face no
held neighbour.

The sections below describe release 1.0.1's ECO layouts.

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
only a scan input are swept.

Laid out by that script with each new cell at the centroid of its pins,
the patch's 282 cells took 88 more: 8 port buffers, 64 slew buffers, 16
hold buffers and 8 resized base cells, 378 against 300. The slew buffers
sat where new gates lay far from a weak base driver: placed by their pins,
gates whose inputs came from the configuration registers at the south edge
and whose outputs went to lane 1's buffer there sat 60 um north, by a wide
net of the selection logic. Half of the hold buffers followed the plain
port buffers on the new write-data ports; the others followed the new
flops, which had joined clock leaves 14 and 15 of the order array and
delayed the capture of the scan paths into it.

The ECO script of commits 22c30ef and 9efa390 places, sizes, reuses and
clocks by the settings that mk/eco.mk gives the grant partition (the
procedure's step 3). Trial layouts of the same patch on the base database,
in scratch folders whose logs were not kept, led to them; each row adds
its setting to the row above unless it says otherwise:

==================================================  ======================  ===========================
layout                                              added, resized          result
==================================================  ======================  ===========================
centroid of pins, plain port buffers (release 1.0)  370, 8                  every check but cells_added
placement by nets, far outputs at strongest size    315, 5                  10 hold misses at scan
                                                                            inputs on leaves 14 and 15
by pins again, delay cell as port buffer            341, 4                  48 slew buffers
by nets, delay cell, two new flops a leaf           324, 12                 18 hold buffers
leaves with 25 ps of hold and no port register      303, 0
spare cells within 20 um (8 gates)                  293, 0                  sign-off: clock-pin slew
                                                                            72 ps (60 at TT), scan
                                                                            enable 0.40 ns (0.32)
scan enable from the nearest flop, three flops a    295, 0                  this layout
leaf on leaves with 13 ps of hold
==================================================  ======================  ===========================

The 293-cell layout was built and signed off by make, and failed the
clocks and electrical checks: the only two leaves with 25 ps of hold lay
far from some new flops, and the scan enable came with the clock from a
flop on them. The layout below takes the scan enable and chain position
from the nearest flop and the clock from the nearest leaf that may take a
flop; it was built by make from the committed files.

========================  ========  ==========  =====
figure                    eco.rpt   sign-off    limit
========================  ========  ==========  =====
cells added               295       295         300
cells resized             0         0           300 with the added
cells moved               13        13          139
cells removed             14        14
macros or pins moved      0         0           0
nets rerouted             3,697     4,013
========================  ========  ==========  =====

The 295 added cells are the patch's 282 less 8 gates made by spare cells
(three AO21, four inverters and a NOR2 of the base's spare groups), 8 delay cells as port buffers, and 13 from the repair round.
The 13 moved cells are base cells beside new ones that the router shifted.
eco.rpt counted no moved cell before commit 347ccb0, whose fix to its
reading of DEF placements finds the 88 that sign-off counted on the
release 1.0 layout, and fails on them when given a limit of 50.

Routed, the new logic missed setup by 176.4 ps with 71 slew misses. Round
1 changed 22 cells, new ones only (13 buffers and 9 sizes): +18.4 ps and no
slew miss. Hold read +7.8 ps, so no hold repair ran. The 26 new flops
joined nine clock leaves (10 to 16, 22 and 23, three at most each) and
chains 0, 5, 6 and 7 (5, 7, 6 and 8 flops).

=============================================  ======  =====
setup at SS (ps), flow extraction              before  after
=============================================  ======  =====
u_select.chosen1[15]                           284.3   29.5
u_select.chosen1[4]                            244.4   50.7
u_config.cfg_rdata[15]                         294.3   188.3
u_select.single                                new     32.6
plane_disable and request_data_upper, worst    new     43.8
new registers (26), worst                      new     32.6
=============================================  ======  =====

Sign-off reads +19.9 ps of setup at SS (the base reads +22.1 ps) and
+9.6 ps of hold at FF. ``make equiv-eco-csch_grant`` proves the ECO
netlist equivalent to the patched RTL, and ``make scan-flush-eco`` shifted
every chain of the ECO top through::

    SCAN FLUSH PASS: 78 chains of csch_top shifted through in 349 cycles

``signoff run signoff/csch_grant_eco.toml --record``::

    SIGNOFF PASS csch_grant_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Three designs of the change were laid out:

===========================================  =======================  ================================
design                                       cells                    result
===========================================  =======================  ================================
enables at the tournament's leaves           5,475 (searched), 919    global route stopped (GRT-0232);
                                             (written against the     21,903 router violations
                                             stored order)
disable in the stored order registers        272 added, 241 resized   27 slew misses, 8 ports without
                                                                      a buffer, 513 against 300
gate behind each stored order flop (this)    295 added, 0 resized     every check
===========================================  =======================  ================================

The third is the smallest: the 120 gates and 26 flops are set by the
function (one gate per stored order pair). Fewer cells would need the
enables in the base synthesis, which netlist freeze excludes. The margin
under the limit is 5 cells.

Rerouting and port register skew of the grant ECO
-------------------------------------------------

The grant ECO rewires far more than it touches: 3,697 nets differ from the
base DEF, where the slice's ECO rewires 259. We compared the two DEFs net by
net, each net's wiring taken as a set of segments, vias and patches, and
ran the ECO script again from the same inputs with a DEF written after each
step. The script destroys the wires of the 239 nets that the patch touches
and no others, and the incremental global route destroys none. The first
detailed route then rewires 3,558 base nets, 3,311 of which the patch did
not touch, and the repair round's second route most of the rest. The new
nets run from the configuration registers in the south to the plane logic
in the north, the first global route left 1,248 edges over their adjusted
capacity, and the detailed route started from 7,116 violations, so the
router moved what lay in their way.

===============================================  =====
rerouted nets of the grant ECO, by class          nets
===============================================  =====
touched by the patch (pins added or removed)     247
nets of the 13 moved cells                       38
clock nets not touched                           8
neighbours of new wires (within 80 nm)           3,049
neighbours of those, two more steps              315
others                                           40
total, as eco.rpt counts                         3,697
===============================================  =====

The eight clock nets are the trunk above the partition's leaves
(``core_clk``, ``clknet_0_core_clk``, ``clknet_leaf_0_core_clk``,
``clknet_1_0__f_core_clk``, ``clknet_2_0__f_core_clk``) and three small
nets below it. They were pushed by the new plane logic's signal wires, not
by the new flops' clock wires. ``clknet_leaf_0_core_clk`` went from 58 to
66 vias and 27.9 to 30.0 fF, ``clknet_2_0__f_core_clk`` from 68 to 76 vias
and 27.4 to 29.3 fF. No clock tree cell moved or changed size, and no leaf
with a port register took a new flop, but every port register of the
partition hangs below that trunk, so all of them are clocked later in the
ECO revision. The flat timing of both revisions (``make flat-timing`` and
``make flat-timing-eco``, func mode) gives these arrivals at SS:

====================================================  ===========  ====  ======  ======  =====
port registers                                        leaf         regs  base    ECO     shift
====================================================  ===========  ====  ======  ======  =====
``u_lane0/u_lane1.pick_valid``                        leaf 17      2     475.6   481.9   +6.3
``u_lane1.pick_dest``, ``u_buffer1.lane_credit``      leaf 19      15    477.8   483.7   +5.9
and ``gnt_valid``
``u_buffer1.outgoing``                                gate 01928   39    467.2   472.5   +5.3
``u_lane1.pick_window``                               leaf 21      8     452.2   455.4   +3.2
``u_buffer0.outgoing``                                gate 01939   39    456.3   459.3   +3.0
``u_config.cfg_rdata``                                gate 01949   16    473.5   476.4   +2.9
``u_lane0.pick_dest``, ``pick_window``,               leaf 20      23    455.0   457.9   +2.9
``cfg_ack``
``u_config.request_*``                                gate 01972   17    472.2   474.8   +2.6
====================================================  ===========  ====  ======  ======  =====

The worst pair launches at ``u_grant/u_buffer1.lane_credit`` (leaf 19) and
captures at the top's ``u_merge1.credits[5]``, whose clock did not move, so
its skew grew by the 5.9 ps of leaf 19: 52.2 ps in the base, 58.1 ps in the
ECO revision, against 58.8.

The cause lies in the router, not in the ECO script's choice of nets. Asking
the router to route the clock nets first (``-first_nets``) changed nothing,
and a wire's FIXED status doesn't hold it either. We then tried holding
wires in a scratch copy of the script: before each detailed route, every
held net that still had its wire was turned into special wiring, and put
back afterwards. The trials ran in a scratch clone of commit 187b219,
built to the same base DEF, and their logs were not kept.

=====================================  ==============  ==================
grant ECO                              this layout     clock nets held
=====================================  ==============  ==================
router violations after routing        0               0
clock nets equal to the base's         121 of 129      129 of 129
cells added, moved                     295, 13         295, 2
nets rerouted (eco.rpt)                3,697           3,299
setup at SS, flow extraction           +29.5 ps        +13.9 ps
setup at SS and hold at FF, sign-off   +19.9, +9.6 ps  +16.8, +8.4 ps
flat port register skew, func SS       58.1 ps         79.7 ps (18 ports
                                                       over 58.8)
=====================================  ==============  ==================

Held as special wiring, the trunk loses its non-default rule, so the router
packed new wires against it at the plain spacing (DRT-9933 at 157 places
in the first route), and the trunk's capacitance in sign-off's extraction
rose from 10.5 to 15.3 fF on ``clknet_0_core_clk`` and from 8.6 to 14.2 fF
on ``clknet_1_0__f_core_clk``. That clocks the port registers 473 to 509
ps late where the layout here has 455 to 487. Holding every untouched net
stopped the route at once (DRT-0073, 11 pins of new cells with no access
past the held wires). Sign-off's DRC was not run on the held layout. Neither
way was adopted: the rerouting stays as it is, and the skew passes by
0.7 ps. A held trunk with its spacing kept, for example by widening the
special copies by the rule's extra spacing, was not tried.

ECO pictures
------------

``make pictures-eco`` draws each ECO partition from its final DEF, with a
ring of 2.5 um round every added or resized cell (magenta) and every moved
cell (cyan), so that they show at the picture's scale. The script,
scripts/eco_picture.py, finds the cells by comparing the base and ECO DEFs'
components (fill, decap and tap cells left out) and fails on a pair of DEFs
with no change. On release 1.4's layouts it counts 172 added, 1 resized
and 1 moved in the slice and 290 added and 1 moved in the grant partition,
as eco.rpt does. The slice's picture has an enlarged inset of the area that
holds the change. The pictures are generated files, drawn from the layouts
of release 1.4's clean clone (runs/make-signoff.rst, release-7).

.. image:: ../doc/images/csch_slice_eco.png
   :width: 420

.. image:: ../doc/images/csch_grant_eco.png
   :width: 100

Retry after DRT-1231, taken out
-------------------------------

Up to release 1.1, ``eco_detailed_route`` in flow/eco/common.tcl caught a
detailed route that stopped with DRT-1231 (a pin without access point),
destroyed the wires of every net of the cells within 5 um of the new cells
and routed once more. No ECO here had met that stop, so copies of the
slice's ECO were built to need it, each with one change just before the
first route, in a scratch copy of apply.tcl whose logs were not kept:

=============================================  =================================
change before the first route                  result
=============================================  =================================
obstruction on M2 over eco_throttle_g4/A1      1 violation, no error
obstruction on M1 over it                      clean
obstructions on M1 to M3, 0.2 um round it      12 violations, no error
obstructions on M1 to M7, 4 um round it        5,306 violations after 79 s, pins
                                               walled in, no error
obstructions on M1 and M2 over a pin of the    1 violation, no error
nearest base cell on nets the patch kept
base neighbour moved onto eco_throttle_g4      12 violations, no error
eco_throttle_g4 moved off the site grid        clean in x, 2 violations in y
eco_throttle_g4 or base cell ``_27822_``       stop with DRT-0073 before routing
turned to R90
both R90 cases, with the retry also catching   the retry destroyed 5,161 and
DRT-0073                                       5,159 more nets, and the route
                                               stopped again with DRT-0073
=============================================  =================================

Our router finds the way into each pin while it routes, so a blocked pin
ends as a violation in a route that finishes without an error, and its only
stop on a pin, DRT-0073, comes from the cell's own pins against the tracks,
which no neighbour's wire can cure. DRT-1231 belongs to OpenROAD's own
detailed router. Run from a database that OpenROAD built from the slice's
base DEF, with nothing blocked, that router stopped with DRT-1231 on six
pins of base cells that the patch does not touch, after 4.5 minutes of pin
access. The retry then ran for the first time (``ECO: 5212 more nets
rerouted``), and the second route stopped on the two pins that lay beyond
its 5 um (23 and 74 um from the nearest new cell). A scratch copy that
also destroyed the nets of the named pins cleared them in each route and
stopped on others (6 pins, then 3, then 2).

The retry therefore helps with neither router, and it is taken out. What
the trials did show is that a route may end with violations and no error:
with the M2 obstruction, the ECO went on through repair and fill with a
short on M2. ``eco_detailed_route`` now prints ``ECO route: N violations``
after each route and stops the ECO unless N is 0. That check failed the
blocked copy (``ECO route: 1 violations``), and the slice's ECO gives
release 1.1's final DEF with it (sha256 ``0b2bcea4...``), reading 0 after
both of its routes.

Release 1.4: both ECOs on the late change's bases
-------------------------------------------------

The late change of release 1.4 (run record Late change of release 1.4)
gave both partitions new routed bases, and ``make final-eco-LEVEL`` and
``make equiv-eco-LEVEL`` ran both ECOs again on them with the settings of
release 1.3, except that the slice's ECO now pads its hold misses to 3 ps
(``ECO_HOLD_MARGIN``) instead of the flow's 10. Both patched netlists were
proved equal to the patched RTL.

=====================  =====  ======  ========  ===========  ==============
ECO                    added  moved   rerouted  clock nets   setup, hold
                                                without a    (ps, ECO
                                                new flop     extraction)
=====================  =====  ======  ========  ===========  ==============
slice, throttle        172    1       279       2            +12.1, +3.0
grant, plane disable   290    1       3,256     13           +1.1, +9.8
=====================  =====  ======  ========  ===========  ==============

The slice's patch is release 1.3's in size (153 gates and 7 flops, 84 base
cells removed). Routed, it missed setup by 45.9 ps; one repair round of 50
cells left +12.1 ps, and hold at -0.8 ps took 8 more cells. With the
flow's margin that repair had padded 402 base ends and taken the change to
324 cells (run record Late change of release 1.4, Slice outline). The
slice's change also resizes 1 cell. The grant partition's
patch has 26 new flops, and 8 of its gates were made by spare cells; its
routed logic missed setup by 2.9 ps with 52 slew misses, and one repair
round of 10 cells left +1.1 ps and none, with hold at +9.8 ps, so no hold
repair ran.

What is open
------------

- The grant ECO that ships (release 1.1's) rewires 3,697 nets, 8 clock
  nets among them that take no new flop, the trunk too, and it moves the
  grant partition's worst flat port register skew by +5.9 ps at SS and
  +4.3 ps at FF. eco.rpt's clock check and ``make flat-skew-eco`` fail on
  it. The held route (``ECO_HELD=1``) keeps every such net but ends 10 uW
  over the partition's power ceiling (Release 1.2 above).
- Both ECOs leave thin setup on their worst paths (+18.1 ps slice, +19.9
  ps grant partition at sign-off), so a third change through the same
  compare or selection logic has little room, and the grant ECO is 5 cells
  under the limit on added cells.
- The trial layouts above ran in scratch folders; only the settings that
  they led to are committed.
