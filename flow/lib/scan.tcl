# SCAN SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both have QN only, so the chains
# invert from flop to flop, which the shift patterns absorb.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne ""} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    error "$left flops or latches have no scan twin"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# SCAN STITCHING
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# A first stage of a synchronizer never ends a chain: its output may still be settling
# when the chain is captured.
proc is_sync_first_stage {inst} {
  return [regexp {sync.*stage1} [$inst getName]]
}

# Splits the flops into equal groups from west to east. Each group climbs north along
# its western half and comes back south along its eastern half, so that both ends of
# a chain lie at the south edge.
proc order_chains {flops count} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $x $y $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set group [lrange $keyed $first $last]
    set middle [expr {[llength $group] / 2}]
    set up [lsort -integer -increasing -index 1 [lrange $group 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $group $middle end]]
    set order {}
    foreach item [concat $up $down] {
      lappend order [lindex $item 2]
    }
    if {[llength $order] > 1 && [is_sync_first_stage [lindex $order end]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
  }
  return $chains
}

# Links the flops from head_net on. The tail is a port (its constant driver is removed)
# or an instance pin (taken off its present net).
proc stitch_chain {flops head_net tail} {
  set block [ord::get_db_block]
  set net $head_net
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [output_net $inst QN]
  }
  if {[string match *dbBTerm* $tail]} {
    set old [$tail getNet]
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne "" && [[$other getNet] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
    $tail disconnect
    $tail connect $net
    if {[$old getITermCount] == 0 && [$old getBTermCount] == 0} {
      odb::dbNet_destroy $old
    }
  } else {
    $tail disconnect
    $tail connect $net
  }
}

proc write_chains {file_name chains} {
  set file [open $file_name w]
  set index 0
  foreach chain $chains {
    set names {}
    foreach inst $chain {
      lappend names [$inst getName]
    }
    puts $file "chain $index [llength $chain] [join $names { }]"
    incr index
  }
  close $file
}

# Flops reached from a clock port through clock gates, buffers and inverters.
proc clock_domain_flops {clock_port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set seen {}
  set flops {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# SCAN ORDER BY CLOCK ARRIVAL
# Chains are first stitched by location, before the clock tree exists, and a shift path
# from a register on an early leaf to one on a late leaf then needs hold padding for the
# whole difference (Hold 1: 8,128 of the top's hold buffers stood on shift paths). Once
# the tree is built, each chain is stitched again through the same flops, between the
# same head and tail: leaf by leaf from the latest clock arrival to the earliest, and
# within a leaf from each flop to its nearest neighbour, between the chain's first and
# last flops. A shift path then launches from
# a register clocked no earlier than the one that captures it, except for a path into the
# chain's first flop. Shift runs at 10 ns, so the paths' setup is not at stake.
proc read_chain_file {file_name} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    set words [lsearch -all -inline -not -exact [split [string trim $line] " "] {}]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] ne "chain" || [llength $words] != [lindex $words 2] + 3} {
      error "$file_name: not a chain line: [string range $line 0 80]"
    }
    set flops {}
    foreach name [lrange $words 3 end] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst eq ""} {
        error "$file_name: no instance $name"
      }
      lappend flops $inst
    }
    lappend chains $flops
  }
  close $file
  return $chains
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The pin on the last flop's output net that leads, through buffers alone, to the port.
proc chain_tail_pin {port last} {
  set pin $port
  set net [$port getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "[$port getName]: no driver found on the way back to the chain"
    }
    set inst [$driver getInst]
    if {$inst eq $last} {
      return $pin
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      error "[$port getName]: reached [$inst getName], not the chain's last flop [$last getName]"
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
}

proc clock_arrival_ps {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return $arrival
}

proc order_by_clock {flops start} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [clock_arrival_ps $inst]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $leaf $members]
  }
  set order {}
  lassign $start x y
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    set left [lindex $item 2]
    while {[llength $left] > 0} {
      set best -1
      set best_distance 0
      set index 0
      foreach inst $left {
        lassign [inst_center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [inst_center $inst] x y
    }
  }
  return $order
}

# Buffers left without a load by the new stitching are removed, with any buffers before
# them that then drive nothing.
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getITerms]] != 1 || [$net getBTermCount] > 0} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL" && $input ne ""} {
        lappend next $input
      }
    }
    set nets $next
  }
  return $removed
}

proc restitch_by_clock {chains_file port_prefix out_file} {
  set block [ord::get_db_block]
  set chains [read_chain_file $chains_file]
  set ordered {}
  set freed {}
  set index 0
  foreach flops $chains {
    set port [$block findBTerm "${port_prefix}\[$index\]"]
    if {$port eq "NULL" || $port eq ""} {
      error "no port ${port_prefix}\[$index\] for chain $index"
    }
    set first [lindex $flops 0]
    set head_net [[$first findITerm SI] getNet]
    set tail [chain_tail_pin $port [lindex $flops end]]
    # The first and last flops stay where placement put them, beside the chain's head
    # and its scan_out port, whose function-mode paths are timed.
    set order [concat [list $first] [order_by_clock [lrange $flops 1 end-1] [inst_center $first]] [list [lindex $flops end]]]
    foreach inst $flops {
      set scan_in [$inst findITerm SI]
      set net [$scan_in getNet]
      $scan_in disconnect
      if {$net ne $head_net && $net ne "NULL" && $net ne ""} {
        lappend freed $net
      }
    }
    set net $head_net
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst QN]
    }
    # The tail may be the input of a port's own buffer, which is kept don't-touch.
    set kept_inst ""
    if {[string match *dbITerm* $tail] && [[$tail getInst] isDoNotTouch]} {
      set kept_inst [$tail getInst]
      $kept_inst setDoNotTouch 0
    }
    $tail disconnect
    $tail connect $net
    if {$kept_inst ne ""} {
      $kept_inst setDoNotTouch 1
    }
    lappend ordered $order
    incr index
  }
  set removed [remove_unloaded_buffers [lsort -unique $freed]]
  puts "scan: [llength $chains] chains stitched again by clock arrival, $removed buffers left without a load removed"
  write_chains $out_file $ordered
  return $ordered
}
