# SLICE SIZE
set dbu [dbu_per_micron]
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster epi_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# OUTLINE
# The slices stand side by side along the north edge, 2.16 um from the west and east
# edges and 9.828 um apart (182 sites). Below them a band of 448 rows (120.96 um) holds
# the SRAMs and the top's logic, and above them a strip of 18 rows (4.86 um) holds the
# north logic. Each slice's origin lies on a multiple of 0.432 um in x and 2.16 um in
# y, where the sites and rows meet the M4 and M5 tracks, so that the slice's pins lie
# on the top's tracks; off the tracks the router found no access to them. Only M6 runs east and west over the 84 um tall statistics SRAMs, and
# with a band of 100 um the trial global route overflowed by about 5,000 tracks; with
# 120 um the 36 um above the SRAMs carry the band's horizontal wires.
set edge_space [expr {40 * $site_width}]
set channel [expr {182 * $site_width}]
set band_height [expr {448 * $row_height}]
set strip_height [expr {18 * $row_height}]
set die_width [expr {2 * $edge_space + 4 * $slice_width + 3 * $channel}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {$band_height + $slice_height + $strip_height}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
puts "outline: [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLICES
# Slices are ordered west to east by their instance number.
set slices {}
foreach inst [macros_of epi_slice] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  lappend slices [list $number $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
set slice_x {}
set index 0
foreach item $slices {
  set x [expr {$edge_space + $index * ($slice_width + $channel)}]
  place_fixed_macro [lindex $item 1] $x $band_height R0
  lappend slice_x $x
  incr index
}

# SRAMS
# The statistics SRAMs stand on the south edge in two pairs, one near each end of the
# band, every SRAM with its pins toward the middle of the die, where the statistics
# logic reads all four. A 20 um channel within each pair takes the pin escapes of the
# outer SRAM. The middle of the band stays free of SRAMs for the wires from the slices'
# south pins. The two list SRAMs are stacked at the west edge with their pins to the
# east, beside the west stream logic.
set pair_channel 20.0
set end_space 40.0
set statistics [macros_of fakeram7_256x256]
set sram_width [expr {[[[lindex $statistics 0] getMaster] getWidth] / double($dbu)}]
set sram_x [list \
  $end_space \
  [expr {$end_space + $sram_width + $pair_channel}] \
  [expr {$die_width - $end_space - 2 * $sram_width - $pair_channel}] \
  [expr {$die_width - $end_space - $sram_width}]]
foreach inst $statistics x $sram_x orient {MY MY R0 R0} {
  place_fixed_macro $inst [snap $x $site_width] 0.0 $orient
}
# The list SRAMs stand 0.96 um apart, which keeps the upper one's lowest pin clear of
# the lower one's obstruction.
set y 0.0
foreach inst [macros_of fakeram7_128x64] {
  place_fixed_macro $inst 0.0 $y MY
  set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + 0.96}]
}

# ROWS AND TAPS
# Rows in the channels between slices and at the die's east and west edges would be
# under 14 um and get no taps, so they are dropped: the channels carry only wires.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 0.54 -row_min_width 14

# PIN CHANNELS
foreach inst [concat [macros_of fakeram7_256x256] [macros_of fakeram7_128x64]] {
  pin_channel $inst 1.0
}

# POWER GRID
# The top's own cells get M1 and M2 rails, M5 straps and M6 straps. M8 straps share
# the pitch and place of the slices' M6 pin straps, so each M8 strap lies over a slice
# pin strap. The top's M6 straps lie on every other of these places, which leaves M6
# the room that the band's horizontal wires need. One-track M7 straps on free tracks join M6 to M8 through V6 and V7
# stacks, and M9 straps cross M8. The M9 straps are the top's supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offsets are the straps' centre lines.
set strap_pitch 5.4
set strap_width 0.288
set slice_y(VDD) 1e9
set slice_y(VSS) 1e9
foreach net {VDD VSS} {
  foreach mpin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set slice_y($net) [expr {min($slice_y($net), [$box yMin] / double($dbu))}]
      }
    }
  }
}
if {$slice_y(VDD) < $slice_y(VSS)} {
  set first_net POWER
  set first_y $slice_y(VDD)
} else {
  set first_net GROUND
  set first_y $slice_y(VSS)
}
set strap_offset [expr {fmod($band_height + $first_y + $strap_width / 2, $strap_pitch)}]
set strap_spacing [expr {abs($slice_y(VSS) - $slice_y(VDD)) - $strap_width}]

set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_width [$m7 getWidth]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set m7_first [expr {[lindex [$m7_grid getGridX] 0] / double($dbu)}]
set m7_strap_pitch [expr {42 * $m7_pitch}]
set m7_strap_spacing [expr {21 * $m7_pitch - $m7_width / double($dbu)}]
# The first strap stands three tracks in from the west edge: on the first track its V6
# and V7 enclosures reached 11 nm outside the die.
set m7_strap_offset [expr {$m7_first + (($reserved_track_phase + 1) % 3 + 3) * $m7_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with $first_net
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch [expr {2 * $strap_pitch}] -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width [expr {$m7_width / double($dbu)}] -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.8 -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -voltage_domains CORE -macro -cells {epi_slice} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# RESERVED M7 TRACKS
# A routing blockage one wire wide lies on every reserved track over the full height.
# It comes after the grid, which would otherwise drop the V6 and V7 stacks beside it
# and then fail to close its channels.
set reserved 0
set track 0
foreach x [$m7_grid getGridX] {
  if {$track % 3 == $reserved_track_phase} {
    odb::dbObstruction_create $block $m7 [expr {$x - $m7_width / 2}] 0 [expr {$x + $m7_width / 2}] [expr {round($die_height * $dbu)}]
    incr reserved
  }
  incr track
}
puts "reserved M7 tracks: $reserved"

# PINS
# The partial sums of each slice enter from the north edge above the slice's own
# north pins. clk enters at the middle of the south edge and reg_clk on the east edge.
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL"} {
    lappend ports [$port getName]
  }
}
for {set slice 0} {$slice < 4} {incr slice} {
  set x [lindex $slice_x $slice]
  set names {}
  for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
    lappend names "north_psum_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region top:[expr {$x + 2.0}]-[expr {$x + $slice_width - 2.0}]
}
set_io_pin_constraint -pin_names {north_psum_valid north_credit} -region top:[expr {$die_width / 2 - 20}]-[expr {$die_width / 2 + 20}]
set_io_pin_constraint -pin_names [ports_matching $ports {^west_}] -region left:*
set_io_pin_constraint -pin_names [ports_matching $ports {^reg_}] -region right:*
set_io_pin_constraint -pin_names [ports_matching $ports {^(south_|scan_|rst_n$)}] -region bottom:*
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0.0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# SCAN
swap_scan_flops scan_en
