# Tempest-RDO scan insertion on the database

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

# The output net of a pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set net [net_of $inst $pin]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

# The net of a port, made if the port reaches nothing yet
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Move a pin to another net, and drop a tie cell that is left driving nothing
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_idle_driver $old
  }
  $iterm connect $net
}

proc drop_idle_driver {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Replace every flip-flop by its scan twin, keeping its name, and put every clock gate's test pin on scan enable
proc swap_scan_flops {} {
  global scan_twins scan_exclude_masters scan_enable_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $scan_enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* $name]} {
      move_pin [$inst findITerm SE] $enable
      continue
    }
    set excluded 0
    foreach pattern $scan_exclude_masters {
      if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
      lappend kept [$inst getName]
      continue
    }
    set twin_name ""
    foreach {plain scan} $scan_twins {
      if {[string match "${plain}x*" $name]} {
        set twin_name [string map [list $plain $scan] $name]
      }
    }
    set twin [$db findMaster $twin_name]
    if {$twin_name eq "" || $twin eq "NULL"} {
      error "flip-flop [$inst getName] ($name) has no scan twin"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    $inst rename "${inst_name}_plain"
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  global_connect
  puts "scan: $swapped flip-flops swapped, [llength $kept] left out ([join [lsort $kept] {, }])"
}

# The clock port that reaches a pin through buffers, inverters and clock gates
proc clock_root {inst pin} {
  set net [net_of $inst $pin]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[llength $inputs] == 2} {
      set net [lindex $inputs 1]
    } else {
      return ""
    }
  }
  return ""
}

# Flip-flops that drive the data pin through logic alone, up to a few levels back
proc data_sources {inst} {
  set found {}
  set seen {}
  set nets [list [net_of $inst D]]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[[$cell getMaster] isSequential]} {
          lappend found $cell
        } else {
          foreach input [$cell getITerms] {
            if {[$input isInputSignal]} { lappend next [$input getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A synchronizer's first stage takes its data from a flip-flop of another clock
proc first_stage {inst clock} {
  foreach source [data_sources $inst] {
    set pin [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : ""}]
    if {$pin eq ""} continue
    if {[clock_root $source CLK] ne $clock} {
      return 1
    }
  }
  return 0
}

# Names as the netlist spells them, without the database's escapes
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Up one half of a strip in bands and back down the other, so both ends of a chain lie south
proc strip_order {flops band} {
  set items {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set up {}
  foreach item [lrange $items 0 [expr {$half - 1}]] {
    lassign $item inst x y
    set row [expr {int($y / $band)}]
    lappend up [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set down {}
  foreach item [lrange $items $half end] {
    lassign $item inst x y
    set row [expr {int($y / $band)}]
    lappend down [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
  }
  set order {}
  foreach part [list $up $down] {
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $part]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Nearest neighbour from a point
proc nearest_order {flops x y} {
  set left $flops
  set order {}
  while {[llength $left]} {
    set best -1
    set best_distance 1e30
    set index 0
    foreach inst $left {
      lassign [location $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [location $inst] x y
  }
  return $order
}

# Keep a synchronizer's first stage off the end of a chain
proc settle_tail {order clock} {
  for {set back 1} {$back <= [llength $order]} {incr back} {
    set index [expr {[llength $order] - $back}]
    set inst [lindex $order $index]
    if {![first_stage $inst $clock]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "every flip-flop of a $clock chain is a synchronizer's first stage"
}

# Stitch by location into balanced chains; the pclk flip-flops close one chain behind a lockup latch
proc stitch_scan_chains {chain_file} {
  global scan_chains scan_in_port scan_out_port scan_tail_clock scan_tail_chain lockup_latch scan_band
  set block [ord::get_db_block]
  set main {}
  set tail {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      error "[$inst getName] is a falling-edge scan flip-flop, which these chains do not take"
    }
    set clock [clock_root $inst CLK]
    if {$clock eq ""} {
      error "no clock port reaches [$inst getName]"
    } elseif {$clock eq $scan_tail_clock} {
      lappend tail $inst
    } else {
      lappend main $inst
      set main_clock $clock
    }
  }
  set total [expr {[llength $main] + [llength $tail]}]
  set base [expr {$total / $scan_chains}]
  set extra [expr {$total % $scan_chains}]
  puts "scan: [llength $main] $main_clock and [llength $tail] $scan_tail_clock flip-flops into $scan_chains chains of $base or [expr {$base + 1}]"

  # Split the core clock's flip-flops into strips from west to east
  set by_x {}
  foreach inst $main {
    lappend by_x [list $inst [lindex [location $inst] 0]]
  }
  set by_x [lsort -real -index 1 $by_x]
  set start 0
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$base + ($chain < $extra)}]
    if {$chain == $scan_tail_chain} {
      set size [expr {$size - [llength $tail]}]
    }
    if {$size < 1} {
      error "chain $chain has no room for the $scan_tail_clock flip-flops"
    }
    set strip [lmap item [lrange $by_x $start [expr {$start + $size - 1}]] { lindex $item 0 }]
    incr start $size
    lappend chains [settle_tail [strip_order $strip $scan_band] $main_clock]
  }

  set file [open $chain_file w]
  puts $file "chain\tposition\tkind\tinstance\tcell\tclock\tscan_in\toutput"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "${scan_in_port}\[$chain\]"]
    set position 0
    foreach inst $flops {
      move_pin [$inst findITerm SI] $previous
      puts $file [join [list $chain $position flop [plain_name $inst] [[$inst getMaster] getName] $main_clock [plain_name $previous] QN] \t]
      set previous [output_net $inst QN]
      incr position
    }
    if {$chain == $scan_tail_chain && [llength $tail]} {
      set last [lindex $flops end]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup_$chain]
      lassign [location $last] x y
      $latch setLocation [dbu $x] [dbu $y]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [net_of $last CLK]
      [$latch findITerm D] connect $previous
      puts $file [join [list $chain $position latch [plain_name $latch] $lockup_latch $main_clock [plain_name $previous] Q] \t]
      set previous [output_net $latch Q]
      incr position
      set ordered [settle_tail [nearest_order $tail $x $y] $scan_tail_clock]
      foreach inst $ordered {
        move_pin [$inst findITerm SI] $previous
        puts $file [join [list $chain $position flop [plain_name $inst] [[$inst getMaster] getName] $scan_tail_clock [plain_name $previous] QN] \t]
        set previous [output_net $inst QN]
        incr position
      }
    }
    set out [$block findBTerm "${scan_out_port}\[$chain\]"]
    if {$out eq "NULL"} {
      error "no port ${scan_out_port}\[$chain\]"
    }
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      drop_idle_driver $old
    }
    $out connect $previous
  }
  close $file
  global_connect
  puts "scan: chains written to $chain_file"
}
