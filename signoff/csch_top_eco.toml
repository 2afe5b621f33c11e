include = ["signoff/csch_top.limits.toml", "signoff/csch_top.power.toml"]
design = "build/eco/src/design.json"

# No ECO acts on the top: the ECO revision's top is the base top's own
# netlist and layout, with the ECO partitions' views and GDS merged in.
[files]
synth = "build/csch_top/synth.v"
def = "build/csch_top/final.def"
gds = "build/eco/csch_top/final.gds"

# Hardened partitions, from their ECO runs
[[macro]]
name = "csch_slice"
lef = "build/eco/csch_top/views/csch_slice.lef"
gds = "build/eco/csch_slice/final.gds"
lib = { slow = "build/eco/csch_top/views/csch_slice_slow.lib", typical = "build/eco/csch_top/views/csch_slice_typical.lib", fast = "build/eco/csch_top/views/csch_slice_fast.lib" }

[[macro]]
name = "csch_grant"
lef = "build/eco/csch_top/views/csch_grant.lef"
gds = "build/eco/csch_grant/final.gds"
lib = { slow = "build/eco/csch_top/views/csch_grant_slow.lib", typical = "build/eco/csch_top/views/csch_grant_typical.lib", fast = "build/eco/csch_top/views/csch_grant_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/csch_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csch_top.shift.sdc"]

# Scan ports in functional mode take the shift mode's share of their clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reset.shared_stage_n*"]
modes = ["func"]
reason = "with test_mode at 0 the bypass multiplexer passes only the synchronizer's output. Synthesis builds it glitch-free, and the raw reset reaches the first pipeline stage only through the consensus term, which can't change its output"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each clock domain that it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*.u_ring_side.request*", "u_ring_node*.u_core_side.acknowledge*"]
reason = "four-phase handshake of each ring node, whose request and acknowledge are sampled by two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*.u_ring_side.access_*", "u_ring_node*.u_core_side.abort*", "u_ring_node*.u_core_side.read_data*"]
reason = "held stable while the request or the acknowledge is up, and taken through clock gates that the synchronized handshake enables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top's own scan outputs low, and the chains are stitched after global placement"

# Reserved fields
[[allow]]
what = "constant_output"
names = ["gnt0_data[39]", "gnt0_data[40]", "gnt0_data[41]", "gnt0_data[42]", "gnt0_data[43]", "gnt0_data[44]", "gnt0_data[45]", "gnt0_data[46]", "gnt0_data[47]", "gnt0_data[48]", "gnt0_data[49]", "gnt0_data[50]", "gnt0_data[51]", "gnt0_data[52]", "gnt0_data[53]", "gnt0_data[54]", "gnt0_data[55]", "gnt0_data[56]", "gnt0_data[57]", "gnt0_data[58]", "gnt0_data[59]", "gnt0_data[60]", "gnt0_data[61]", "gnt0_data[62]", "gnt0_data[63]", "gnt1_data[39]", "gnt1_data[40]", "gnt1_data[41]", "gnt1_data[42]", "gnt1_data[43]", "gnt1_data[44]", "gnt1_data[45]", "gnt1_data[46]", "gnt1_data[47]", "gnt1_data[48]", "gnt1_data[49]", "gnt1_data[50]", "gnt1_data[51]", "gnt1_data[52]", "gnt1_data[53]", "gnt1_data[54]", "gnt1_data[55]", "gnt1_data[56]", "gnt1_data[57]", "gnt1_data[58]", "gnt1_data[59]", "gnt1_data[60]", "gnt1_data[61]", "gnt1_data[62]", "gnt1_data[63]"]
reason = "bits 63:39 of the grant format are reserved and driven 0"
