--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -148,10 +148,59 @@
 lowered. A lowered bound stops new grants of the destinations that are over
 it until enough cells are released.
 
-The next revision's throttle takes the pick's window and an 8-cell headroom
-into the compare: a destination will then be eligible only while
-``(granted - released) + min(backlog, 64) + 8 <= bound``. The grant format,
-ports and registers do not change.
+Throttle. This revision holds 8 cells of every bound in reserve and never
+cuts a window at the bound. The destination's pending window is
+``pending = min(backlog, 64)``, the window that its next pick will grant, and
+its headroom is ``headroom = bound - (granted - released) - pending - 8``,
+computed modulo 2^16 and taken as a signed 16-bit number. The destination is
+eligible while ``backlog > 0`` and ``headroom >= 0``. A pick grants
+``window = pending`` when the headroom found with the counts that the pick
+sees is at least 0, and grants nothing otherwise. The budget, and the
+``credit`` that is written with it, are as above.
+
+A destination within 8 cells of its bound in this sense (a headroom below 0)
+is not eligible and is never granted a part of its pending window. It waits
+until released cells or a raised bound bring its headroom back to 0 or
+above, and it is then granted its whole pending window. With a bound of 8 or
+less no destination is eligible. As long as the bound is not lowered, every
+grant leaves ``granted - released <= bound - 8``.
+
+For example, with a bound of 100 and a backlog of 60:
+
+=========================  ========  =======================================
+granted - released         headroom  outcome
+=========================  ========  =======================================
+31                         1         eligible; a pick grants 60 cells
+32                         0         eligible; a pick grants 60 cells
+33                         -1        not eligible, nothing is granted
+=========================  ========  =======================================
+
+The base revision grants 60, 60 and 60 cells in these three cases (a budget of
+69, 68 and 67).
+
+Each stage of the admission pipeline takes the pending window from the counts
+that it works on:
+
+=====================================  ==============================================
+operation                              pending window and counts in the compare
+=====================================  ==============================================
+a report's update                      ``min(backlog, 64)`` and ``granted - released``,
+                                       both after the report is applied
+a pick's compute                       ``min(backlog, 64)`` with the counts forwarded
+                                       to the pick; this pending window is the
+                                       pick's window when the headroom is 0 or above
+the pick's own eligibility update      ``min(backlog - window, 64)`` and
+                                       ``granted + window - released``
+a refresh                              ``min(backlog, 64)`` and ``granted - released``
+                                       as the refresh reads them
+=====================================  ==============================================
+
+Between the pick that chooses a destination and that pick's compute, the
+destination's eligibility bit stays clear, as in the base revision, so no
+second pick counts the same backlog. Reports for the destination that are
+applied in that time reach the pick's compute by forwarding, and the pick
+uses them. No pipeline stage is added, so the timing rules below hold
+unchanged. The grant format, the ports and the registers do not change.
 
 Round-robin pick. Each slice picks at most once every two cycles. The
 slice keeps a pointer. A pick takes the first eligible destination after the
