# LIBRARIES
set corners [layout_corners]
set corner [lindex $corners 0]
set macro_masters {fakeram7_256x256 fakeram7_128x64}
read_kit_libraries $corners $macro_masters
set slice_views $::env(LAYOUT_SLICE_VIEWS)
read_lef $slice_views/epi_slice.lef
foreach view_corner $corners {
  read_corner_liberty $corners $view_corner $slice_views/epi_slice_$view_corner.lib
}

# THREADS
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# LAYERS
set signal_layers M2-M7
# The clock stays on M6 and M7, which pass over the statistics SRAMs. On M4 to M7 the
# routed tree spread its arrivals over 186 ps against 35 ps estimated, and on M5 to M7
# the branch to slice 2 went round SRAM 2 on M5 and reached the slice 75 ps late.
set clock_layers M6-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M9

# Every third M7 track, counting the first track east of the die's west edge as the
# first, is kept free of this block's metal (tracks 2, 5, 8 and so on from 0).
set reserved_track_phase 2

# RC
set_kit_rc
# Clock estimates follow the clock's own layers.
set_wire_rc -clock -layers {M6 M7}

# ROUTING
set bottom_route_layer M2
set top_route_layer M7
set route_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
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
set setup_margin 0
# The repairs aim 3 ps over the hold bound. On six routed tops the sign-off read the
# worst hold 0 to 2.2 ps under the router. Each picosecond more cost the top about 130
# hold buffers, most of them on the west inputs, whose paths then carry the buffers'
# delay at SS too (Sign-off 17).
set hold_margin 3
# Hold is repaired on the routed layout only. Before routing, the estimates read the
# paths between the slices and the top's registers 100 ps or more short of hold where
# the routed layout had a few ps to find, and their chains of up to 15 buffers stood
# on paths that needed one or none (Hold 1).
set hold_repair_before_route 0
