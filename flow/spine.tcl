# Tempest-RDO clock spine

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Take the memory clock pins off a clock net, so that the tree builder puts no macro tree on it
proc detach_memory_clocks {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  puts "spine: [llength $pins] memory clock pins taken off [$net getName]"
  return $pins
}

# The count - 1 values that cut a list into parts of equal size
proc equal_cuts {values count} {
  set sorted [lsort -real $values]
  set cuts {}
  for {set part 1} {$part < $count} {incr part} {
    lappend cuts [lindex $sorted [expr {$part * [llength $sorted] / $count}]]
  }
  return $cuts
}

proc cut_index {cuts value} {
  set index 0
  foreach cut $cuts {
    if {$value < $cut} break
    incr index
  }
  return $index
}

# Columns of equal register count from west to east, each cut into rows of equal count
proc spine_regions {points columns rows} {
  set column_cuts [equal_cuts [lmap point $points { lindex $point 0 }] $columns]
  set row_cuts {}
  for {set column 0} {$column < $columns} {incr column} {
    set ys {}
    foreach point $points {
      if {[cut_index $column_cuts [lindex $point 0]] == $column} {
        lappend ys [lindex $point 1]
      }
    }
    lappend row_cuts [equal_cuts $ys $rows]
  }
  return [list $column_cuts $row_cuts $rows]
}

proc region_of {regions x y} {
  lassign $regions column_cuts row_cuts rows
  set column [cut_index $column_cuts $x]
  return [expr {$column * $rows + [cut_index [lindex $row_cuts $column] $y]}]
}

# Move a point out of any memory and its halo, to the nearer side
proc clear_of_memories {x y} {
  global macro_halo
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[micron [$box xMin]] - $macro_halo - 1.0}]
    set x1 [expr {[micron [$box xMax]] + $macro_halo + 1.0}]
    set y0 [expr {[micron [$box yMin]] - $macro_halo}]
    set y1 [expr {[micron [$box yMax]] + $macro_halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  return [list $x $y]
}

# A buffer of the spine, centred on a point, driving a new clock net
proc spine_buffer {name master x y input} {
  global site_pitch row_pitch
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  lassign [clear_of_memories $x $y] x y
  set inst [odb::dbInst_create $block $cell $name]
  set left [expr {round(($x - [micron [$cell getWidth]] / 2) / $site_pitch) * $site_pitch}]
  set bottom [expr {round($y / $row_pitch) * $row_pitch}]
  $inst setLocation [dbu $left] [dbu $bottom]
  $inst setPlacementStatus PLACED
  # Name the net apart from the buffer, because a netlist reader takes both names into one scope
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_of {inst} {
  return [[$inst findITerm Y] getNet]
}

# Repeaters from a point to another, first along x and then along y, none farther apart than the given distance
proc spine_run {prefix master from to input distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil($length / $distance)) - 1)}]
  set net $input
  set cells {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set inst [spine_buffer ${prefix}_$step $master $x $y $net]
    lappend cells $inst
    set net [output_of $inst]
  }
  return [list $net $cells]
}

proc mean_point {points} {
  set count [llength $points]
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split {item x y} triples in halves across their longer side until no part holds more than the given count
proc split_by_count {items most} {
  if {[llength $items] <= $most} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_count [lrange $sorted 0 $half-1] $most] [split_by_count [lrange $sorted $half end] $most]]
}

# Hang each memory clock pin on the register tree by a buffer beside the pin, fed from the output of the nearest branch buffer
proc hang_memory_clocks {pins master branches} {
  if {![llength $branches]} {
    error "no branch buffer to hang the memory clocks on"
  }
  set buffers {}
  foreach pin $pins {
    lassign [pin_center $pin] x y
    set best ""
    foreach branch $branches {
      lassign [inst_center $branch] branch_x branch_y
      set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    set name "[[$pin getInst] getName]_clock"
    set buffer [spine_buffer $name $master $x $y [output_of $best]]
    $pin connect [output_of $buffer]
    lappend buffers $buffer
    puts [format "spine: %s hung on the net of %s, %.0f um away" [[$pin getInst] getName] [$best getName] $best_distance]
  }
  return $buffers
}

# Swap every buffer, inverter and clock gate of a clock's tree to the same cell of another threshold voltage
proc clock_tree_to_vt {net vt} {
  set db [ord::get_db]
  set suffix [string map {VT {}} $vt]
  set swapped 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
          lappend next [$output getNet]
          continue
        }
        set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$suffix]]
        if {$twin eq "NULL"} {
          error "no $vt cell for $master on the clock tree"
        }
        if {[$twin getName] ne $master} {
          $inst swapMaster $twin
          incr swapped
        }
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  return $swapped
}

# The tap above each sink of the tree, by the sink's instance name
proc sink_taps {taps} {
  set result {}
  foreach tap $taps {
    set nets [list [output_of $tap]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [net_loads $net] {
          set inst [$iterm getInst]
          set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          } else {
            dict set result [$inst getName] $tap
          }
        }
      }
      set nets $next
    }
  }
  return $result
}
