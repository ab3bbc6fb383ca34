# LIBRARIES
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "SS"}]
set macro_masters {fakeram7_256x32 fakeram_256x128}
read_kit_libraries $corner $macro_masters

# THREADS
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
set supply_pin_layer M6

# RC
set_kit_rc
