--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -286,6 +286,38 @@
 ``p`` in cycle ``q-1``. A choice therefore sees the grants chosen two or more
 cycles before it. ``L`` and ``P`` start at 0 after a core reset.
 
+Disabled planes. Let ``D`` be the value of ``PLANE_DISABLE`` that governs
+cycle ``q``, and let the enabled set ``E`` be the planes whose bit of ``D`` is
+0 (never empty). Then:
+
+* lane 0 takes the plane of ``E`` with the smallest ``L[p]``, ties going to
+  the first plane of ``E`` at or after ``P``;
+* lane 1 makes the same choice among ``E`` less lane 0's plane when lane 0
+  chooses in cycle ``q``, and among ``E`` otherwise. When ``E`` holds lane 0's
+  plane alone, lane 1 takes that plane too, and ``W[p]`` then holds lane 0's
+  window alone. The choice is forced while one plane is enabled, so its load
+  is not needed for it, and counting one window keeps the load's sum as
+  wide as in the base revision.
+
+``P`` advances and every ``L[p]`` drains as before, whatever ``D`` holds, so
+a disabled plane's load keeps draining to 0, and the windows chosen for it
+before it was disabled are still added. A disabled plane is never chosen.
+Because ``P`` still steps through all 16 planes, a tie goes more often to
+the first enabled plane after a run of disabled ones (with planes 0 and 1
+alone enabled and equal loads, plane 0 wins 15 ties of 16).
+
+A write of ``PLANE_DISABLE`` whose configuration acknowledge is in cycle
+``a`` governs every choice made in cycle ``a`` or later. Choices before
+cycle ``a`` use the earlier value. Seen at the top's ports:
+
+* every grant that was valid at a grant port before the write frame
+  entered ``ring_in`` obeys the earlier value;
+* a grant that is valid 32 or more cycles after the write-done frame has
+  left ``ring_out``, with its lane ready in each of those cycles, obeys the
+  new value, until the frame of a later write enters ``ring_in``;
+* grants in between may obey either value, because grants chosen before
+  the write can wait in the lane's queues while the lane is not ready.
+
 With its lane ready in cycles ``q`` to ``q + 2`` and no older grant waiting
 in its lane, a grant whose plane was chosen in cycle ``q`` is valid at its
 ``gnt`` port in cycle ``q + 3``.
@@ -370,7 +402,10 @@
                                                        new bound; the refresh updates the
                                                        rest
 two lanes choosing a plane in one cycle                lane 0 first, then lane 1 without
-                                                       lane 0's plane
+                                                       lane 0's plane, unless that is the
+                                                       only enabled plane
+a ``PLANE_DISABLE`` write and a plane choice           the choice in the acknowledge cycle
+                                                       uses the new value
 a ring access during a core reset                      returns the true value or an abort
                                                        frame, never cleared data
 a ring frame for a node that is busy                   passed on as a busy frame
@@ -503,8 +538,8 @@
 =============  =====================  ======  =========  ==================================
 0x00 to 0x0F   ``DRAIN[p]``           RW      0x0080     bits 7:0 drain of plane p in 1/16
                                                          cell a cycle; bits 15:8 read 0
-0x10           ``PLANE_DISABLE``      RO      0          reserved for the plane-disable
-                                                         register of the next revision
+0x10           ``PLANE_DISABLE``      RW      0          bit p set takes plane p out of
+                                                         the plane choice
 0x11           ``STATUS``             RO      1          bit 0 memory sweep running
 0x12 to 0x15   ``SLICE_CELLS[k]``     RO      0          cells granted for slice k, mod 2^16
 0x16           ``LANE0_GRANTS``       RO      0          grants on lane 0, modulo 2^16
@@ -512,8 +547,13 @@
 0x20 to 0x2F   ``LOAD[p]``            RO      0          load of plane p
 =============  =====================  ======  =========  ==================================
 
-In the next revision ``PLANE_DISABLE`` becomes read-write: bit p set takes
-plane p out of both lanes' choice and out of the tie-break.
+``PLANE_DISABLE`` reads back the value last written since the last core
+reset. A write of 0xFFFF, which would disable every plane, is answered with
+write done and leaves the register as it was, so at least one plane is
+always enabled. A core reset clears the register and a ring reset keeps it.
+After a core reset, software writes ``PLANE_DISABLE`` and waits for its
+write-done frame before the first ``BOUND`` write, so that no grant reaches a
+disabled plane. The section Plane choice gives the register's effect.
 
 Counters count an event at a point inside the block, not at the port
 transfer, so a read taken while traffic flows can lead or lag the ports. A
