Setup margin for the planned changes, and the SRAM clock taps (cts-2 to route-3)
================================================================================

The planned ECOs need 150 ps of setup slack at SS on the slice's paths
through the bound compare and 60 ps on the grant partition's plane
selection, and route-1 left 24 and 26 ps there. Repair can't aim at one
group of paths, so each level got ``SETUP_SLACK_MARGIN`` at those values for
all of its paths. Repair after the tree reached it where it counts::

    slice  After repair: setup 83.6 ps, hold 1.5 ps     eco_path_wns_ps 187.1
    grant  After repair: setup 66.4 ps, hold -10.1 ps   eco_path_wns_ps 103.5

The same run (cts-2) moved each SRAM's clock buffer beside its leaf buffer,
to keep the wire from the tap short. That made the wire to the SRAM pin long
instead: the slice's bank 3 came 36 ps late, its clock pin slew reached
85.9 ps, and 13 pins broke the slew limit. cts-3 put the buffer back beside
the pin and chose its tap among the nets above the leaves by how far its
arrival lies from that of the leaf buffers' inputs, plus 1 ps for each um
from the tap's driver to the pin.

In the grant partition the margin then held back hold repair on the reset
paths into the SRAM enables, which also carry setup checks::

    [INFO RSZ-9488] 2 endpoints that miss hold take setup slack, which setup repair has to win back.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

route-2 adds a hold pass that may take the margin
(``repair_timing -hold -allow_setup_violations``) after the repair behind the
tree and again on the global routes, with repair_design after the second,
since two of its hold buffers broke the slew limit on long nets. Both levels routed clean, but sign-off's ``--only
slack,electrical,clocks`` run still found the grant partition 1.4 ps short::

    fail hold/func/FF: -0.001358 ns (at least 0), core_rst_n to counters[2].u_sram.u_macro/ce_in

route-3 read the constraints again on the global routes before the hold pass,
since the port budgets' reference register had been chosen on the tree's
placement estimate. The grant partition's final report then showed +0.6 ps.
Comparing the path into counters[3] on the global-route estimate and on the
extracted layout at FF shows where the 14.5 ps went:

================================  ===========  =========  =======
at FF (ps)                        global rte.  extracted  change
================================  ===========  =========  =======
port reference (input delay 0)    149.0        130.5      -18.5
SRAM clock pin                    176.3        149.7      -26.6
port to ce_in                     98.6         76.0       -22.6
hold slack                        15.0         0.6        -14.5
================================  ===========  =========  =======

The estimate gives the long reset wires more delay than the extraction does,
so a hold margin of 10 ps is not enough on these paths. That is taken up in
the grant partition's hold record.

================================  ========  ========  ========  ========
final, by the flow's extraction   route-2   route-2   route-3   route-3
                                  slice     grant     slice     grant
================================  ========  ========  ========  ========
setup WNS, SS (ps)                +75.8     +46.1     +75.6     +35.7
hold WNS, FF (ps)                 +11.2     -1.0      +7.6      +0.6
ECO paths, SS (ps)                +169.6    +76.1     +171.9    +73.8
cell area (um2)                   2,729.6   1,932.3   2,728.8   1,932.9
router markers                    0         0         0         0
================================  ========  ========  ========  ========

The ECO targets are met in route-2 and route-3, at 1% more cell area than in
route-1 in both levels. route-3 had no sign-off run. The ECO figure is
the worst path from the registers that each level's ``ECO_ROOM_REGISTERS``
names, which is how the placement report measures it too.
