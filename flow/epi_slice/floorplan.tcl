# SCAN
# Flops become scan flops first, so that the outline is sized for them.
swap_scan_flops scan_en

# OUTLINE
# The height holds a column of the three SRAMs (210 um) over the control rows at the
# south edge, 856 rows in all. The width follows from the utilization of the plan,
# 62% of cells, taps and SRAMs over the core of the routed slice. Repairs, the tree and
# hold buffers grow the scan netlist with about ten taps a row by 3.2% up to the routed
# layout (5.5% before the hold buffers were cut, Hold 2), so that estimate is sized to
# 60.56% for about 62.5% routed. The die-area goal of 34,830 um2 caps the width.
set core_height [expr {856 * $row_height}]
set target_utilization 0.6056
set area_goal 34830.0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / [dbu_per_micron] / [dbu_per_micron]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {856 * 10 * [$tap_master getWidth] * double([$tap_master getHeight]) / [dbu_per_micron] / [dbu_per_micron]}]
set needed [expr {($macro_area + $cell_area + $tap_area) / $target_utilization}]
set sites [expr {2 * int(ceil($needed / $core_height / $site_width / 2))}]
set sites [expr {min($sites, 2 * int(floor($area_goal / $core_height / $site_width / 2)))}]
if {[info exists ::env(LAYOUT_SLICE_SITES)]} {
  set sites $::env(LAYOUT_SLICE_SITES)
}
set core_width [expr {$sites * $site_width}]
puts "outline: $sites sites, [format %.3f $core_width] x [format %.3f $core_height] um, cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
# Each lane owns a column of its three SRAMs, column words at the north edge, then
# outlier weights, then staging. Lanes 0 and 1 face each other across their
# shared logic, as do lanes 2 and 3, so the columns of lanes 1 and 2 stand back to back
# at the middle and those of lanes 0 and 3 lie flush with the west and east edges.
# Every y is a multiple of 48 nm, which puts the M4 pins on their tracks.
set middle [expr {$core_width / 2}]
set lane_columns [dict create \
  0 [list 0.0 MY] \
  1 [list $middle R0] \
  2 [list $middle MY] \
  3 [list $core_width R0]]

set column_words [macros_of fakeram7_256x32]
set wide_macros [macros_of fakeram_256x128]
if {[llength $column_words] != 4 || [llength $wide_macros] != 8} {
  error "expected 4 fakeram7_256x32 and 8 fakeram_256x128, found [llength $column_words] and [llength $wide_macros]"
}

foreach inst $column_words {
  lappend lane_macros([lane_of $inst],column) $inst
}
foreach inst $wide_macros {
  if {[regexp -nocase {stag} [$inst getName]]} {
    lappend lane_macros([lane_of $inst],staging) $inst
  } else {
    lappend lane_macros([lane_of $inst],weights) $inst
  }
}

# A gap of 0.96 um between SRAMs of a column keeps the lowest pins of the upper one
# clear of the obstruction of the lower one; abutted, each stack left a spacing marker.
set stack_gap 0.96
set dbu [dbu_per_micron]
foreach lane {0 1 2 3} {
  lassign [dict get $lane_columns $lane] edge orient
  set top $core_height
  foreach role {column weights staging} {
    set found {}
    if {[info exists lane_macros($lane,$role)]} {
      set found $lane_macros($lane,$role)
    }
    if {[llength $found] != 1} {
      error "lane $lane has [llength $found] $role SRAMs"
    }
    set inst [lindex $found 0]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {$top - $height}]
    # Pins face the lane logic; the back of each SRAM is on the column's edge.
    if {$orient eq "MY"} {
      set x $edge
    } else {
      set x [expr {$edge - $width}]
    }
    place_fixed_macro $inst $x $y $orient
    set top [expr {$y - $stack_gap}]
  }
}

# ROWS AND TAPS
# Rows stop 1 um short of the SRAMs. Pieces under 14 um would get no tap, and the
# column placement leaves none.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.54 -row_min_width 14

# PIN CHANNELS
foreach inst [concat $column_words $wide_macros] {
  pin_channel $inst 1.0
}

# POWER GRID
# M1 and M2 rails, M5 straps across the rows and over the SRAMs, where they take the
# M4 supply pins, and M6 straps that are the slice's supply pins. The M5 pitch is half
# the M6 pitch: at 5.4 um the static drop was 0.57% on VDD and 0.64% on VSS, over
# the slice's limit of 0.5%. The M6 pitch is also that of the top's M8 straps, which
# lie over these.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# PINS
# Partial sums enter on the north edge above their own lane's logic. All other ports,
# the scan ports among them, are on the south edge.
set lane_width [expr {$core_width / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "north_psum_data\[$bit\]"
  }
  if {$lane % 2 == 0} {
    set from [expr {$lane * $lane_width + 20.0}]
    set to [expr {($lane + 1) * $lane_width - 2.0}]
  } else {
    set from [expr {$lane * $lane_width + 2.0}]
    set to [expr {($lane + 1) * $lane_width - 20.0}]
  }
  set_io_pin_constraint -pin_names $names -region top:$from-$to
}
set_io_pin_constraint -pin_names {north_psum_valid} -region top:[expr {$middle - 10}]-[expr {$middle + 10}]

set south_pins {}
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {[$port getSigType] eq "SIGNAL" && ![regexp {^(north_psum|scan_in|scan_out|clk$)} $name]} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Each scan chain starts and ends at the foot of its own eighth of the slice.
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {($chain + 0.5) * $core_width / 8}]
  set x [expr {[snap $x 5.4] + 2.7 + 0.012}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x - 0.48}] 0.0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical -location [list [expr {$x + 0.48}] 0.0] -force_to_die_boundary
}
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {[snap $middle 5.4] + 2.7 + 0.012}] 0.0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

