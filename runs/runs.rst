Runs
====

Each partition run is named in its record. WNS and TNS are setup at SS, hold
is the worst hold slack at FF, all in ps, from the stage's own parasitics
(placement estimates after the tree, the extraction once routed: the
router's own up to top-route-4, the kit's rules from the correl runs on).
Overflow counts global-route edges over their real capacity, with those over
the capacity adjusted for detailed routing in parentheses. DRC counts the
router's markers after detailed routing. Area is standard-cell area without
taps and fillers. Sign-off's own figures are in the records.

===============  ==========  =====  ======  ======  =====  ========  ===  ========
run              level       stage  WNS     TNS     hold   overflow  DRC  area um2
===============  ==========  =====  ======  ======  =====  ========  ===  ========
first-placement  csch_slice  place  +65.8   0       -2.7                  2,379.0
first-placement  csch_grant  place  +23.4   0       0.0                   1,797.0
cts-1            csch_slice  cts    +9.6    0       +15.1                 2,679.9
cts-1            csch_grant  cts    +14.5   0       +8.3                  1,883.9
route-1          csch_slice  final  +20.3   0       +11.8  0 (2)     0    2,703.9
route-1          csch_grant  final  +26.3   0       -3.1   0 (686)   0    1,919.5
cts-2            csch_slice  cts    +82.4   0       +0.9                  2,654.8
cts-2            csch_grant  cts    +66.1   0       -10.0                 1,889.8
cts-3            csch_slice  cts    +80.5   0       +1.1                  2,653.4
cts-3            csch_grant  cts    +63.4   0       -4.3                  1,875.3
route-2          csch_slice  final  +75.8   0       +11.2  not read  0    2,729.6
route-2          csch_grant  final  +46.1   0       -1.0   not read  0    1,932.3
route-3          csch_slice  final  +75.6   0       +7.6   0 (5)     0    2,728.8
route-3          csch_grant  final  +35.7   0       +0.6   0 (517)   0    1,932.9
route-4          csch_grant  final  +6.1    0       +15.1  0 (55)    0    1,942.4
route-5          csch_grant  final  +16.1   0       +15.1  0 (54)    0    1,915.8
route-6          csch_slice  final  +75.2   0       +7.6   0 (5)     0    2,728.8
route-6          csch_grant  final  +25.6   0       +14.6  0 (71)    0    1,926.6
route-7          csch_slice  final  +78.3   0       +7.8   0 (4)     0    2,860.5
route-7          csch_grant  final  +23.7   0       +6.0   0 (78)    0    1,835.0
first-placement  csch_top    place  +137.6  0       +0.4                  3,616
top-place-2      csch_top    place  +95.3   0       +0.3                  3,457
top-cts-1        csch_top    cts    -120.5  -5,411  +9.1                  4,551.5
top-cts-2        csch_top    cts    +129.9  0       +10.0                 3,772.7
top-route-1      csch_top    final  +188.2  0       +8.9   0 (21)    0    3,876.8
top-route-2      csch_top    final  +135.3  0       +9.5   0 (51)    0    3,768.1
top-route-3      csch_top    final  +180.5  0       +10.2  not read  0    3,849.5
top-route-4      csch_top    final  +164.7  0       +9.7   0 (1)     0    3,819.8
correl-1         csch_slice  final  +79.6   0       +7.9   0 (4)     0    2,860.5
correl-1         csch_grant  final  +21.9   0       +3.9   0 (78)    0    1,835.0
correl-2         csch_top    final  +166.3  0       +9.6   0 (1)     0    3,814.3
correl-3         csch_top    final  +102.8  0       +10.7  not read  0    3,879.3
top-hold         csch_top    final  +95.2   0       +7.8   0 (0)     0    3,685.5
eco-2            csch_slice  eco    +1.8    0       +9.8   not read  0    2,868.8
eco-2            csch_grant  eco    +6.2    0       +15.1  not read  0    1,877.9
eco-3            csch_grant  eco    +18.4   0       +7.8   not read  0    1,874.5
area-1           csch_slice  final  +59.0   0       +11.4  not read  n/r   not read
area-1           csch_grant  final  +3.8    0       +12.8  not read  n/r   1,857.7
area-1           csch_top    final  +78.5   0       +8.7   not read  n/r   3,681.1
area-2           csch_slice  final  +68.1   0       +10.2  not read  n/r   2,783.9
area-2           csch_grant  final  +11.7   0       +12.5  not read  n/r   not read
area-3           csch_grant  final  -20.2   n/r     +11.0  not read  n/r   1,814.5
area-3           csch_top    final  +104.4  0       +7.7   not read  n/r   3,613.0
area-4           csch_slice  final  +55.0   0       +9.4   not read  n/r   2,774.6
area-4b          csch_slice  final  +75.3   0       +10.3  not read  n/r   2,789.9
area-4c          csch_slice  final  -14.8   n/r     +0.2   not read  n/r   2,767.5
area-5           csch_grant  final  +21.9   0       +3.9   not read  n/r   1,835.0
area-6           csch_slice  final  +55.8   0       -1.5   not read  n/r   2,750.1
area-6b          csch_slice  final  +54.0   0       -6.6   not read  n/r   2,757.4
area-6c          csch_slice  final  +63.6   0       -4.5   not read  n/r   2,784.1
area-6           csch_top    final  +82.8   0       +8.6   not read  n/r   3,597.1
area-7           csch_slice  final  +55.0   0       +9.4   not read  0    2,774.6
area-7           csch_grant  final  +21.9   0       +3.9   not read  0    1,835.0
area-7           csch_top    final  +68.6   0       +6.8   not read  0    3,640.5
area-8           csch_slice  final  +55.9   0       +6.1   not read  0    2,747.8
area-8           csch_grant  final  +21.9   0       +3.9   not read  0    1,835.0
area-8           csch_top    final  +103.5  0       +6.2   not read  0    3,593.9
area-9           csch_top    final  +112.0  0       +6.3   not read  0    3,663.2
eco-4            csch_slice  eco    +1.7    0       +5.5   not read  0    not read
eco-5            csch_slice  eco    +19.5   0       +5.5   not read  0    2,756.3
===============  ==========  =====  ======  ======  =====  ========  ===  ========

The eco-2 rows are the ECO layouts on the routed partitions, and eco-3 the
grant partition's ECO laid out again by the ECO script of commit 9efa390
(the slice's ECO came out with the same DEF) (runs/eco.rst):
slack from the ECO script's last extraction, router markers and area from
sign-off's runs, since the ECO script reads no overflow.

The area rows are the runs of release 1.1 (runs/area.rst), each from the
final report of the commit that runs/area.rst names, at 4 threads: area-4,
area-4b and area-4c ran in scratch clones of commit 10d541e with the
slice's setup moves (4), a setup margin of 25 ps (4b) and the stock flow's
moves alone (4c); area-6b and area-6c in scratch clones of 7a7e7e9 with
hold margins of 15 and 18 ps. The grant partition's area-5, area-7 and area-8 rows
are its release 1.0.1 layout, built again byte for byte. area-8 is release
1.1's partitions, and area-9 its top, with the pins placed from the
integration pin table. eco-4 and eco-5 are the throttle on area-8's slice, before and after
the ECO's setup repair aimed at 10 ps (runs/eco.rst), with slack from the
ECO script's last extraction and area from sign-off; the grant partition's
ECO came out as eco-3. n/r is not read:
those runs' TNS, where setup failed, and router markers were not read
before the next run replaced the build.

Release 1.2's clean clone (runs/make-signoff.rst, release-5) laid out every
level of both revisions again, with the same routed and final DEF and GDS
as area-8's partitions, area-9's top and eco-3 and eco-5's ECO layouts, so
those rows stand for it. Release 1.3's clean clone (runs/make-signoff.rst,
release-6) gave the same DEF and GDS again.

Late change of release 1.4
--------------------------

The grant partition's trials lc-0 to lc-8 and the slice's ls-1 to ls-5
are in their own record (runs/late-change.rst), with the flow's final
slack and area in the columns above. lc-5 and ls-5 are the layouts that
ship, with this top:

===============  ==========  =====  ======  ======  =====  ========  ===  ========
run              level       stage  WNS     TNS     hold   overflow  DRC  area um2
===============  ==========  =====  ======  ======  =====  ========  ===  ========
lc-5             csch_grant  final  +15.3   0       +11.3  not read  0    1,858.8
ls-5             csch_slice  final  +48.8   0       +3.5   not read  0    2,724.7
late-top         csch_top    final  +65.1   0       +5.9   not read  0    3,622.6
===============  ==========  =====  ======  ======  =====  ========  ===  ========

Release 1.4's clean clone (runs/make-signoff.rst, release-7) built them
from commit 4223e92.

Grant partition of release 1.5
------------------------------

The grant partition's trials gb-1 to gb-32 are in their own record
(runs/grant-ceilings.rst). gb-32 ships, with the slice of release 1.4 and
this top, which the same flow settings laid out again on it:

===============  ==========  =====  ======  ======  =====  ========  ===  ========
run              level       stage  WNS     TNS     hold   overflow  DRC  area um2
===============  ==========  =====  ======  ======  =====  ========  ===  ========
gb-32            csch_grant  final  +11.7   0       +4.8   not read  0    1,813.6
gb-top           csch_top    final  +123.2  0       +8.8   not read  0    3,631.2
===============  ==========  =====  ======  ======  =====  ========  ===  ========

Release 1.5's clean clone (runs/make-signoff.rst, release-8) built them
from commit c97a3f4. The held clock nets' ECO trials (se-1 to se-5 and
gc-1 to gc-5) are in runs/eco.rst.

ECO trials of release 1.2
-------------------------

The grant partition's ECO was laid out 50 times on copies of its frozen
base in scratch folders, with the ECO script of the working tree at 4
threads (runs/eco.rst, Release 1.2). Each row names what it changes from
release 1.1's settings or from the row it cites. Rerouted and clock count
the nets whose DEF wiring changed against the base, as eco.rpt counts them;
sign-off is setup at SS / hold at FF and power, from ``signoff run --only
slack,power,goals`` on the trial's final DEF. Their logs were not kept.

=====  ============================================================  ========  =====  ========================================
run    change                                                        rerouted  clock  result
=====  ============================================================  ========  =====  ========================================
ge-1   release 1.1's script and settings                             3,697     17     release 1.1's DEF
ge-2   every wire held, M1 to M3 within 0.2 um of new cells          stopped          248 violations at obstructions
       cleared, obstructions for held nets' rules
ge-3   every wire held, M1 and M2 under new cells cleared            stopped          route gave up, 5,608 violations
ge-4   every wire held                                               stopped          DRT-0073 on 11 pins
ge-5   new nets over 20 um on M5 and M6, nothing held                4,140     27
ge-6   ge-5 with every wire held                                     stopped          route gave up, 9,475 violations
ge-7   new nets over 10 um on M4 to M6, nothing held                                  stopped by hand, not converging
ge-8   ge-3, held wires in violations set free (4 passes)            1,142     10
ge-9   ge-8, 0.1 um round new cells cleared                          1,246     11
ge-10  new cells padded by 2 sites, nothing held                     3,354     19
ge-11  ge-10 and ge-8                                                1,187     11
ge-12  ge-8, M1 and M2 within 0.05 um of new pins cleared            1,174     9
ge-13  ge-12 and ge-5                                                stopped          no pass gained
ge-14  ge-8, M1 to M3 over new pins cleared                          1,194     10
ge-15  ge-8, M1 and M2 over new pins cleared                         1,150     10
ge-16  ge-12, no layer taken in the global route                     stopped          10,117 violations
ge-17  ge-12, half of each layer taken                               1,161     9
ge-18  ge-12, new cells padded by 1 site                             1,174     10
ge-19  ge-12, those wires left free, not cleared                     stopped          43 nets in violations after 6 passes
ge-20  ge-19, 0.2 um and M1 to M3                                    1,727     10
ge-21  ge-19, base cells locked during the route                                      stopped by hand, not converging
ge-22  ge-15 and ge-5, base cells locked during the route            stopped          no pass gained
ge-23  ge-15, half of each layer taken, base cells locked during     1,044     9
       the route
ge-24  ge-23 with new nets over 30 um on M4 to M6                    stopped          no pass gained
ge-25  ge-15, base cells locked during the route                     1,150     10
ge-26  ge-23, setup repair aimed at 20 ps                            1,043     9
ge-27  ge-26, 0.7 of each layer taken                                1,075     10
ge-28  ge-26, new cells padded by 1 site                             1,077     11
ge-29  ge-26, new cells strongest only over 30 um                    1,065     12
ge-30  ge-26 without the locks during the route                      1,043     9      ge-26's DEF
ge-31  ge-30 built by make                                           1,043     9      sign-off +15.9 / +6.5 ps, 18.513 mW
ge-32  ge-30, nothing cleared, DRT-0073 sets free the wires over                      stopped by hand, 17 violations stuck
       its pins
ge-33  ge-30, wires over new pins left free, not cleared             1,021     9      13 cells moved
ge-34  ge-33, base cells locked in repair round 1                    990       9
ge-35  ge-34 settings as committed                                   990       9      ge-34's DEF
ge-36  ge-35 built by make                                           990       9      sign-off +16.7 / +6.3 ps, 18.510 mW
ge-37  ge-35, scripts cleaned                                        990       9      ge-35's DEF
ge-38  ge-35, a quarter of each layer taken                          1,557     9
ge-39  ge-35, new cells strongest only over 30 um                    1,393     10     303 cells added
ge-40  ge-35, setup repair aimed at 10 ps                            991       9      sign-off +16.7 / +6.4 ps, 18.510 mW
ge-41  ge-39 and ge-40                                               1,392     10     304 cells added
ge-42  ge-35, obstructions for held nets' rules on M4 to M6          stopped          violations left after 12 passes
ge-43  ge-42 on M2 to M6                                                              stopped by hand, not converging
ge-44  ge-35, nets with a rule left free                             1,120     12     sign-off +18.5 / +10.3 ps, 18.508 mW
ge-45  ge-42, obstructions spaced as least-width wires                                stopped by hand, over 3,000 violations
                                                                                      after 5 passes
ge-46  ge-45 on M1 to M6                                                              stopped by hand, not converging
ge-47  ge-44, those nets routed first                                1,120     12     ge-44's DEF
ge-48  ge-35, new nets routed first                                  998       9      sign-off +17.5 / +5.3 ps, 18.516 mW
ge-49  ge-48 without timing                                          1,314     10
ge-50  ge-35 with the committed script                               990       9      ge-35's DEF
=====  ============================================================  ========  =====  ========================================
