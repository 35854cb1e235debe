# Tempest-RDO flow steps shared by the stages

source flow/settings.tcl

proc read_libraries {} {
  global tech_lef cell_lefs clock_lefs memory_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $clock_lefs $memory_lefs] {
    read_lef $lef
  }
  read_cell_libraries
}

proc read_cell_libraries {} {
  global cell_libs clock_libs memory_libs
  foreach lib [concat $cell_libs $clock_libs $memory_libs] {
    read_liberty $lib
  }
}

# Constraints, wire values and cell choice for every stage after synthesis
proc read_constraints {} {
  global func_sdc rc_script place_dont_use
  read_sdc $func_sdc
  source $rc_script
  set_dont_use $place_dont_use
}

# Set every port's setup budget a margin tighter than the constraints give
# The constraints' own variable and budget lines run again, with each -max budget raised by the margin, and the
# ready handshake's two ports, whose budget already holds 100 ps for the stack, by a margin of their own.
proc shift_port_budgets {margin {ready_margin 0.0}} {
  global func_sdc
  set stream [open $func_sdc]
  set lines [split [read $stream] \n]
  close $stream
  set script {}
  foreach line $lines {
    if {[regexp {^\s*(source|set)\s} $line]} {
      lappend script $line
    } elseif {[regexp {^\s*set_(input|output)_delay\s.*-max\s+([0-9.]+)\s} $line -> side budget]} {
      set shift [expr {[string match *_ready* $line] ? $ready_margin : $margin}]
      lappend script [regsub {\-max\s+[0-9.]+} $line "-max [expr {$budget + $shift}]"]
    }
  }
  if {[llength $script] < 10} {
    error "found [llength $script] port budget lines in $func_sdc"
  }
  namespace eval ::port_budgets [join $script \n]
}

# Put a buffer between each port and the logic that it meets
# Timing repair can fold a port's buffer into the logic behind it (apb_pwdata[8], merge_data[111] and
# merge_data[112] in run W7), and the sign-off wants a buffer on every port.
proc mend_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [$net getSigType] in {POWER GROUND}} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {([$bterm getIoType] eq "INPUT") != [$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE"} continue
      if {![get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        set logic 1
      }
    }
    if {$logic} {
      insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer
      lappend mended [$bterm getName]
    }
  }
  puts "port buffers: [llength $mended] ports mended [lrange $mended 0 9]"
}

# Run a script with the scan enable free
# The functional constraints hold scan_en at 0, and the timer gives a constant net no slew, so repair and the
# limit reports would pass over its tree. The script must bring the parasitics up to date before it times.
proc without_scan_case {script} {
  global scan_enable_port
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  uplevel 1 $script
  set_case_analysis 0 $port
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc stage_dir {stage} {
  global build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  return $dir
}

# Checkpoint: the database, and DEF and Verilog for the open tools
proc save_stage {stage} {
  global design_top
  set dir [stage_dir $stage]
  write_db $dir/$design_top.odb
  write_def $dir/$design_top.def
  write_verilog $dir/$design_top.v
  puts "saved $stage in $dir"
}

proc open_stage {stage} {
  global build_dir design_top
  read_db $build_dir/$stage/$design_top.odb
  read_cell_libraries
  read_constraints
  set_layers
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stop on any supply pin that is on no net of its kind
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  puts "supply pins: all connected"
}

# Stop on a memory closer to the core edge than the margin, off the site and track grid, or in another's halo
proc check_memories {} {
  global macro_core_distance site_pitch macro_grid macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]] cx0 cy0 cx1 cy1
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]] x0 y0 x1 y1
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "memory $name is not fixed in place"
    }
    if {$x0 < $cx0 + $macro_core_distance - 1e-6 || $y0 < $cy0 + $macro_core_distance - 1e-6 ||
        $x1 > $cx1 - $macro_core_distance + 1e-6 || $y1 > $cy1 - $macro_core_distance + 1e-6} {
      error "memory $name at ($x0 $y0 $x1 $y1) is closer than $macro_core_distance um to the core edge"
    }
    if {[$box xMin] % [dbu $site_pitch] || [$box yMin] % [dbu $macro_grid]} {
      error "memory $name at ($x0 $y0) is off the site and track grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 + 2 * $macro_halo - 1e-6 && $ox0 < $x1 + 2 * $macro_halo - 1e-6 &&
          $y0 < $oy1 + 2 * $macro_halo - 1e-6 && $oy0 < $y1 + 2 * $macro_halo - 1e-6} {
        error "memories $name and $other overlap with their halos"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
    puts [format "memory %-16s %-4s at %8.3f %8.3f" $name [$inst getOrient] $x0 $y0]
  }
  puts "memories: [expr {[llength $boxes] / 5}] legally placed"
}

# Stop on any endpoint that no constraint times
proc check_constrained {} {
  set report [file join [stage_dir checks] check_setup.txt]
  check_setup -verbose -unconstrained_endpoints > $report
  set text [string trim [read [set file [open $report]]]][close $file]
  if {$text ne ""} {
    puts $text
    error "unconstrained endpoints, listed in $report"
  }
  puts "constraints: every endpoint timed"
}

proc report_timing_summary {dir name} {
  report_checks -path_delay max -group_path_count 20 -format end > $dir/${name}_ends.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} > $dir/${name}_paths.txt
  report_tns > $dir/${name}_tns.txt
  report_wns > $dir/${name}_wns.txt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $name $wns $tns]
  return [list $wns $tns]
}

# The worst endpoints with their start, for reading by unit
proc report_worst_paths {file count} {
  set out [open $file w]
  puts $out "slack_ps\tstart\tend"
  set units {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$path_end slack] * 1e12}]
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end pin]]
    puts $out [format "%.1f\t%s\t%s" $slack $start $end]
    set key "[lindex [split $start ./] 0] -> [lindex [split $end ./] 0]"
    if {$slack < 0} {
      dict incr units $key
    }
  }
  close $out
  dict for {key count} $units {
    puts "failing endpoints, $key: $count"
  }
}
