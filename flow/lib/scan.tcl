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
