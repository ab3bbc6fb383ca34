# LIBRARIES
set corners [layout_corners]
set corner [lindex $corners 0]
set macro_masters {fakeram7_256x32 fakeram_256x128}
read_kit_libraries $corners $macro_masters

# THREADS
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# LAYERS
set signal_layers M2-M6
set clock_layers M5-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M6

# RC
set_kit_rc

# ROUTING
set bottom_route_layer M2
set top_route_layer M6
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2}
# Each Vt has its own decap and fill, which continue its implant.
set decap_cells {}
set fill_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# MARGINS
# Hold inside the slice reads 4 to 6 ps worse in flat timing than alone, which the
# margin covers. At 62% the routed hold into the outlier-weight SRAMs' data pins fell
# 8.6 ps below its global-route figure, and sign-off read it 4 ps lower again (-2.2 ps
# at a 10 ps margin); the SRAMs have a typical model only. Their checks alone keep the
# 20 ps that every path had until Hold 1: the constraints' 8 ps of hold uncertainty
# becomes 20 ps at the SRAMs' clock pins in the layout's session.
set setup_margin 0
set hold_margin 8
set hold_guard {*u_macro/clk 20}
# The slice has no repair stage after routing, so hold is repaired before it.
set hold_repair_before_route 1
