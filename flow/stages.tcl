# Tempest-RDO steps of the stages behind placement

# Open a stage with both corners; the memories' one view serves both
# Behind the clock tree the constraints are read with propagated clocks, so port budgets count from the built tree.
proc open_corners {stage {tree_built 1}} {
  global build_dir design_top cell_libs fast_cell_libs clock_libs fast_clock_libs memory_libs
  set ::clock_tree_built $tree_built
  read_db $build_dir/$stage/$design_top.odb
  define_corners slow fast
  foreach lib [concat $cell_libs $clock_libs $memory_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_cell_libs $fast_clock_libs $memory_libs] {
    read_liberty -corner fast $lib
  }
  read_constraints
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layers
}

# Setup and hold at each corner: paths in the stage's folder, a line a corner in the log
proc report_corners {dir name} {
  set figures {}
  foreach corner {slow fast} {
    set row {}
    foreach side {max min} {
      set wns [expr {min(0.0, [sta::worst_slack -$side -scene $corner])}]
      set tns 0.0
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0] {
        set tns [expr {$tns + [$path_end slack]}]
      }
      lappend row $wns [expr {$tns * 1e12}]
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -fields {slew cap input_pins fanout} \
        > $dir/${name}_${corner}_${side}_paths.txt
    }
    puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $name $corner {*}$row]
    dict set figures $corner $row
  }
  return $figures
}

# Count the markers in a report of the router, global or detailed
proc count_markers {file} {
  set stream [open $file]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# Signal nets with two pins or more and no wire at all
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Parasitics of the routed wires for both corners
# The kit's extraction rules hold one model, so each corner reads the same file, corner by corner.
proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_corner_parasitics {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_corner_parasitics $spef
}

# Each signal net's pins, by name
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Count the failing pins in a report of limits
proc count_limit_violations {file} {
  set stream [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  return $count
}

# Insertion of the core clock from the pin and its skew, over registers and memory clock pins
proc report_insertion {dir name} {
  set block [ord::get_db_block]
  set pin_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
  set pin_arrival [tcl::mathfunc::min {*}[lmap pin $pin_loads { get_property $pin arrival_max_rise }]]
  set arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend arrivals [get_property [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
    }
  }
  set most [expr {[tcl::mathfunc::max {*}$arrivals] - $pin_arrival}]
  set least [expr {[tcl::mathfunc::min {*}$arrivals] - $pin_arrival}]
  set file [open $dir/${name}_insertion.txt w]
  puts $file [format "sinks %d" [llength $arrivals]]
  puts $file [format "max_insertion_ps %.1f" $most]
  puts $file [format "min_insertion_ps %.1f" $least]
  puts $file [format "skew_ps %.1f" [expr {$most - $least}]]
  puts $file [format "port_driver_ps %.1f" $pin_arrival]
  close $file
  puts [format "%s: insertion %.1f ps at most from the pin (%.1f ps with the port's driver), skew %.1f ps over %d sinks" \
    $name $most [expr {$most + $pin_arrival}] [expr {$most - $least}] [llength $arrivals]]
}

# Give the cells under any violation left a site of room on each side, and route their nets again
# The router can leave a violation where the M1 pins of one cell have more nets than tracks around them.
# Only those cells' nets lose their wires: with the wires of the neighbours that the legalizer moves
# taken out as well, the router left 8 of them unrouted, and it mends the neighbours' own wires itself.
proc mend_violations {dir stage} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set boxes {}
  if {[file exists $dir/drc_route.rpt]} {
    set stream [open $dir/drc_route.rpt]
    set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $stream]]
    close $stream
  }
  set knotted {}
  foreach {all x0 y0 x1 y1} $boxes {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set box [$inst getBBox]
      if {[micron [$box xMin]] <= $x1 && [micron [$box xMax]] >= $x0 && [micron [$box yMin]] <= $y1 && [micron [$box yMax]] >= $y0} {
        lappend knotted $inst
      }
    }
  }
  if {![llength $knotted]} return
  set_placement_padding -instances [lmap inst $knotted { $inst getName }] -left 1 -right 1
  detailed_placement
  set nets {}
  foreach inst $knotted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "$stage: [llength $knotted] cells under violations get room, [llength $nets] nets routed again"
  detailed_route -output_drc $dir/drc_route.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}
