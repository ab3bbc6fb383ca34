include = ["signoff/epi_top.limits.toml", "signoff/epi_top.bumps.toml"]
design = "designs/epi_top.json"

# CI points this at the placed layout with -D layout_def=...
[vars]
layout_def = "build/epi_top/layout/final.def"

[files]
synth = "build/epi_top/synth/epi_top.v"
def = "$layout_def"
gds = "build/epi_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epi_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epi_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "epi_slice"
lef = "build/epi_slice/layout/epi_slice.lef"
gds = "build/epi_slice/layout/final.gds"
lib = { slow = "build/epi_slice/layout/epi_slice_SS.lib", typical = "build/epi_slice/layout/epi_slice_TT.lib", fast = "build/epi_slice/layout/epi_slice_FF.lib" }

# CROSSINGS
# The register port crosses between reg_clk and clk with a four-phase level handshake
# (specification, Clocks and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_side.request_level", "u_regs.acknowledge_level"]
reason = "request and acknowledge levels of the register handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_side.held_write", "u_reg_side.held_wdata", "u_reg_side.held_addr"]
reason = "held in the reg_clk domain while the request is up; the core copies them once its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "held in the clk domain until the acknowledge is seen; the register side copies it once its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asserted and released through a two-flop synchronizer in each clock domain"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 15 (interface note, Registers), so writes ignore bits 31 to 16"
