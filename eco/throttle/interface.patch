--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -137,21 +137,77 @@
 
 With ``bound`` the slice's ``BOUND`` register, the destination's budget is
 ``budget = bound - (granted - released)``, taken as a signed 16-bit number and
-as 0 when negative. The destination is eligible while ``backlog > 0`` and
-``budget > 0``. A pick of a destination grants
-``window = min(backlog, budget, 64)`` and adds the window to ``granted`` and
-to its sequence number, and subtracts it from ``backlog``.
+as 0 when negative. This revision throttles admission: it holds 8 cells of
+every bound in reserve, and it admits a destination only when the pick's
+whole window fits under the bound. The destination's pending window is
+``pending = min(backlog, 64)``, the window that its next pick grants while
+its counts stay as they are. The destination is eligible while
+``backlog > 0`` and either
+
+* ``budget >= pending + 8``, or
+* ``granted - released = 0`` and ``budget >= 9``.
+
+A pick of a destination grants ``window = min(backlog, 64, budget - 8)``,
+with the counts that the pick sees, or nothing when ``budget`` is 8 or less.
+It adds the window to ``granted`` and to its sequence number, and subtracts
+it from ``backlog``. The budget compares hold no wrap, because the budget is
+never negative and the pending window is at most 64. In this revision
+``credit`` holds the budget that the destination's last update left above
+the 8-cell reserve, and 0 when its budget was 8 or less.
 
 The invariant that the block keeps for every destination at every cycle is
 ``granted - released <= bound``, with ``released`` the newest released count
-accepted at the occupancy ports. It holds as long as ``bound`` is not
+accepted at the occupancy ports, and every grant leaves
+``granted - released <= bound - 8``. Both hold as long as ``bound`` is not
 lowered. A lowered bound stops new grants of the destinations that are over
-it until enough cells are released.
+it until enough cells are released. With a bound of 8 or less no destination
+is eligible.
+
+A destination whose pending window doesn't fit under the bound with 8 cells
+to spare is not eligible and gets no part of that window. It waits until
+released cells or a raised bound make room, and then takes its whole
+pending window. A destination with no cells outstanding is eligible
+whatever its backlog, and takes ``min(backlog, 64, bound - 8)``, so that a
+backlog above ``bound - 8`` never waits for releases that can't come. A
+pick's window is smaller than the pending window that made the destination
+eligible only when an enqueue report was applied between the choice and the
+pick's compute (the window then grows, up to ``budget - 8``) or a ``BOUND``
+write lowered the bound. A pick grants nothing only after a lowered bound,
+as in the base revision.
+
+For example, with a bound of 100 and a backlog of 60:
+
+=====================  ======  ===========================  =====================
+granted - released     budget  outcome                      base revision
+=====================  ======  ===========================  =====================
+31                     69      eligible, a pick grants 60   grants 60
+32                     68      eligible, a pick grants 60   grants 60
+33                     67      not eligible                 grants 60
+=====================  ======  ===========================  =====================
+
+With a bound of 40 and a backlog of 33 and nothing outstanding, a pick
+grants 32 cells. The destination then has a budget of 8 and waits for its
+first released cell, after which a pick grants the last cell.
+
+Each stage of the admission pipeline takes the pending window and the budget
+from the counts that it works on:
+
+=====================================  ==============================================
+operation                              counts in the compare
+=====================================  ==============================================
+a report's update                      ``backlog`` and ``granted - released`` after
+                                       the report is applied
+a pick's compute                       the counts forwarded to the pick, which give
+                                       its window
+the pick's own eligibility update      ``backlog - window`` and
+                                       ``granted + window - released``
+a refresh                              the counts as the refresh reads them
+=====================================  ==============================================
 
-The next revision's throttle takes the pick's window and an 8-cell headroom
-into the compare: a destination will then be eligible only while
-``(granted - released) + min(backlog, 64) + 8 <= bound``. The grant format,
-ports and registers do not change.
+Between the pick that chooses a destination and that pick's compute, the
+destination's eligibility bit stays clear, so no second pick counts the
+same backlog. No pipeline stage is added, so the timing rules below hold
+unchanged. The grant format, the ports and the registers do not change.
 
 Round-robin pick. Each slice picks at most once every two cycles. The
 slice keeps a pointer. A pick takes the first eligible destination after the
