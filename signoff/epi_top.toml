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

# REGISTERS CLOCKED APART
# The activation copies of slices 2 and 3 (bits 256 to 511 of the copies) capture the
# west inputs after 300 to 340 um of the band, and the stream's group counter stands
# 300 um from the west pins. The top's repair stage clocks them later than their leaves,
# from buffers of their own on each leaf, which moves that time from their outputs to
# their inputs (specification, Clocks and resets; integration notes, Clocks).
[[timing.offset]]
name = [
  "u_west.slice_oact_data[256]$_DFFE_PP_", "u_west.slice_oact_data[257]$_DFFE_PP_", "u_west.slice_oact_data[258]$_DFFE_PP_", "u_west.slice_oact_data[259]$_DFFE_PP_",
  "u_west.slice_oact_data[260]$_DFFE_PP_", "u_west.slice_oact_data[261]$_DFFE_PP_", "u_west.slice_oact_data[262]$_DFFE_PP_", "u_west.slice_oact_data[263]$_DFFE_PP_",
  "u_west.slice_oact_data[264]$_DFFE_PP_", "u_west.slice_oact_data[265]$_DFFE_PP_", "u_west.slice_oact_data[266]$_DFFE_PP_", "u_west.slice_oact_data[267]$_DFFE_PP_",
  "u_west.slice_oact_data[268]$_DFFE_PP_", "u_west.slice_oact_data[269]$_DFFE_PP_", "u_west.slice_oact_data[270]$_DFFE_PP_", "u_west.slice_oact_data[271]$_DFFE_PP_",
  "u_west.slice_oact_data[272]$_DFFE_PP_", "u_west.slice_oact_data[273]$_DFFE_PP_", "u_west.slice_oact_data[274]$_DFFE_PP_", "u_west.slice_oact_data[275]$_DFFE_PP_",
  "u_west.slice_oact_data[276]$_DFFE_PP_", "u_west.slice_oact_data[277]$_DFFE_PP_", "u_west.slice_oact_data[278]$_DFFE_PP_", "u_west.slice_oact_data[279]$_DFFE_PP_",
  "u_west.slice_oact_data[280]$_DFFE_PP_", "u_west.slice_oact_data[281]$_DFFE_PP_", "u_west.slice_oact_data[282]$_DFFE_PP_", "u_west.slice_oact_data[283]$_DFFE_PP_",
  "u_west.slice_oact_data[284]$_DFFE_PP_", "u_west.slice_oact_data[285]$_DFFE_PP_", "u_west.slice_oact_data[286]$_DFFE_PP_", "u_west.slice_oact_data[287]$_DFFE_PP_",
  "u_west.slice_oact_data[288]$_DFFE_PP_", "u_west.slice_oact_data[289]$_DFFE_PP_", "u_west.slice_oact_data[290]$_DFFE_PP_", "u_west.slice_oact_data[291]$_DFFE_PP_",
  "u_west.slice_oact_data[292]$_DFFE_PP_", "u_west.slice_oact_data[293]$_DFFE_PP_", "u_west.slice_oact_data[294]$_DFFE_PP_", "u_west.slice_oact_data[295]$_DFFE_PP_",
  "u_west.slice_oact_data[296]$_DFFE_PP_", "u_west.slice_oact_data[297]$_DFFE_PP_", "u_west.slice_oact_data[298]$_DFFE_PP_", "u_west.slice_oact_data[299]$_DFFE_PP_",
  "u_west.slice_oact_data[300]$_DFFE_PP_", "u_west.slice_oact_data[301]$_DFFE_PP_", "u_west.slice_oact_data[302]$_DFFE_PP_", "u_west.slice_oact_data[303]$_DFFE_PP_",
  "u_west.slice_oact_data[304]$_DFFE_PP_", "u_west.slice_oact_data[305]$_DFFE_PP_", "u_west.slice_oact_data[306]$_DFFE_PP_", "u_west.slice_oact_data[307]$_DFFE_PP_",
  "u_west.slice_oact_data[308]$_DFFE_PP_", "u_west.slice_oact_data[309]$_DFFE_PP_", "u_west.slice_oact_data[310]$_DFFE_PP_", "u_west.slice_oact_data[311]$_DFFE_PP_",
  "u_west.slice_oact_data[312]$_DFFE_PP_", "u_west.slice_oact_data[313]$_DFFE_PP_", "u_west.slice_oact_data[314]$_DFFE_PP_", "u_west.slice_oact_data[315]$_DFFE_PP_",
  "u_west.slice_oact_data[316]$_DFFE_PP_", "u_west.slice_oact_data[317]$_DFFE_PP_", "u_west.slice_oact_data[318]$_DFFE_PP_", "u_west.slice_oact_data[319]$_DFFE_PP_",
  "u_west.slice_oact_data[320]$_DFFE_PP_", "u_west.slice_oact_data[321]$_DFFE_PP_", "u_west.slice_oact_data[322]$_DFFE_PP_", "u_west.slice_oact_data[323]$_DFFE_PP_",
  "u_west.slice_oact_data[324]$_DFFE_PP_", "u_west.slice_oact_data[325]$_DFFE_PP_", "u_west.slice_oact_data[326]$_DFFE_PP_", "u_west.slice_oact_data[327]$_DFFE_PP_",
  "u_west.slice_oact_data[328]$_DFFE_PP_", "u_west.slice_oact_data[329]$_DFFE_PP_", "u_west.slice_oact_data[330]$_DFFE_PP_", "u_west.slice_oact_data[331]$_DFFE_PP_",
  "u_west.slice_oact_data[332]$_DFFE_PP_", "u_west.slice_oact_data[333]$_DFFE_PP_", "u_west.slice_oact_data[334]$_DFFE_PP_", "u_west.slice_oact_data[335]$_DFFE_PP_",
  "u_west.slice_oact_data[336]$_DFFE_PP_", "u_west.slice_oact_data[337]$_DFFE_PP_", "u_west.slice_oact_data[338]$_DFFE_PP_", "u_west.slice_oact_data[339]$_DFFE_PP_",
  "u_west.slice_oact_data[340]$_DFFE_PP_", "u_west.slice_oact_data[341]$_DFFE_PP_", "u_west.slice_oact_data[342]$_DFFE_PP_", "u_west.slice_oact_data[343]$_DFFE_PP_",
  "u_west.slice_oact_data[344]$_DFFE_PP_", "u_west.slice_oact_data[345]$_DFFE_PP_", "u_west.slice_oact_data[346]$_DFFE_PP_", "u_west.slice_oact_data[347]$_DFFE_PP_",
  "u_west.slice_oact_data[348]$_DFFE_PP_", "u_west.slice_oact_data[349]$_DFFE_PP_", "u_west.slice_oact_data[350]$_DFFE_PP_", "u_west.slice_oact_data[351]$_DFFE_PP_",
  "u_west.slice_oact_data[352]$_DFFE_PP_", "u_west.slice_oact_data[353]$_DFFE_PP_", "u_west.slice_oact_data[354]$_DFFE_PP_", "u_west.slice_oact_data[355]$_DFFE_PP_",
  "u_west.slice_oact_data[356]$_DFFE_PP_", "u_west.slice_oact_data[357]$_DFFE_PP_", "u_west.slice_oact_data[358]$_DFFE_PP_", "u_west.slice_oact_data[359]$_DFFE_PP_",
  "u_west.slice_oact_data[360]$_DFFE_PP_", "u_west.slice_oact_data[361]$_DFFE_PP_", "u_west.slice_oact_data[362]$_DFFE_PP_", "u_west.slice_oact_data[363]$_DFFE_PP_",
  "u_west.slice_oact_data[364]$_DFFE_PP_", "u_west.slice_oact_data[365]$_DFFE_PP_", "u_west.slice_oact_data[366]$_DFFE_PP_", "u_west.slice_oact_data[367]$_DFFE_PP_",
  "u_west.slice_oact_data[368]$_DFFE_PP_", "u_west.slice_oact_data[369]$_DFFE_PP_", "u_west.slice_oact_data[370]$_DFFE_PP_", "u_west.slice_oact_data[371]$_DFFE_PP_",
  "u_west.slice_oact_data[372]$_DFFE_PP_", "u_west.slice_oact_data[373]$_DFFE_PP_", "u_west.slice_oact_data[374]$_DFFE_PP_", "u_west.slice_oact_data[375]$_DFFE_PP_",
  "u_west.slice_oact_data[376]$_DFFE_PP_", "u_west.slice_oact_data[377]$_DFFE_PP_", "u_west.slice_oact_data[378]$_DFFE_PP_", "u_west.slice_oact_data[379]$_DFFE_PP_",
  "u_west.slice_oact_data[380]$_DFFE_PP_", "u_west.slice_oact_data[381]$_DFFE_PP_", "u_west.slice_oact_data[382]$_DFFE_PP_", "u_west.slice_oact_data[383]$_DFFE_PP_",
  "u_west.groups_left[0]$_SDFFE_PP0P_", "u_west.groups_left[1]$_SDFFE_PP0P_", "u_west.groups_left[2]$_SDFFE_PP0P_", "u_west.groups_left[3]$_SDFFE_PP0P_",
  "u_west.groups_left[4]$_SDFFE_PP0P_", "u_west.groups_left[5]$_SDFFE_PP0P_", "u_west.groups_left[6]$_SDFFE_PP0P_", "u_west.groups_left[7]$_SDFFE_PP0P_",
  "u_west.groups_left[8]$_SDFFE_PP0P_", "u_west.groups_left[9]$_SDFFE_PP0P_", "u_west.groups_left[10]$_SDFFE_PP0P_", "u_west.groups_left[11]$_SDFFE_PP0P_",
  "u_west.groups_left[12]$_SDFFE_PP0P_", "u_west.groups_left[13]$_SDFFE_PP0P_", "u_west.slice_oact_valid[2]$_SDFF_PP0_",
]
reason = "activation copies of slice 2 and the activation stream's group counter, clocked about 35 ps late on purpose from one buffer of their own behind their leaves, so that the west inputs, which cross about 300 um of the band to them, meet their 475 ps budget"

[[timing.offset]]
name = [
  "u_west.slice_oact_data[384]$_DFFE_PP_", "u_west.slice_oact_data[385]$_DFFE_PP_", "u_west.slice_oact_data[386]$_DFFE_PP_", "u_west.slice_oact_data[387]$_DFFE_PP_",
  "u_west.slice_oact_data[388]$_DFFE_PP_", "u_west.slice_oact_data[389]$_DFFE_PP_", "u_west.slice_oact_data[390]$_DFFE_PP_", "u_west.slice_oact_data[391]$_DFFE_PP_",
  "u_west.slice_oact_data[392]$_DFFE_PP_", "u_west.slice_oact_data[393]$_DFFE_PP_", "u_west.slice_oact_data[394]$_DFFE_PP_", "u_west.slice_oact_data[395]$_DFFE_PP_",
  "u_west.slice_oact_data[396]$_DFFE_PP_", "u_west.slice_oact_data[397]$_DFFE_PP_", "u_west.slice_oact_data[398]$_DFFE_PP_", "u_west.slice_oact_data[399]$_DFFE_PP_",
  "u_west.slice_oact_data[400]$_DFFE_PP_", "u_west.slice_oact_data[401]$_DFFE_PP_", "u_west.slice_oact_data[402]$_DFFE_PP_", "u_west.slice_oact_data[403]$_DFFE_PP_",
  "u_west.slice_oact_data[404]$_DFFE_PP_", "u_west.slice_oact_data[405]$_DFFE_PP_", "u_west.slice_oact_data[406]$_DFFE_PP_", "u_west.slice_oact_data[407]$_DFFE_PP_",
  "u_west.slice_oact_data[408]$_DFFE_PP_", "u_west.slice_oact_data[409]$_DFFE_PP_", "u_west.slice_oact_data[410]$_DFFE_PP_", "u_west.slice_oact_data[411]$_DFFE_PP_",
  "u_west.slice_oact_data[412]$_DFFE_PP_", "u_west.slice_oact_data[413]$_DFFE_PP_", "u_west.slice_oact_data[414]$_DFFE_PP_", "u_west.slice_oact_data[415]$_DFFE_PP_",
  "u_west.slice_oact_data[416]$_DFFE_PP_", "u_west.slice_oact_data[417]$_DFFE_PP_", "u_west.slice_oact_data[418]$_DFFE_PP_", "u_west.slice_oact_data[419]$_DFFE_PP_",
  "u_west.slice_oact_data[420]$_DFFE_PP_", "u_west.slice_oact_data[421]$_DFFE_PP_", "u_west.slice_oact_data[422]$_DFFE_PP_", "u_west.slice_oact_data[423]$_DFFE_PP_",
  "u_west.slice_oact_data[424]$_DFFE_PP_", "u_west.slice_oact_data[425]$_DFFE_PP_", "u_west.slice_oact_data[426]$_DFFE_PP_", "u_west.slice_oact_data[427]$_DFFE_PP_",
  "u_west.slice_oact_data[428]$_DFFE_PP_", "u_west.slice_oact_data[429]$_DFFE_PP_", "u_west.slice_oact_data[430]$_DFFE_PP_", "u_west.slice_oact_data[431]$_DFFE_PP_",
  "u_west.slice_oact_data[432]$_DFFE_PP_", "u_west.slice_oact_data[433]$_DFFE_PP_", "u_west.slice_oact_data[434]$_DFFE_PP_", "u_west.slice_oact_data[435]$_DFFE_PP_",
  "u_west.slice_oact_data[436]$_DFFE_PP_", "u_west.slice_oact_data[437]$_DFFE_PP_", "u_west.slice_oact_data[438]$_DFFE_PP_", "u_west.slice_oact_data[439]$_DFFE_PP_",
  "u_west.slice_oact_data[440]$_DFFE_PP_", "u_west.slice_oact_data[441]$_DFFE_PP_", "u_west.slice_oact_data[442]$_DFFE_PP_", "u_west.slice_oact_data[443]$_DFFE_PP_",
  "u_west.slice_oact_data[444]$_DFFE_PP_", "u_west.slice_oact_data[445]$_DFFE_PP_", "u_west.slice_oact_data[446]$_DFFE_PP_", "u_west.slice_oact_data[447]$_DFFE_PP_",
  "u_west.slice_oact_data[448]$_DFFE_PP_", "u_west.slice_oact_data[449]$_DFFE_PP_", "u_west.slice_oact_data[450]$_DFFE_PP_", "u_west.slice_oact_data[451]$_DFFE_PP_",
  "u_west.slice_oact_data[452]$_DFFE_PP_", "u_west.slice_oact_data[453]$_DFFE_PP_", "u_west.slice_oact_data[454]$_DFFE_PP_", "u_west.slice_oact_data[455]$_DFFE_PP_",
  "u_west.slice_oact_data[456]$_DFFE_PP_", "u_west.slice_oact_data[457]$_DFFE_PP_", "u_west.slice_oact_data[458]$_DFFE_PP_", "u_west.slice_oact_data[459]$_DFFE_PP_",
  "u_west.slice_oact_data[460]$_DFFE_PP_", "u_west.slice_oact_data[461]$_DFFE_PP_", "u_west.slice_oact_data[462]$_DFFE_PP_", "u_west.slice_oact_data[463]$_DFFE_PP_",
  "u_west.slice_oact_data[464]$_DFFE_PP_", "u_west.slice_oact_data[465]$_DFFE_PP_", "u_west.slice_oact_data[466]$_DFFE_PP_", "u_west.slice_oact_data[467]$_DFFE_PP_",
  "u_west.slice_oact_data[468]$_DFFE_PP_", "u_west.slice_oact_data[469]$_DFFE_PP_", "u_west.slice_oact_data[470]$_DFFE_PP_", "u_west.slice_oact_data[471]$_DFFE_PP_",
  "u_west.slice_oact_data[472]$_DFFE_PP_", "u_west.slice_oact_data[473]$_DFFE_PP_", "u_west.slice_oact_data[474]$_DFFE_PP_", "u_west.slice_oact_data[475]$_DFFE_PP_",
  "u_west.slice_oact_data[476]$_DFFE_PP_", "u_west.slice_oact_data[477]$_DFFE_PP_", "u_west.slice_oact_data[478]$_DFFE_PP_", "u_west.slice_oact_data[479]$_DFFE_PP_",
  "u_west.slice_oact_data[480]$_DFFE_PP_", "u_west.slice_oact_data[481]$_DFFE_PP_", "u_west.slice_oact_data[482]$_DFFE_PP_", "u_west.slice_oact_data[483]$_DFFE_PP_",
  "u_west.slice_oact_data[484]$_DFFE_PP_", "u_west.slice_oact_data[485]$_DFFE_PP_", "u_west.slice_oact_data[486]$_DFFE_PP_", "u_west.slice_oact_data[487]$_DFFE_PP_",
  "u_west.slice_oact_data[488]$_DFFE_PP_", "u_west.slice_oact_data[489]$_DFFE_PP_", "u_west.slice_oact_data[490]$_DFFE_PP_", "u_west.slice_oact_data[491]$_DFFE_PP_",
  "u_west.slice_oact_data[492]$_DFFE_PP_", "u_west.slice_oact_data[493]$_DFFE_PP_", "u_west.slice_oact_data[494]$_DFFE_PP_", "u_west.slice_oact_data[495]$_DFFE_PP_",
  "u_west.slice_oact_data[496]$_DFFE_PP_", "u_west.slice_oact_data[497]$_DFFE_PP_", "u_west.slice_oact_data[498]$_DFFE_PP_", "u_west.slice_oact_data[499]$_DFFE_PP_",
  "u_west.slice_oact_data[500]$_DFFE_PP_", "u_west.slice_oact_data[501]$_DFFE_PP_", "u_west.slice_oact_data[502]$_DFFE_PP_", "u_west.slice_oact_data[503]$_DFFE_PP_",
  "u_west.slice_oact_data[504]$_DFFE_PP_", "u_west.slice_oact_data[505]$_DFFE_PP_", "u_west.slice_oact_data[506]$_DFFE_PP_", "u_west.slice_oact_data[507]$_DFFE_PP_",
  "u_west.slice_oact_data[508]$_DFFE_PP_", "u_west.slice_oact_data[509]$_DFFE_PP_", "u_west.slice_oact_data[510]$_DFFE_PP_", "u_west.slice_oact_data[511]$_DFFE_PP_",
  "u_west.slice_oact_valid[3]$_SDFF_PP0_",
]
reason = "activation copies of slice 3, clocked about 70 ps late on purpose from two buffers of their own in a row behind their leaves, so that the west inputs, which cross about 340 um of the band to them, meet their 475 ps budget"

# DERATES
[timing]
depth_derates = "each arc of the slice's timing views carries the slice's own 5% derates, so the top leaves the four slice instances at 1.0 and every cell is derated once, as in the flat timing"

# SRAM POWER
# The IR analysis takes each SRAM's Liberty power at the workload's activity, about 3.2 mW,
# which covers the 2.5 mW, 1.0 mW and 0.8 mW that the specification gives the 256x128,
# 256x32 and 128x64 SRAMs. The statistics SRAMs draw 3.27 mW there against their 4.0 mW,
# so each gets 0.8 mW more.
[power.macro_mw]
fakeram7_256x256 = 0.8
