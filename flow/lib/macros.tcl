# MACRO QUERIES
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Lane number of an instance: the index that follows the first "lane" in its path,
# else its first bracketed index.
proc lane_of {inst} {
  set name [$inst getName]
  if {[regexp -nocase {lane[a-z_]*\\?\[?([0-9]+)} $name -> lane]} {
    return $lane
  }
  if {[regexp {\[([0-9]+)\]} $name -> lane]} {
    return $lane
  }
  error "no lane number in [$inst getName]"
}

proc signal_pin_count {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

# MACRO PLACEMENT
proc place_fixed_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The fakeram pins sit on the left edge in M4. A strip in front of them is kept free
# of placed cells so that each pin can turn onto M5, one track for every four pins.
# The blockage is soft: repairs may still put hold buffers there, and taps may stand
# in it. The strip starts behind the row-end cells.
proc pin_channel_width {inst} {
  set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
  set width [expr {[signal_pin_count $inst] * $pitch / 4.0 / [dbu_per_micron]}]
  return [expr {max(1.0, ceil($width * 10.0) / 10.0)}]
}

proc pin_channel {inst halo} {
  set box [$inst getBBox]
  set dbu [dbu_per_micron]
  set width [pin_channel_width $inst]
  set start [expr {$halo + 0.3}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set x2 [expr {[$box xMin] / double($dbu) - $start}]
    set x1 [expr {$x2 - $width}]
  } else {
    set x1 [expr {[$box xMax] / double($dbu) + $start}]
    set x2 [expr {$x1 + $width}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  return $width
}
