CSCH integration
================

CSCH reaches the chip as one hard macro, ``csch_top``, with a die of
363.042 x 214.380 um in ASAP7. It holds its four destination slices and its
grant partition as hardened blocks of its own, so the chip places and routes
to ``csch_top`` alone. The views of the slice and the grant partition are
handed over as well, for timing across the levels and for reviews of the
partitions' own layouts.

Levels and placement
--------------------

=====================  ============  ====================  ==============================
level                  module        die (um)              placed
=====================  ============  ====================  ==============================
top                    csch_top      363.042 x 214.380     by the chip, as one block
slice                  csch_slice    55.782 x 173.070      four times in the top, R0
grant partition        csch_grant    34.128 x 173.070      once in the top, R0
=====================  ============  ====================  ==============================

The partitions stand in one row across the top, west to east, with channels
of about 10 um between them that hold wires only. Their lower left corners in
the top's coordinates are:

==========  ============  =================
instance    module        lower left (um)
==========  ============  =================
u_slice0    csch_slice    32.976, 25.110
u_slice1    csch_slice    98.784, 25.110
u_grant     csch_grant    164.592, 25.110
u_slice2    csch_slice    208.800, 25.110
u_slice3    csch_slice    274.608, 25.110
==========  ============  =================

Beneath the row runs the south hub (distribution, merge, grant output queues,
ring nodes), along the north edge a 14 um strip with the pass-through bus's
first stage, and the report input registers stand at the west and east ends.
The derivation of the outline is in the plan (CSCH plan, Floorplan).

The top routes signals on M2 to M7 and carries its supply grid on M8 and M9.
Over the partitions it keeps its wires on M7, where the 512-bit pass-through
bus runs north to south. The abstract of ``csch_top`` blocks every layer from
M1 to M9 over the whole die, with a window at each signal pin, so the chip
routes nothing across the block and reaches each pin from outside the edge.

Pins
----

Every signal pin of the top lies on the die's edge:

==========  =========================================================  =======
edge        pins                                                       layers
==========  =========================================================  =======
west        enqueue reports (``enq_*``)                                M4
east        occupancy reports (``occ0_*``, ``occ1_*``)                 M4
north       ``thru_in``                                                M7
south       ``thru_out``, under ``thru_in`` at the same x bit by bit    M7
south       clocks, resets, grants, register ring, scan and test       M5
==========  =========================================================  =======

The partitions have all their pins on the south edge, facing the hub, on M3
and M5. The full pin order of each level, with layer and position, is in
the tables at the end of this page. Release 1.4 laid the slice out again,
and its pins along the south edge stand in a new order; the grant
partition's and the top's pins did not move.

Clocks and resets
-----------------

=============  ==========  ===================================  ==========
clock          port        period                               mode
=============  ==========  ===================================  ==========
``core_clk``   core_clk    1.176 ns (850 MHz)                   functional
``ring_clk``   ring_clk    10 ns, asynchronous to core_clk      functional
both           both        10 ns                                scan shift
=============  ==========  ===================================  ==========

The block is timed with 35 ps of setup and 8 ps of hold uncertainty and 5%
on-chip variation. The timing models carry no source latency. They hold the
block's own clock tree as the clock tree path, so the chip adds only its own
latency up to the clock pins. The only clock crossings are inside the ring
nodes, which hand data over by a synchronized four-phase handshake.

=================  ========================  ==================================
reset              minimum length            clears
=================  ========================  ==================================
``core_rst_n``     8 cycles of core_clk      every destination's state, all
                                             counts and registers, and the
                                             memories by a 256-cycle sweep
``ring_rst_n``     3 cycles of ring_clk      the ring nodes only
=================  ========================  ==================================

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. At power-on both must be asserted together,
each for at least its minimum length with its clock running. The report
ports are not ready until the sweep ends, at most 300 cycles after
``core_rst_n`` rises. The constraints bound the delay from either reset port
to 1.176 ns and take no clock relation for it. In functional operation
``scan_en`` and ``test_mode`` are held low, and in scan shift ``test_mode``
bypasses the synchronizers so that the tester drives the resets directly.
The full rules are in the interface page (CSCH interface, Resets).

Port budgets
------------

The chip owns the part of each path outside the block. Every budget below is
the largest input or output delay that the block accepts, counted from the
mean clock arrival at the block's own registers. The least delay is 0 on
every port. The budgets assume that ``BUFx2_ASAP7_75t_L`` drives each input
and that each output sees 5 fF.

================================  ===========  =================  ===========
top ports                         clock        functional (ps)    shift (ps)
================================  ===========  =================  ===========
``enq_*``                         core_clk     530                4,000
``occ0_*``, ``occ1_*``            core_clk     640                4,000
``gnt0_*``, ``gnt1_*``            core_clk     530                4,000
``thru_in``, ``thru_out``         core_clk     470                4,000
``ring_in_*``, ``ring_out_*``     ring_clk     4,000              4,000
``scan_in``, ``scan_out`` 0-75    core_clk     470                4,000
``scan_in``, ``scan_out`` 76-77   ring_clk     4,000              4,000
================================  ===========  =================  ===========

Scan ports take 40% of their clock's period in both modes. The partitions'
ports are registered inside and leave 70% of the period to the top each way
(823.2 ps in functional mode, 7,000 ps in shift), also counted from the mean
arrival at the partition's port registers.

Supply
------

The top is fed from a bump array over the die. Each rail's bumps sit on a
square grid of 40 um, and the two grids are offset by half a pitch both ways.
Each bump is a 16 um pad over two M9 straps of its rail, a quarter of the pad
from its centre, and its feed points are the strap points under the pad,
2 um apart. The abstract's supply pins are these M9 straps.

======  =====  =============================  =============================  ===========
rail    bumps  bump centres, x (um)           bump centres, y (um)           feed points
======  =====  =============================  =============================  ===========
VDD     45     11.521 to 331.521, every 40    17.190 to 177.190, every 40    809
VSS     45     31.521 to 351.521, every 40    37.190 to 197.190, every 40    809
======  =====  =============================  =============================  ===========

Every feed point is listed in the top's power sources (``[power]`` of
signoff/csch_top.power.toml), which the floorplan writes and checks on every
run. The grid below is the top's own: M8 across and M9 up the bump columns,
M7 straps that land via stacks on the partitions' M6 supply pins, and the
partitions' grid on M1, M2, M5 and M6. The static drop allowed is 3% per
rail, shared as 2% in the top and 1% in a partition (CSCH plan, Power grid).
The timing corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF
at 0.77 V and 0 C.

Register addresses
------------------

Registers are reached over the register ring on ``ring_clk``. A frame's
node field (bits 27:24) selects the level and its address field (bits 23:16)
the register. The map is in the interface page (CSCH interface, Register
ring).

=====  =================  ==========================  =============================
node   level              addresses in use            reserved
=====  =================  ==========================  =============================
0      top                0x00 to 0x03                0x04 to 0xFF
1-4    slice 0 to 3       0x00 to 0x07                0x08 to 0xFF
5      grant partition    0x00 to 0x0F, 0x11 to       0x10 (``PLANE_DISABLE``),
                          0x17, 0x20 to 0x2F          0x18 to 0x1F, 0x30 to 0xFF
6-15   none               none                        frames pass CSCH unchanged
=====  =================  ==========================  =============================

A read of a reserved address returns 0, and a write to it is ignored and
answered with write done. Address 0x10 of the grant partition is kept for
``PLANE_DISABLE``, which reads 0 in the base revision and becomes a
register in the ECO revision (see Revisions below).

Hand-off views
--------------

``make handoff`` writes the views of every level of one revision from its
routed layouts, into ``build/handoff/REV/LEVEL/`` with a manifest in
``build/handoff/REV/MANIFEST``. REV is ``base`` (the default, layouts in
``build/``) or ``eco`` (``REV=eco``, layouts in ``build/eco/``). It first brings the layouts up to date with the targets
``final-LEVEL`` or ``final-eco-LEVEL``.

==========================  ===================================================
file                        contents
==========================  ===================================================
``LEVEL.gds``               the routed layout, the top with its partitions
                            merged
``LEVEL.lef``               abstract: pins, and every layer in use blocked over
                            the die except a window at each signal pin that
                            reaches 0.3 um past it
``LEVEL_CORNER.lib``        timing model at SS, TT and FF (CORNER is ss, tt or
                            ff), written one corner a session from the routed
                            netlist and its extracted wires
``LEVEL.v``                 routed netlist, the top with the partitions as
                            instances
``LEVEL_CORNER.spef``       wires extracted by OpenROAD's extractor with the
                            platform's rules and via resistances, as sign-off
                            extracts them, one file a corner
``LEVEL.MODE.sdc``          the level's constraints in each mode (MODE is func
                            or shift), with the port budgets' reference
                            registers written out
``MANIFEST``                revision, commit, whether the tree was clean, the
                            layouts used, and every file with size and sha256
==========================  ===================================================

The models are written from the functional constraints without
``set_driving_cell``, which would otherwise be counted into every arc. The
top's models are timed on the partitions' models of the same corner. The
platform's extraction rules hold one process model, so the three SPEF files
of a level are one file, the extraction that the flow writes beside each
final DEF (``build/LEVEL/final.spef``; the ECO top's is the base top's,
whose layout it is). The drivers that no SPEF
covers drive no wire (spare gates, unused memory outputs, unused adder
carries), and the reserved grant bits 63:39, which are constant 0, have no
timing arcs in the models.

Before writing the manifest, ``make handoff`` loads every level's views in a
fresh session (the abstract beside the platform's LEF, the three models, the
netlist with each SPEF, and each mode's SDC), fails unless abstract, models
and netlist have the same ports, and compares each layout's outline and pin
order with the tables below. From up-to-date base layouts it took 54 s on
four threads at commit 5d7788a, and 17 s at commit 25f2b90 when nothing had
changed. The first run and one at commit 3e8c6ce wrote every file with the
same sha256.

The views first took their SPEF from the router's own extraction, which
reads about 12% more capacitance a net than OpenROAD's extractor with the
same rules and via resistances (median 1.12 times, from 1.06 to 1.22 for
the middle 80% of the slice ECO's nets). Register-to-register paths then
read a median 2.5 ps and up to 23 ps less setup than sign-off, on both
revisions. On the slice ECO's worst path, from the memory's ``rd_out`` to
``u_admission.compute_budget[15]``, that was 8.5 ps: the layout, netlist,
constraints and memory derates were the same in both sessions, and the
slack followed the SPEF alone. Since commit 81a2d55 the views read the
kit extraction instead. The loaded netlist, SPEF and SDC give these worst
SS setup slacks on ``core_clk`` (``make handoff`` and ``make handoff
REV=eco``, the summary of report_checks in each level's ``check-func.log``),
against sign-off's, from release 1.5's clean clone (runs/make-signoff.rst,
release-8):

===============  =========  ==========
level            sign-off   views
===============  =========  ==========
csch_slice       +48.8 ps   +48.82 ps
csch_grant       +22.7 ps   +11.68 ps
csch_top         +123.2 ps  +123.18 ps
csch_slice, eco  +21.9 ps   +22.03 ps
csch_grant, eco  +13.3 ps   +10.39 ps
csch_top, eco    +123.2 ps  +123.18 ps
===============  =========  ==========

The slice and the top read within 0.2 ps of sign-off, and the ECO top's
views are the base top's, since its layout is the same. The grant
partition's views read its output paths lower than sign-off in both
revisions: the hand-off
SDC names one reference register for the port budgets at every corner
(``u_config.slice[2].cells[9]``, nearest the mean arrival over the three),
where sign-off takes at SS the register nearest the SS mean
(``u_buffer0.outgoing[16]``), which arrives 25.6 ps later. Its worst path in
the views is ``u_buffer1.outgoing[25]`` to ``gnt1_data[25]``, which sign-off
reads at +37.3 ps; sign-off's worst is the SRAM enable path from the reset
port (``counters[1].u_sram.u_macro/ce_in``). The ECO script's own timing
(runs/eco.rst) still uses the router's extraction.

The abstracts are the same files as those that the top's own flow builds
for it (``make views-csch_top``). From release 1.1 the models that the
top's flow and the tops' sign-off read are also written from the kit's
extraction of each partition, so the top is laid out and signed off
against the partitions as sign-off times them.

Revisions
---------

The block has two revisions. ``base`` is the design as frozen and signed
off. ``eco`` is the same design with two functional changes applied by
scripts to the routed partitions:

* The slice's throttle. Eight cells of every bound are held in reserve: a
  destination is eligible only while its budget covers
  ``min(backlog, 64) + 8``, or while it has no cells outstanding, and a pick
  grants ``min(backlog, 64, budget - 8)``. The interface of the ECO
  revision (``build/eco/src/doc/interface.rst``, section Admission) gives
  the rule in full.
* The grant partition's register 0x10, ``PLANE_DISABLE``, becomes
  read-write. Bit p set removes plane p from both lanes' choice and from the
  tie-break; a write of 0xFFFF is ignored. After a core reset, software
  writes it before the first ``BOUND`` write.

The ports, the pins and their order, the outlines and the port lists of the
timing views are the same in both revisions, so the chip's floorplan and
routing serve both. In the grant partition's ECO abstract the wires that
now leave ``cfg_wdata[15:8]`` and a rerouted clock leaf beside ``core_clk``
change shapes inside the pin windows, not the pins. ``make handoff REV=eco``
holds the ECO layouts to the same pin tables and port checks. The ECO revision's sources are in
``build/eco/src/``, and its constraints are the base's files.

Pin order
---------

Each table lists a level's signal pins edge by edge, south and north edges
west to east and east and west edges south to north, with the position of
each pin's centre. A row that names a range of bits stands for pins of one
bus in bit order on one layer at an even pitch.

Top
~~~

.. include:: pins/csch_top.rst

Slice
~~~~~

.. include:: pins/csch_slice.rst

Grant partition
~~~~~~~~~~~~~~~

.. include:: pins/csch_grant.rst
