First synthesis and the slice size
==================================

The first synthesis of every level ran at SS on LVT, RVT and SLVT cells with
a 1,176 ps clock, scan flops not yet swapped (``make synth``, then
``make count`` and ``make dests-sweep``; netlists of 25 December, RTL as
committed in the first RTL commits).

============  ======  ========  =====  ======  ======  ==============
level         cells   estimate  ratio  flops   SLVT %  worst setup
============  ======  ========  =====  ======  ======  ==============
csch_slice    16,026  22,000    0.73   2,469   3.7     -37.1 ps
csch_grant    11,374  18,000    0.63   1,670   11.3    -22.9 ps
csch_top      15,690  12,000    1.31   6,112   0.1     +48.6 ps
all copies    91,168  118,000   0.77
============  ======  ========  =====  ======  ======  ==============

The worst setup slack is the netlist's with ideal wires and unbuffered
fanout. Synthesis's own layout estimate met the clock at every level.

DESTS_PER_SLICE
---------------

The slice's size is set through ``DESTS_PER_SLICE`` (accepted 768 to 1,024).

===============  ======  =====
DESTS_PER_SLICE  cells   flops
===============  ======  =====
1,024            16,026  2,469
896              14,383  2,313
768              14,817  2,157
===============  ======  =====

Every accepted value gives fewer cells than the 22,000 estimate, so 1,024
(the planned value) comes nearest and stays. The count at 768 above that at
896 is synthesis noise of a few percent. The slice is smaller than the
estimate and the top larger, mostly because the top holds the 1,024 flops of
the pass-through bus and about 2,300 flops of report and merge queues. No
logic was added or removed to move a count.

What was not checked: the counts after scan insertion and timing repair are
in the placement record.

The count script was seen to fail once on a bad input: with its SLVT bar set
to 5% on the grant partition's netlist it printed
``FAIL csch_grant: SLVT 11.5% of synthesized cells (at most 5%)`` and exited 1.
