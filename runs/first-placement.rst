First placement of every level
==============================

Each partition ran from its synthesized netlist through floorplan, scan swap,
global placement, scan stitching, resizing and detailed placement
(``make place``), and the top on views written from the placed partitions
(``make place-csch_top``). Timing is at SS with ideal clocks, placement
parasitics, 5% OCV, 10% on the SRAMs and 35 ps uncertainty. The top's figures
rest on partition timing models from placed, not routed, databases, so they
are estimates.

==========  ===========  =====  ======  ======  =======  ======  =====
level       die (um)     util   cells   WNS ps  TNS ps   hold    SLVT
==========  ===========  =====  ======  ======  =======  ======  =====
csch_slice  52.65x173.1  45.96  17,706  +65.8   0        -2.7    3.8%
csch_grant  34.88x173.1  51.99  13,197  +23.4   0        0.0     12.7%
csch_top    363.0x214.4  35.95  19,917  +137.6  0        +14.2   1.3%
==========  ===========  =====  ======  ======  =======  ======  =====

Utilization is at the floorplan, with scan flops, over the core less the
macros (the top's is its hub). The slice's hold figure is before any hold
repair, on the write-back path into a count bank at FF.

Decisions
---------

The partitions' widths came out below the first cut (53.3 and 37.4 um),
because the measured cell areas with scan flops (2,071 and 1,557 um2) are
below the plan's first-cut figures. The top's outline follows from them at
10 um channels and 1.7:1: 360.9 x 212.2 um of core.

A fence around the slice's admission pipeline was tried and dropped: WNS fell
from +52 to +24 ps and the bound-compare paths from 136 to 79 ps, so the
placer is left free inside the logic column.

In the top's first placement, up to 250 port and repair buffers landed over
the partitions, and legalization moved them up to 171 um, which cost
-151.6 ps on a bus bit. Moving them into the fence of the cells they serve
before legalization brought the largest move down to 2.7 um.

The top's 18 core_clk chains would have held 332 flops each; the top now has
20 core_clk chains (78 scan ports in all).

Open after this run
-------------------

* Grant plane selection: +23.4 ps, under the 60 ps that the plane-disable
  change needs. The path is a ripple of full adders from a plane load into
  the pairwise compare.
* Slice bound compare: +139.5 ps, under the 150 ps that the throttle needs.
* The top's 20,600 placed cells are 1.7 times its estimate, about 2,700 of
  them repair buffers on the bus at its two strips.

The floorplan checks were each seen to fail once. On a copy of the slice's
placed DEF with one count bank turned from FN to E, the partition check
printed ``FAIL orientation ...: E, expected FN (MY), turned by 90 degrees``
and exited 1; a copy with a macro at N and a flop moved into a macro gap
failed on orientation, pin side and keep-outs; a missing DEF gave
``FAIL inputs``. On a copy of the top's DEF with an inverter moved into a
channel and ``thru_in[7]`` on M5, the top check printed
``FAIL channels ... lies in the channel at x 91.530`` and
``FAIL bus layer ... thru_in[7] is on M5`` and exited 1; a missing DEF or
LEF gave ``FAIL reading the inputs``.
