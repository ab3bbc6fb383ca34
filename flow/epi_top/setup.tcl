# LIBRARIES
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "SS"}]
set macro_masters {fakeram7_256x256 fakeram7_128x64}
read_kit_libraries $corner $macro_masters
set slice_views $::env(LAYOUT_SLICE_VIEWS)
read_lef $slice_views/epi_slice.lef
read_liberty $slice_views/epi_slice_$corner.lib

# THREADS
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M9

# Every third M7 track, counting the first track east of the die's west edge as the
# first, is kept free of this block's metal (tracks 2, 5, 8 and so on from 0).
set reserved_track_phase 2

# RC
set_kit_rc
