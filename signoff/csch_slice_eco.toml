include = "signoff/csch_slice.limits.toml"
design = "build/eco/src/designs/csch_slice.json"

[files]
synth = "build/eco/csch_slice/synth.v"
def = "build/eco/csch_slice/final.def"
gds = "build/eco/csch_slice/final.gds"

# Count banks
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# Occupancy banks
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/csch_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csch_slice.shift.sdc"]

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
what = "unread_input"
names = ["cfg_wdata[15]"]
reason = "no slice register has a bit 15, since BOUND holds 15 bits and CONTROL one"

# The ECO is a script on the frozen base layout, which keeps its ports, pins,
# pin order and outline.
[frozen]
start = "build/csch_slice/final.def"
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
# 1% of the base layout's 21,058 placed cells
max = 210
