Worst paths at sign-off (route-7 partitions, top-route-4)
=========================================================

These are the worst setup and hold paths of each level as sign-off times
them, from ``signoff run signoff/LEVEL.toml --only slack,electrical,clocks``
on the layouts that the whole sign-offs passed (the partitions of route-7,
the top of top-route-4, rebuilt bit for bit at commit 6ec47af). Setup is at
SS and hold at FF, in the functional mode. The shift mode has the same hold
paths and far more setup slack. The flow's own final report now reads within
1 ps of these figures (see the correlation record).

Each level's worst setup path is a port path, and so is the worst hold
path of both partitions. Port budgets count from the mean
clock arrival of the level's registers, so a path into a clock gate or an
SRAM, whose clock pin sits away from that mean, keeps less of its budget
than a path into an ordinary register.

Slice
-----

=======  ========  ==========================  ==========================================  ================================
check    slack ps  from                        to                                          what limits it
=======  ========  ==========================  ==========================================  ================================
setup    +80.3     ``occ0_valid``              ``u_ingress.u_occ0.g_entry[2]``             port budget, clock gate timing
                                               ``.u_gate.u_icg/ENA``
hold     +8.0      ``occ0_data[2]``            ``u_ingress.u_occ0.g_entry[1]``             port budget, gated clock branch
                                               ``.entry[2]$_DFF_P_/D``
setup    +139.9    ``u_memory.g_bank[3]``      ``u_admission.compute_after[14]``           macro access
(inner)            ``.u_occupancy.u_macro``
hold     +9.9      ``u_pick_port``             ``u_admission.writeback_credit[5]/SI``      scan shift, no logic between
(inner)            ``.pick_data[12]``
=======  ========  ==========================  ==========================================  ================================

The setup path has two cells (the input buffer and an AND2) between the
port and the clock gate of an occupancy entry. The top's share of the
period leaves it 352.8 ps, and the gate's clock pin is on the trunk above
its own gated branch, so it is clocked 113 ps after the edge where the
reference register sits at 243 ps. With the gate's 65 ps setup time that
leaves +80.3 ps. The enqueue queue's four gates follow within 8 ps. No run
has worked on this path. It is 70 ps below the 150 ps that the throttle
change reserves, but the throttle does not touch it, and the flow read
+199.1 ps on the throttle paths in route-7.

The hold path runs from a report input, which may change right at the mean
clock arrival (the budget's minimum is 0), into an entry register behind its
clock gate. The gated branch clocks that register 11 ps after the reference
register, and two hold buffers make up the rest. Hold repair aims at 10 ps
on the global-route estimate. That estimate gave this endpoint 10.9 ps.

The worst register-to-register setup is a read of occupancy bank 3, whose
timing view is typical only and so derated by 10%. The SRAMs are clocked up
to 47 ps after the register mean at SS (the final report), which a read
pays for, and this one keeps +139.9 ps.

Grant partition
---------------

=======  ========  ==========================  ==========================================  ================================
check    slack ps  from                        to                                          what limits it
=======  ========  ==========================  ==========================================  ================================
setup    +22.1     ``core_rst_n``              ``counters[0].u_sram.u_macro/ce_in``        port budget against SRAM hold
hold     +4.9      ``core_rst_n``              ``counters[3].u_sram.u_macro/ce_in``        port budget against SRAM setup
setup    +96.5     ``u_config.plane[6]``       ``u_select.row[0].column[6]``               plane selection logic
(inner)            ``.rate[0]``                ``.stored.leads``
hold     +13.0     ``u_select``                ``u_select.plane_load[83]/SI``              scan shift, no logic between
(inner)            ``.plane_load[82]``
=======  ========  ==========================  ==========================================  ================================

Both worst paths are the reset port reaching the four sequence macros'
enables through gates alone. The port budget gives the top 70% of the
period, the SRAM needs 50 ps of setup at SS and 50 ps of hold at FF, and
the same gates serve both checks. At SS the path carries four hold buffers
(``hold3628``, ``hold3097``, ``hold5132``, ``hold5133``), about 90 ps,
which hold repair put in for FF. It is the path that the grant partition's
history turns on:

* route-1: hold missed by 8.8 ps at sign-off, with bank 1's clock 30 ps
  late from a far tap (the first route record).
* cts-2 to route-3: the SRAM clock tap chosen by arrival and distance, and
  the constraints read again on the global routes. Sign-off still missed by
  1.4 ps in route-2, and the comparison there showed 14.5 ps of hold lost
  between the global-route estimate and the extraction (the ECO margin
  record).
* route-4 and route-5: a hold margin of 20 ps took setup down to +6.1 ps and
  the plane selection to +33.5 ps. At 15 ps sign-off timing passed with
  +13.6 ps of hold (the grant partition's hold record).
* route-7: at 15 ps, +22.1 ps of setup and +4.9 ps of hold.

What is left to try is the fix that the hold record names: register the
reset at the partition's edge, as every other input is, which is an RTL
change after the freeze. The worst register-to-register setup runs from
the plane configuration into the plane selection, at +96.5 ps. The paths
from the selection's own registers, which the plane-disable change needs
60 ps on, have +117.8 ps. The worst output, ``gnt1_valid``, has +84.8 ps.

Top
---

=======  ========  ==========================  ==========================================  ================================
check    slack ps  from                        to                                          what limits it
=======  ========  ==========================  ==========================================  ================================
setup    +165.4    ``gnt0_ready``              ``u_grant_out0.u_queue.g_entry[3]``         port budget, logic depth,
                                               ``.u_gate.u_icg/ENA``                       clock gate timing
hold     +9.6      ``u_occ1_distribute``       ``...g_entry[0].value[1]$_DFF_P_/SI``       scan shift, clock skew
                   ``.g_slice[1].u_queue``
                   ``.u_queue.g_entry[1]``
                   ``.value[1]``
=======  ========  ==========================  ==========================================  ================================

The top's new layout, correl-2, has the same two worst paths at +166.3 ps
and +9.6 ps.

The setup path takes the dequeue engine's ready (530 ps of input delay)
through a hold buffer, a delay-cell input buffer (HB2xp67, 61 ps) and six
gates to the enable of a grant output queue's clock gate. That gate hangs
on a short branch of the top's tree and is clocked 365 ps after the edge,
against 475 ps at the reference register. Every top input port needs about
40 ps of hold delay behind the top's tree (the top route record), which is
why its input buffer is a delay cell. The paths across the partition row
are far from critical (+282.1 ps into the grant partition's inputs in flat
timing).

The hold path is a scan shift step between two entries of one distribution
queue. The two registers sit behind their own clock gates on neighbouring
leaves, and the capture side is clocked 36 ps later at FF, which the
reconvergence credit (24 ps) and the 8 ps uncertainty leave at +9.6 ps.
Hold repair aims at 10 ps on the global-route estimate, which gave this
endpoint 13.2 ps.

Flat timing
-----------

``make flat-timing`` on the same three layouts, with sign-off's netlists
and parasitics, passed with setup +91.9 ps at SS and hold +9.6 ps at FF.
Inside each partition copy it gives the same hold as the partition alone
(slice +9.9 ps, grant partition +13.0 ps on paths that start and end in the
copy), and the partitions' port paths are better flat than under their
budgets (+9.9 against +8.0 ps in the slice, +13.0 against +4.9 ps in the
grant partition), since the top's real drivers arrive later than the
budget's minimum of 0. The worst flat setup, +91.9 ps, is inside the grant
partition, against +22.1 ps alone under its budget.
