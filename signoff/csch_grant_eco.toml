include = "signoff/csch_grant.limits.toml"
design = "build/eco/src/designs/csch_grant.json"

[files]
synth = "build/eco/csch_grant/synth.v"
def = "build/eco/csch_grant/final.def"
gds = "build/eco/csch_grant/final.gds"

# Sequence counters, one macro for each slice
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Occupancy banks of the slices, which the bench simulates around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/csch_grant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csch_grant.shift.sdc"]

# Port budgets. Every port is registered inside, so 70% of the period is left
# to the top.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low, and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = [
  "gnt0_data[39]", "gnt0_data[40]", "gnt0_data[41]", "gnt0_data[42]", "gnt0_data[43]", "gnt0_data[44]", "gnt0_data[45]",
  "gnt0_data[46]", "gnt0_data[47]", "gnt0_data[48]", "gnt0_data[49]", "gnt0_data[50]", "gnt0_data[51]", "gnt0_data[52]",
  "gnt0_data[53]", "gnt0_data[54]", "gnt0_data[55]", "gnt0_data[56]", "gnt0_data[57]", "gnt0_data[58]", "gnt0_data[59]",
  "gnt0_data[60]", "gnt0_data[61]", "gnt0_data[62]", "gnt0_data[63]",
  "gnt1_data[39]", "gnt1_data[40]", "gnt1_data[41]", "gnt1_data[42]", "gnt1_data[43]", "gnt1_data[44]", "gnt1_data[45]",
  "gnt1_data[46]", "gnt1_data[47]", "gnt1_data[48]", "gnt1_data[49]", "gnt1_data[50]", "gnt1_data[51]", "gnt1_data[52]",
  "gnt1_data[53]", "gnt1_data[54]", "gnt1_data[55]", "gnt1_data[56]", "gnt1_data[57]", "gnt1_data[58]", "gnt1_data[59]",
  "gnt1_data[60]", "gnt1_data[61]", "gnt1_data[62]", "gnt1_data[63]"
]
reason = "bits 63:39 of a grant are reserved and driven 0"

# The ECO is a script on the frozen base layout, which keeps its ports, pins,
# pin order and outline.
[frozen]
start = "build/csch_grant/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# An ECO adds or resizes at most 300 cells and moves at most 1% of the
# partition's placed cells (tap, filler and decap cells aside). The sum of
# added and resized cells is held by the project's target check.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_resized"
max = 300

[[goal]]
figure = "cells_moved"
# 1% of the base layout's 13,686 placed cells
max = 136
