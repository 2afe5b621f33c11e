CSCH plan
=========

CSCH is the credit scheduler of the fabric ingress chip. The queue manager
reports the cells that it adds to each virtual output queue, fabric receive
reports how many cells each destination's reorder buffer has received and
released, and the scheduler hands grants to the dequeue engine. A grant lets
the dequeue engine send up to 64 cells of one destination on one of the 16
fabric planes, numbered from a base sequence number. Because each
destination's cells are sprayed over all planes, egress must reorder them,
and the scheduler keeps the reordering within a programmed bound: it grants a
destination only while the cells granted and not yet released stay within
the bound. The block also carries a neighbour's 512-bit bus from its north
edge to its south edge.

This page is the specification's main part: levels, pipelines, memories,
clocks, resets, scan, floorplan and power grid. The ports, formats, registers
and every rule that a test checks are in the interface page. The plan's
review is in the design review page.

Levels
------

=================  ===========  ================  ==============  =========
level              module       instances         clocks          estimate
=================  ===========  ================  ==============  =========
slice              csch_slice   u_slice0 to 3     core_clk        22,000
grant partition    csch_grant   u_grant           core_clk        18,000
top                csch_top                       core_clk,       12,000
                                                  ring_clk
=================  ===========  ================  ==============  =========

The slice and the grant partition are hardened and placed as macros at the
top. The slice is one layout placed four times, so it is instantiated without
parameter overrides, and its size is set by the default of
``DESTS_PER_SLICE`` (planned 1,024, accepted 768 to 1,024). The estimates add
up to 4 x 22,000 + 18,000 + 12,000 = 118,000 placed cells.

Cell count
----------

The estimates above were made before synthesis. The layouts place more cells
at the top and fewer in the grant partition, so each level's placed count is
split here by what its cells do. Function is the synthesized logic with its
registers and clock gates, scan the scan enable's buffer tree, clock tree
the tree's buffers (with the delays in front of the partitions' clock pins),
hold the cells of hold repair, and repeaters the port buffers and the
buffers of slew, load and setup repair. Tap, fill and decap cells are left
out. ``make cell-makeup`` prints the table from the final layouts, here
release 1.1's (runs/area.rst, area-8 and area-9, commit dec5c0f; release
1.0.1's figures are in runs/area.rst).

==========  ========  =======  ========  ====  ==========  =====  =========  ======
level       estimate  placed   function  scan  clock tree  hold   repeaters  spares
==========  ========  =======  ========  ====  ==========  =====  =========  ======
csch_slice  22,000    20,982   18,546    76    210         603    1,475      72
csch_grant  18,000    13,968   11,283    67    92          729    1,725      72
csch_top    12,000    22,178   15,125    285   461         2,051  4,256      0
all copies  118,000   120,074  100,592   656   1,393       5,192  11,881     360
==========  ========  =======  ========  ====  ==========  =====  =========  ======

The slice came out under its estimate and the grant partition synthesized
to 11,255 cells against its 18,000. The top's 12,000 covered its function
logic alone, which synthesized to 15,131, and on top of that the top
carries 1,472 port buffers, 2,784 repair buffers and 2,051 hold cells. Most
of its hold cells sit behind the input ports. Their delays count from the
mean clock arrival, and the 5% derates then fall on the whole tree at both
ends of the path, about 35 ps at FF. Release 1.1 took 6,824 cells out of
release 1.0.1's 126,898, most of them buffers that the timing-driven placer
had kept and hold chains built of buffers alone (runs/area.rst).

Each late change adds or resizes at most 300 cells, and the slice's change
is placed four times, so the changes can add up to 1,500 cells in all
copies. With that room, the corrected estimates are:

==========  ========  =========
level       estimate  corrected
==========  ========  =========
slice       22,000    22,700
grant       18,000    14,300
top         12,000    23,400
all copies  118,000   128,500
==========  ========  =========

The target stays at about 118,000 placed cells. The target check reads that
as 10% either way, up to 129,800, so the corrected total leaves 1,300 cells
in hand. Both revisions are held to at most 121,000 placed cells in all
copies, as near 118,000 as the causes allow. The design places 120,110 in
the base revision (4 x 21,050 + 13,682 + 22,228) and 120,702 in the ECO
revision.

Data flow
---------

A destination is a 12-bit number. Bits 11:10 select the slice, and bits 9:0
are the local index inside it. Reports flow from the west (enqueue) and east
(occupancy) pins along the south hub to the slice that owns the destination.
Each slice admits its destinations and sends picks back to the hub, where the
merge puts slices 0 and 1 on lane 0 and slices 2 and 3 on lane 1. The grant
partition numbers each pick, chooses its plane and formats the grant, and the
hub's output queues drive the grant ports on the south edge.

Slice
-----

Memories. Each slice owns four 256x64 count banks and four 256x32
occupancy banks. Bank b holds the local indices whose bits 1:0 equal b, at
word index[9:2].

=================  ================  =========================================
macro              bits              field
=================  ================  =========================================
fakeram_256x64     15:0              backlog
                   31:16             credit, the budget at the last update
                   47:32             in-flight, granted less arrived
                   63:48             granted, cumulative
fakeram7_256x32    15:0              arrived, cumulative
                   31:16             released, cumulative
=================  ================  =========================================

Every update writes both words whole. The admission reads back backlog,
granted and released, and arrived only to derive in-flight. In-flight and
credit are written and never read, and no register shows them, so we keep
them as fields of the word that this revision does not use. Verification
can't see them either: a fault confined to arrived, in-flight or credit
changes no port and no register.

Banks 0 and 2 are read on even cycles and written on odd ones, banks 1 and 3
the reverse, so a read never meets a write and each bank takes one
read-modify-write every two cycles. The pipeline issues at most one operation
a cycle, each in the slot of its bank's parity.

Operations. Three kinds of operation use the admission pipeline: a pick from
the eligibility vector, a report (enqueue or occupancy), and a refresh after
a bound change. Each reads its destination's count and occupancy words,
forwards from every older operation still in flight to the same word,
computes the new counts and eligibility, and writes back from a write-back
register three edges after the read. The eligibility bit is updated with the
write-back.

Pick. The eligibility vector holds one bit a destination. Its round-robin
pick takes two pipelined cycles and clears the winner's bit as it picks, so
the next pick, two cycles later, sees the cleared bit and, through
forwarding, the previous pick's counts. That gives the slice's limit of one
grant every two cycles. A destination's bit is not set again while its own
pick is in flight, so in steady state no pick is void.

Reports. Reports wait in a queue per bank, so a busy bank never blocks the
others. The masking rule of the interface page keeps picks and reports of
one parity alternating, so a report is never behind more than two picks or
refresh claims of its parity, and a steady report stream to one bank cannot
stop picks from it.
The refresh reads in the bank slots that picks and reports leave idle. A
bank whose slots are all taken would never be read, so after two denied
slots of a parity in a row the refresh claims one in place of a pick start,
and a claim counts as a pick for the masking rule. The claims cost picks
only while a refresh runs.

Refresh time. The refresh reads 256 words in each bank. While both banks of
a parity are left it reads in every slot of that parity, since an operation
takes only one of them, so the worst case is traffic that keeps one bank of
each parity busy. The refresh then reads the two idle banks in the first 512
cycles and has to claim a slot for every word of the two busy ones. Both
parities claim at once, and their claims share the pick's start. A try waits
behind the pick's second stage and while the other parity's claim is in its
stage or held, and a try that the mask turns away still uses up the start.
We stepped through the pick module's claim logic for every pattern of
waiting reports, pick starts and idle slots. Each parity then gets a claimed
slot only about every 10 cycles at worst, and two busy banks of 256 words
take at most 10 x 256 + 2 = 2,562 cycles. ``STATUS.REFRESH`` is set from the
cycle in which the write is acknowledged and stays set for five cycles after
the last read, while that read passes the refresh lane. That gives at most
512 + 2,562 + 5 = 3,079 cycles. A run of the pick and refresh modules alone
under that traffic (outside the repository) took exactly 3,079 cycles. The
interface states 3,200 cycles to leave some margin. With no report or pick
the refresh reads one word in every cycle, and ``STATUS.REFRESH`` is set for
1,024 + 5 = 1,029 cycles; the interface states 1,100. Picks alone can keep
it far longer than that: while most of them fall in one bank, the refresh
reads that bank only in the slots of its parity that the picks leave idle
or that it claims, so the interface states no shorter limit than 3,200
cycles while picks arrive.

Picks out. A pick leaves on the slice's pick port with its window and local
index. The slice holds credits from the hub's merge queue and also limits its
outstanding picks to exactly the credit round trip at full rate. A pick that
had to wait in the merge queue therefore delays the next pick, and the
slice's share of the backlog that a grant-lane stall leaves drains within a
few slots. The lane's own queues behind the merge (the grant partition's
lane buffer and the top's output queue) stay full while both slices of the
lane pick at full rate, which the interface counts as contention (finding
V1 of the design review). Each slice's picks take every other lane slot, so
a single ready cycle without a grant at the port does not show that the
queues have drained, and the interface asks for two in a row.

Grant partition
---------------

The grant partition keeps each destination's next sequence number in four
256x64 macros, one for each slice, four 16-bit counters a word (counter j at
bits 16j+15:16j for index[1:0] = j). The macro of slice k reads on cycles of
parity k mod 2 and writes on the other parity; the merge places each slice's
picks in lane slots of its parity, so the reads fall on the right cycles. A
grant's base sequence number is the old counter, and the counter advances by
the window, with forwarding between back-to-back grants of one word.

Plane choice uses a load register per plane that rises by each window granted
on the plane and falls at the plane's programmed drain rate. Lane 0 takes the
least-loaded plane, and lane 1 takes the least-loaded of the rest in a cycle
in which lane 0 chooses, and of all planes otherwise. Ties go to a rotating
pointer. The exact rule and its timing are in the interface page.

Each lane has an output buffer that holds the credit round trip toward the
hub's output queue, so a stall at a grant port never drops a grant that has
already advanced a count.

Top
---

Enqueue reports come in at the west edge and occupancy reports at the east
edge. Each is registered near its pins and distributed along the south hub to
the owning slice, with a small queue per slice and stream. A full queue holds
off its port. The merge takes each slice's picks from a queue and puts them
only in lane slots of the slice's parity (slices 0 and 2 even, 1 and 3 odd).
Every transfer that crosses a registered boundary between a pick and a grant
port uses credits. Six ring nodes connect the levels' configuration ports to
the register ring. The pass-through bus is two register stages on
``core_clk``, one in the north strip and one in the south hub.

Latency and throughput
----------------------

A report governs its destination's grants within 16 cycles when nothing
contends. Reports of one slice share its slots, and a slot parity serves one
report every four cycles while picks run, so a report contends with the
reports of its slice that can still wait ahead of it, a burst that ended
more than 16 cycles before included (interface page, Timing rules). The
budget is shared out in the interface page: report to visible in 8 cycles
and admission to grant port in 7 at most. A pick that waits for its lane
slot uses the last cycle, so no stage can be added on either path without
taking one away. Four slices at one grant every two cycles give two grants a
cycle, 1.7007 billion a second at 1.176 ns, while every slice holds at least
four eligible destinations in each parity. A destination is not picked again
until its pick's update, eight cycles later, so fewer leave pick slots
empty. The target of at least 1.7 leaves 0.04% of margin, so in the
workload's steady state no pick slot and no lane slot may be lost.

Clocks
------

=============  ==========  ========================================  =======
clock          source      period                                    modes
=============  ==========  ========================================  =======
``core_clk``   core_clk    1.176 ns (850 MHz)                        func
``ring_clk``   ring_clk    10 ns, asynchronous to core_clk           func
both           both ports  10 ns                                     shift
=============  ==========  ========================================  =======

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 35 ps setup and 8 ps hold uncertainty and 5% OCV. The SRAM
macros have a typical view only, so their delays and their setup and hold
checks are derated by 10%.

The only crossings are inside the ring nodes. The ring-side half holds
address and data stable while its request is up, and the core-side half
samples the request through a two-flop synchronizer, so the held data needs
only a bounded delay, not a clock relation. The acknowledge and its held
status and data cross back the same way.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a reset synchronizer in their own domain. Two plain register stages
follow each synchronizer, so assertion too reaches the synchronous-reset
logic on a clock edge. Without them, a reset asserted close to an edge could
clear a node's held data while its request flop missed the reset, and a ring
reset alone could write 0 to a slice's bound. The synchronized core reset is
pipelined with equal depth to every partition and to the top's own logic, so
all levels count cycles alike and agree on slot parity. The ring nodes'
core-side halves are reset by the ring reset brought into the core domain,
not by the core reset, so that a core reset alone cannot clear data that the
ring has not yet taken. The minimum lengths and what each reset clears are in
the interface page.

In the grant partition the reset port also holds off the sequence macros'
reads directly, so that no power-up state can put a read beside a sweep
write before the partition's own reset register has taken the reset. The
port therefore reaches every macro's ``ce_in`` through gates alone. That is
an ordinary synchronous path on core_clk and needs no exception: at the top
the port is driven by the grant partition's register of the core reset
pipeline, a core_clk flop in both modes (``test_mode`` bypasses only the
synchronizer ahead of the pipeline). Sign-off times it in the functional and
the shift mode with the partition's port budget, which leaves 70% of the
period to the top for setup and takes the port at the clock edge for hold.
The path is the partition's worst for setup at every corner and for hold at
FF:

==============  ==========================  ==========================
corner          setup, func / shift (ps)    hold, both modes (ps)
==============  ==========================  ==========================
SS              +22.7 / +2,669.9            +26.4 or more
TT              +83.6 / +2,730.8            +16.3 or more
FF              +117.0 / +2,764.2           +3.7
==============  ==========================  ==========================

The figures come from sign-off's timing in release 1.5's clean clone
(runs/make-signoff.rst, release-8), on the layout that ``make
final-csch_grant`` builds at commit c97a3f4, with the macros' checks
derated. The worst setup path ends at the ``ce_in`` of slice 3's macro at
every corner, the worst hold path at FF at slice 1's. At SS and TT the
worst hold lies on the plane rate registers, so the reset path's hold is
at least that. The macros
ask 50 ps of hold at FF, 55 ps with the derate, and the path loses 12 to
23 ps of hold between the global-route estimate and the routed layout, so
the flow repairs hold once more on the routed partition, on the kit's
extraction, keeping 20 ps of setup (run record Grant partition under its
ceilings). Registering the port at the partition's edge would remove the
conflict, but it took the partition past its cell area ceiling (run record
Late change of release 1.4), so the port drives the enables as before.

Scan and clock gating
---------------------

Every flop but the reset synchronizers' is a scan flop, on chains of one
clock domain and at most about 300 flops each, and every chain ends at a top
port. Clock gates (``csch_clock_gate``) sit on the eligibility vector's
groups, the per-bank registers, queues, counters and configuration
registers; ``scan_en`` drives each gate's test enable. The macros' clocks are
never gated. ``test_mode`` bypasses the reset synchronizers.

The chain count was fixed at the first synthesis from each level's flop
count. Every chain ends at a top port.

==================  ======  ===========  ==================  ================
level               chains  top bits     flops (first cut)   flops a chain
==================  ======  ===========  ==================  ================
slice k             12      12k+11:12k   2,469               205 to 206
grant partition     8       55:48        1,670               208 to 209
top, core_clk       20      75:56        about 5,600         about 280
top, ring_clk       2       77:76        about 500           about 250
==================  ======  ===========  ==================  ================

Floorplan
---------

Utilization here is the standard-cell area of the synthesized netlist with
scan flops over the core area less the macros' footprints. The macros are
16.72 x 42 um (256x64) and 8.36 x 42 um (256x32), with every pin on one 42 um
side on M4; they block M1 to M4. They may be mirrored but never turned.

Slice. The four count banks stand in a column on the west edge, mirrored
so that their pins face east, and the four occupancy banks in a column on the
east edge with their pins facing west. Bank b sits at the same height in both
columns, so a bank's count and occupancy words meet in the same band of the
logic column between them. Four macros of 42 um need 168 um, so the core is
173 um tall. The macros take 4 x 16.72 x 42 + 4 x 8.36 x 42 = 4,213 um2.
With a cell area A at 46% the core width is (A / 0.46 + 4,213) / 173. At
the first-cut area of 2,300 um2 that is 53.3 um, which leaves a logic column
28.2 um wide. Ports are on the south edge, facing the top's hub.

Grant partition. Its four macros stand in one column on the east edge
with their pins facing west, and the lane logic beside them. With a cell area
A at 52%, the core width is (A / 0.52 + 2,809) / 173, which is 37.4 um at the
first-cut area of 1,900 um2. Ports are on the south edge.

Top. The partitions stand in one row (slices 0 and 1, the grant
partition, slices 2 and 3) with plain channels of 10 um between them, which
hold wires only. The row is 4 x 53.3 + 37.4 + 4 x 10 = 290.6 um wide.
Beneath it runs the south hub, about 24 um tall, with the distribution queues,
the merge, the grant output queues, the ring nodes and the bus's second
stage. A strip 14 um tall along the north edge holds the bus's first stage.
The enqueue input registers stand in a region at the west end and the
occupancy input registers at the east end. With 14 + 173 + 24 = 211 um of
height and a 1.7:1 rectangle, the first cut is 362 x 213 um, which leaves
end regions of about 35 um. The outline is recomputed from the measured cell
areas before RTL freeze and fixed then.

Outline at RTL freeze. The outline was recomputed from the synthesized
netlists of the frozen RTL. With scan flops counted, the slice's cells take
2,500.0 um2 and the grant partition's 1,608.2 um2. At 46% and 52% the
formulas above give cores of 55.782 x 173.070 um (45.95%) and
34.128 x 173.070 um (51.92%), the widths rounded up to whole sites of
0.054 um and the height to 641 rows of 0.27 um. The row of partitions is
then 4 x 55.782 + 34.128 + 4 x 10 = 297.256 um wide. The height is
24.03 (hub) + 173.07 (row) + 1.08 (halo) + 14.00 (north strip) = 212.18 um,
or 212.22 um in whole rows. At 1.7:1 each end region is
(1.7 x 212.22 - 297.256) / 2 = 31.76 um, 31.806 um on the site grid, so the
top's core is 360.882 x 212.220 um (aspect 1.701) and its die, with a
1.08 um margin, 363.042 x 214.380 um. The end regions hold only the report
input stages and are about 2% used, but a narrower die would move the
aspect away from 1.7:1. This outline is fixed from the freeze on, and the
flow prints the same derivation at each top floorplan.

Pass-through bus. The bus runs north to south on M7 over the middle
partitions, spread over about 150 um. At M7's track pitch the 512 wires need
about 100 um, so spreading them over 150 um leaves a third of the tracks for
the power vias and the hub's own vertical wires. The bus drops to the lower
layers only at its two register strips, which leaves the hub's lower layers
to distribution and merge.

Power grid
----------

Partitions route on M1 to M6 and carry their grid on M1, M2, M5 and M6, with
pins on M6. The macros' M4 supply pins are joined by M5 straps over them. The
top routes signals up to M7 and carries its grid on M8 and M9, reaching the
partitions' M6 pins through via stacks that land on M7 at a fixed pitch
between the bus wires. Its own regions have the same lower grid as the
partitions. The top is fed from a bump array with each rail's bumps on a
40 um grid; each bump is a 16 um pad, and its feed points are the M9 strap
points under it.

Static IR drop. The 3% allowed per rail is shared out as 2% for the top and
1% for a partition, since their drops add. Macro power is 4 mW a 256x64 and
2.5 mW a 256x32. The kit's Liberty already charges each macro about 2.4 mW
at 850 MHz, so sign-off adds 1.6 and 0.1 mW, and the macros' clocks are never
gated.

Late changes
------------

Both functional changes come after netlist freeze, as scripts on the routed
databases, and the base layout is built for them.

* The slice's throttle adds the pick's pending window and an 8-cell headroom
  ahead of the bound compare (about 80 gates on the slice's tightest path).
  The base layout keeps at least 150 ps of setup slack at SS on the paths
  through that compare.
* The grant partition's 16-bit plane-disable register (address 0x10 of its
  node) removes planes from selection and tie-break (about 60 gates and 16
  flops). The base layout keeps at least 60 ps of setup slack on the
  plane-selection paths.
* Both partitions carry spare cells spread over the core and free room near
  the compare and the selection logic. New flops join existing clock leaves
  and scan chains.

Each change adds or resizes at most 300 cells, moves at most 1% of placed
cells, and moves no macro or pin.

Revisions. Two revisions ship. The base revision is what the RTL in rtl/
and the flow build, and make still rebuilds it bit for bit. The ECO revision
is defined by the patches that eco/series lists, in order: for each change,
its specification (a patch to the interface), its RTL and its testbench.
``make eco-src`` applies them to a copy of the sources, and the copy is
synthesized only to give equivalence its reference. Each partition's change
is then made by a script on the partition's routed base database, which
copies into it the logic of the changed registers from that synthesis,
reusing every existing net of the same function, and removes the logic left
without loads. A new gate of a spare cell's kind near its place is made by
that spare. New flops take a place in the chain of their nearest flop, the
scan enable net with the most slew in hand among the flops within 20 um,
and the clock leaf of the nearest flop on a leaf that carries no port
register and has hold slack to give (in the grant partition, 8 ps and
three new flops at most). The changed cells are legalized with the rest
locked and the touched nets are routed again, while every clock net that
takes no new flop keeps its wire. The layout is then filled, extracted and
written to GDS. The ECO revision's top is the base top's layout unchanged,
with the ECO partitions' views and GDS, since no partition pin moves.

Netlist freeze. From the freeze that the README names, the base RTL,
constraints and flow settings of the partitions change only for a reason
from a report, a review or a failing test, and any such change runs both
ECOs again on the new base. Release 1.0.1 froze at commit 894e27c. Release
1.1 changed the slice's flow settings for area (runs/area.rst), so the
slice's routed database as commit 7bb17bb builds it is its new base, and
both ECOs ran again on it; the grant partition's database is the same, bit
for bit, at both commits. Release 1.4 changed the slice's RTL (the
refresh's slot claim) and both partitions' constraints (the derate of the
macros' checks), so both routed databases as commit 4223e92 builds them are
the new bases, and both ECOs ran again on them (run record Late change of
release 1.4). Release 1.5 changed the grant partition's flow settings to
bring both revisions under its area and power ceilings, so its routed
database as commit c97a3f4 builds it is its new base; the slice's is release
1.4's, bit for bit, and both ECOs ran again (run record Grant partition
under its ceilings).
