include = "signoff/epi_slice.limits.toml"
design = "designs/epi_slice.json"

# CI points this at the placed layout with -D layout_def=...
[vars]
layout_def = "build/epi_slice/layout/final.def"

[files]
synth = "build/epi_slice/synth/epi_slice.v"
def = "$layout_def"
gds = "build/epi_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epi_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epi_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# The top's memories, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# SLICE PORT BUDGETS
# Derived from the top's budgets in the specification, section Physical plan:
# the partial sums come straight from the top pins, every other port meets a
# top register beside the slice.
[[timing.port]]
name = ["north_psum_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rcp_data[15]", "rcp_data[31]", "rcp_data[47]", "rcp_data[63]"]
reason = "the four reciprocals are magnitudes (127 / A), so their sign bits are zero and the quantizer reads bits 14 to 0 only"

[[allow]]
what = "unread_input"
names = ["cfg_blocks[8]"]
reason = "the slice keeps the last block index cfg_blocks - 1 in eight bits, which bit 8 cannot change over the legal range of 1 to 256 blocks"
