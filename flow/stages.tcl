# Tempest-RDO steps of the stages behind placement

# Open a stage with both corners; the memories' one view serves both
# Behind the clock tree the constraints are read with propagated clocks, so port budgets count from the built tree.
proc open_corners {stage {tree_built 1}} {
  global build_dir design_top cell_libs fast_cell_libs memory_libs
  set ::clock_tree_built $tree_built
  read_db $build_dir/$stage/$design_top.odb
  define_corners slow fast
  foreach lib [concat $cell_libs $memory_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_cell_libs $memory_libs] {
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
