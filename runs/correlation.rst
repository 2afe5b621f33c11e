Correlation of the flow's timing with sign-off (correl-1 to correl-3)
======================================================================

Until now the flow closed each level with margins that stood in for a
correlation with sign-off: 10% of the slew limit and 10 ps of hold (15 ps in
the grant partition) in repair, and a 25% slew margin in the top's ECO. This
record compares the flow's timing with sign-off's on the same pins, finds
what makes each difference, fixes what lies in the flow, and derives each
margin from what remains.

Each level's layout was timed by sign-off with ``signoff run
signoff/LEVEL.toml --only slack,electrical,clocks`` (its own ``--out``
folder) and by the flow with ``make correlate-LEVEL``, which writes every
endpoint's worst slack, the cell input slews and the far-load slew of each
net across the partition row, in both modes. It times a stage's own
estimate, the router's SPEF or a SPEF file. ``scripts/correlate.py`` then
sets the two beside each other on sign-off's worst endpoints and pins, and
gives the residual at the endpoints where the estimate that repair works
on stands near its margin. For the slice, with sign-off's run in
``build/so-csch_slice``::

    make correlate-csch_slice
    python3 scripts/correlate.py csch_slice --signoff build/so-csch_slice \
      --run final-spef --run grt-estimate --residual grt-estimate \
      --slews grt-estimate final-spef

The script stops with ``CORRELATE ERROR`` and exit 1 on a missing report
or a line that it can't read (seen once each, with a wrong sign-off folder
and a malformed line). The partitions are those of route-7 and the top
that of top-route-4, all three rebuilt bit for bit from commit 6ec47af
(correl-1).

Results
-------

Worst slack and slew in ps, functional mode, setup and slew at SS and hold
at FF. "Before" is the flow's final report as it stood (the router's SPEF,
both corners in one session), "after" the same layout in the new final
report. The last column is the top's new layout (correl-2, below) against
its own sign-off run.

=========================  ==========  ==========  ===========  ==========
figure                     slice       grant       top          top
                           route-7     route-7     top-route-4  correl-2
=========================  ==========  ==========  ===========  ==========
setup, flow before         +78.3       +23.7       +164.7
setup, flow after          +79.6       +21.9       +166.3       +166.3
setup, sign-off            +80.3       +22.1       +165.4       +166.3
hold, flow before          +7.8        +6.0        +9.7
hold, flow after           +7.9        +3.9        +9.6         +9.6
hold, sign-off             +8.0        +4.9        +9.6         +9.6
worst slew, flow before    251.7       288.5       227.4
worst slew, flow after     247.3       269.9       254.3        300.1
worst slew, sign-off       246.9       270.0       254.3        300.1
=========================  ==========  ==========  ===========  ==========

On each layout the flow's final report now reads within 1.0 ps of sign-off
at every worst figure, and never better than sign-off by more than 0.9 ps
on sign-off's 200 worst endpoints of any mode and corner. The slews agree to
0.4 ps at sign-off's worst pin. On the top's 552 to 582 nets across the
partition row, sign-off's extraction reads on average 11.5% more far-end
slew than the router's, and up to 21% on the slow ones (net6101, 200.0 ps
by the router against 241.6 ps). The shift mode gives the same hold paths
and agrees as closely.

Causes
------

Extraction. The flow's final figures and the top's slew ECO came from the
router's own extraction by the platform's rules. Net for net, sign-off's
extraction of the slice has 12% less capacitance and 2% more resistance
than the router's, and on the long M7 nets across the top's partition row
the resistance decides the far-end slew. The flow now extracts the final
DEF in OpenROAD with the platform's rules, as sign-off does, and that SPEF
equals sign-off's net for net at all three levels. OpenROAD's extractor
takes its via resistance from the technology LEF, which has none, so it
would halve the nets' resistance: the platform's own via values are set on
the cut layers first (``flow/scripts/extract.tcl``).

Corners loaded together. The port budgets count from the register whose
clock arrival lies nearest the mean. With both corners in one session the
budget procedure picks the register nearest at both, and sign-off, which
loads one corner a session, picks its own at each. The grant partition's
reset paths then read 3.2 ps better at SS in the flow than at sign-off. The
final report now runs a session a corner and merges the two.

Case analysis. Under ``set_case_analysis`` on ``scan_en`` the timer starts
the scan enable tree from an ideal slew, which sign-off's electrical check
does not do. The partitions' slew repair and the reports already free the
port. The top's slew ECO did not, and now does.

Layer resistance. The global-route estimate, which hold and slew repair
work on, takes the platform's ``set_layer_rc`` values. Against the minimum
width resistance in the platform's extraction rules these are 56% high on
M2, 16% on M3, 13% on M4, 2% on M5 and right on M6 and M7. A least-squares
fit of each net's extracted resistance to its routed length by layer, with
a count of its vias, lands near the rules (M2 29 to 35 ohm/um at the three
levels against the rules' 30 and the platform's 46, vias 16.9 ohm against
the platform's 17.2). The estimate reads slow accordingly: setup at the
worst endpoint 14.3 ps worse than sign-off in the slice, 12.5 ps in the
grant partition and 5.5 ps at the top, and hold 1 to 3 ps better on
average. Giving the top's estimate the rules' resistance made its layout worse
(correl-3, below), so every level keeps the platform's values.

Looked at and not a cause here: the clock gates' enable condition in the
kit's Liberty, which sign-off's copy of the sequential libraries leaves
out. No gate here has its enable held at 1, and the flow times exactly as
many endpoints as sign-off in both modes (5,502 in the slice, 3,790 in the
grant partition). Nothing was left to the clock at the tree's root either:
once the parasitics and the corners agree, the worst slacks agree too.

What remains between the final report and sign-off is at most 1.0 ps at
the grant partition's reset path into ``counters[3]``, where the flow reads
3.9 ps of hold against sign-off's 4.9, on the safe side. The flow's timer
and sign-off's pick different reference registers for the port budget,
both at the mean (``u_buffer1.slot[0].held[34]`` and
``u_lane0.write_data[36]``), and their early clock arrivals at FF differ by
0.9 ps.

The top's new layouts
---------------------

correl-2. With the ECO on the kit's extraction and a 5% margin (304 ps),
``make final-csch_top`` rebuilt the top from its floorplan. The ECO found
one load over 304 ps and buffered its net at the row's edges::

    Slew ECO: 1 loads over 304 ps
    Slew ECO: rebuffer2054/A on net5668, the row's span between two buffers at its edges
    Slew ECO: 0 loads over 304 ps after the ECO

top-route-4 took 16 nets and 32 buffers at 240 ps on the router's
extraction. The layout has 25,658 cells against 25,688. Its sign-off run
passed slack, electrical and clocks, with setup +166.3 ps, hold +9.6 ps and
the worst slew 300.1 ps (``rebuffer3473/A``, on a net across the row). The
flow's final report gave the same three figures. Flat timing of the three
levels (``make flat-timing`` on the three sign-off runs) passed with setup
+91.9 ps and hold +9.6 ps.

correl-3. The top's estimate then took the extraction rules' resistance
on M2 to M7 (``layer_rc.tcl``) and the top was rebuilt. It came out worse
and was taken back, with no sign-off run. The tree grew by 65 ps at SS
(mean insertion 516 ps against 451), repair added 959 cells, and setup fell
to +102.8 ps:

==============================  ==========  ==========
top, flow's final report        correl-2    correl-3
==============================  ==========  ==========
setup, SS (ps)                  +166.3      +102.8
hold, FF (ps)                   +9.6        +10.7
cells                           25,658      26,617
cell area (um2)                 3,814.3     3,879.3
setup, estimate less final      -6.4        -13.5
hold lost, estimate under 20    8.6         7.2
slew growth, estimate 200-240   16%         36%
==============================  ==========  ==========

The hold and slew rows set the global-route estimate against the kit's
extraction of the final layout, at FF over the endpoints under 20 ps and
at SS over the pins that the estimate put at 200 to 240 ps. The estimate's
hold came 1.4 ps closer, but its setup and its slews matched the
extraction worse than before, which suggests that the platform's
capacitance was fitted together with its own resistance. And 26,617 cells
would take all copies to 130,193 placed cells, over the 129,800 that the
cell target allows. The top keeps the platform's values. A set of layer values
fitted as a whole to the kit's extraction is left open.

Margins
-------

Each margin is derived from the residual between what the flow sees where
it repairs and what sign-off reads on the routed layout. Hold repair works
on the global-route estimate, so its residual is the estimate's hold less
sign-off's, at FF, over the endpoints that the estimate puts under 20 ps.
Flat timing lost nothing inside the partition copies: their inner paths
have the same hold flat as alone (slice +9.9 ps, grant partition +13.0 ps),
and their port paths are better flat than under their budgets.

=========================  ==============  ===========================================  =========  ============
setting                    where           residual                                     derived    now
=========================  ==============  ===========================================  =========  ============
HOLD_SLACK_MARGIN          partitions      4.7 ps at most, slice (803 endpoints)        5 ps       10 ps
HOLD_SLACK_MARGIN          grant           12.4 ps at the reset path into ``ce_in``,    13 ps      15 ps
                                           3.2 ps elsewhere (383 endpoints)
HOLD_SLACK_MARGIN          top             9.3 ps at most (1,849 endpoints), 8.7 ps     10 ps      10 ps
                                           on correl-2
slew margin, global        partitions      8% growth at most on pins estimated at       8%         25%
routes (grt_repair.tcl)                    200 to 240 ps, 42% on one pin from 191 ps
slew margin, global        top             16% growth at most on pins estimated at      14%        25%
routes                                     200 to 240 ps (top-route-4)
SLEW_MARGIN                all             superseded by the pass on the global routes  none       10%
TOP_ECO_SLEW_MARGIN        top             0.0% at sign-off's worst pin (correl-2),     5%         5%
                                           0.2% in the slice
SETUP_SLACK_MARGIN         slice, grant    ECO reserves, not correlation margins        none       150, 60 ps
=========================  ==============  ===========================================  =========  ============

The partitions' hold and slew margins stay where they were, above what the
residuals ask, because changing them would move the frozen layouts. The
slice's 10 ps also covers the 4 to 6 ps that flat timing has lost inside
blocks on other ASAP7 tops, which this top did not show. The slew ECO's 5%
covers the wires that it routes again next to the nets it leaves alone,
which correl-2 did not show either. The setup reserves were left as they
are. The estimate reads setup 5 to 14 ps worse than sign-off at the worst
endpoints, so the reserves are met with that much to spare on the routed
layouts.

Layouts
-------

The partitions' layouts did not move. After every change of this record
both rebuilt bit for bit (their final DEFs equal the ones sign-off read).
The top moved once, to correl-2 (the ECO on the kit's extraction, with the
scan enable free and a 5% margin). correl-3 was taken back.

Not checked
-----------

Only slack, electrical and clocks were run on correl-2, not a whole
sign-off, so IR drop, routing, the decks and the project's own target
checks are not checked on it. The README's figures stay those of
top-route-4's whole sign-off until one runs. correl-3 had no sign-off run
at all. The global-route estimate keeps the platform's layer values. The
partitions' timing views for the top are still written from the router's
extraction, so the top's own sign-off times the partitions' boundaries on
it. Flat timing, which reads sign-off's parasitics for every level, is the
check across them, and it passed.
