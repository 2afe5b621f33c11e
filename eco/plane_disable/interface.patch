--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -266,6 +266,31 @@
 ``p`` in cycle ``q-1``. A choice therefore sees the grants chosen two or more
 cycles before it. ``L`` and ``P`` start at 0 after a core reset.
 
+Disabled planes. Let ``D`` be the value of ``PLANE_DISABLE`` that governs
+cycle ``q``, and let the enabled set ``E`` be the planes whose bit of ``D`` is
+0, or all 16 planes when ``D`` is 0xFFFF. Then:
+
+* lane 0 takes the plane of ``E`` with the smallest ``L[p]``, ties going to
+  the first plane of ``E`` at or after ``P``;
+* lane 1 makes the same choice among ``E`` less lane 0's plane when lane 0
+  chooses in cycle ``q``, and among ``E`` otherwise. When ``E`` holds lane 0's
+  plane alone, lane 1 takes that plane too, and ``W[p]`` then holds both
+  windows.
+
+``P`` advances and every ``L[p]`` drains as before, whatever ``D`` holds, so
+a disabled plane's load keeps draining to 0, and the windows chosen for it
+before it was disabled are still added. A disabled plane is never chosen
+while another plane is enabled. When every plane is disabled the register
+is ignored, because a lane can't refuse a pick that its slice has already
+counted.
+
+A write of ``PLANE_DISABLE`` whose configuration acknowledge is in cycle
+``a`` governs every choice made in cycle ``a`` or later. Choices before
+cycle ``a`` use the earlier value. Seen at the top's ports, every grant
+that is valid at a grant port after the write's write-done frame has left
+``ring_out`` obeys the new value, and every grant that was valid before the
+write frame entered ``ring_in`` obeyed the old one.
+
 With its lane ready and no older grant waiting in its lane, a grant whose
 plane was chosen in cycle ``q`` is valid at its ``gnt`` port in cycle
 ``q + 3``.
@@ -402,8 +427,8 @@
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
@@ -411,8 +436,8 @@
 0x20 to 0x2F   ``LOAD[p]``            RO      0          load of plane p
 =============  =====================  ======  =========  ==================================
 
-In the next revision ``PLANE_DISABLE`` becomes read-write: bit p set takes
-plane p out of both lanes' choice and out of the tie-break.
+``PLANE_DISABLE`` reads back the value last written. It is cleared by a core
+reset and kept by a ring reset. The section Plane choice gives its effect.
 
 Resets
 ------
