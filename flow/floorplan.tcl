# Tempest-RDO floorplan

source flow/common.tcl
source flow/scan.tcl

# Read the synthesized netlist
read_libraries
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_constraints
set block [ord::get_db_block]

# Measure cells and memories
set cell_area 0.0
set memory_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    lappend memories $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized cells %.1f um2, memories %.1f um2 in %d instances" $cell_area $memory_area [llength $memories]]

proc memory {name} {
  global memories
  set found {}
  foreach inst $memories {
    if {$name in [split [$inst getName] ./]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] memory instances are named $name"
  }
  return [lindex $found 0]
}

proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-9)}] }
    down { set steps [expr {floor($steps + 1e-9)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# A pair: the west memory mirrored, so that both pin edges face the channel
proc place_pair {pair x y} {
  global macro_channel site_pitch
  lassign $pair west east
  set width [micron [[[memory $west] getMaster] getWidth]]
  place_memory [memory $west] $x $y MY
  set east_x [snap [expr {$x + $width + $macro_channel}] $site_pitch up]
  place_memory [memory $east] $east_x $y R0
  return [expr {$east_x + $width}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
}

# Lay out the core twice: the first pass measures the share of the taps, the second sizes the core with it
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[micron [$tap_master getWidth]] * [micron [$tap_master getHeight]]}]
set tap_share 0.0
foreach pass {1 2} {

  # Size the core at 3:2 on whole sites and row pairs
  set core_area [expr {($cell_area + $memory_area) / ($core_utilization - $tap_share)}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_width / $core_aspect}]
  set core_width [expr {round($core_width / ($site_pitch * 2)) * $site_pitch * 2}]
  set core_height [expr {round($core_height / ($row_pitch * 2)) * $row_pitch * 2}]
  if {[info exists frozen_core]} {
    puts [format "core for 52 %%: %.3f x %.3f um; the frozen outline stands" $core_width $core_height]
    lassign $frozen_core core_width core_height
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
  }
  set core_x0 $core_margin
  set core_y0 $core_margin
  set core_x1 [expr {$core_margin + $core_width}]
  set core_y1 [expr {$core_margin + $core_height}]
  puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  source $tracks_script
  set_layers

  # Place the node memory in the southeast, the row above it
  set node [memory $node_memory]
  set node_x [snap [expr {$core_x1 - $macro_core_distance - [micron [[$node getMaster] getWidth]]}] $site_pitch down]
  set node_y [snap [expr {$core_y0 + $macro_core_distance}] $macro_grid up]
  place_memory $node $node_x $node_y R0
  set node_top [expr {$node_y + [micron [[$node getMaster] getHeight]]}]

  set memory_height [micron [[[memory [lindex $memory_pairs 0 0]] getMaster] getHeight]]
  set memory_width [micron [[[memory [lindex $memory_pairs 0 0]] getMaster] getWidth]]
  set row_y [expr {max($core_y0 + ($core_height - $memory_height) / 2.0, $node_top + $node_memory_gap)}]
  set row_y [snap $row_y $macro_grid nearest]
  if {$row_y + $memory_height > $core_y1 - $macro_core_distance} {
    error "the memory row does not fit between the node memory and the north edge"
  }

  # Original memories on the west side, reconstruction memories back to back on the east side
  place_pair [lindex $memory_pairs 0] [snap [expr {$core_x0 + $macro_core_distance}] $site_pitch up] $row_y
  set east_pairs [lrange $memory_pairs 1 end]
  set pair_width [expr {2 * $memory_width + $macro_channel + $site_pitch}]
  set x [expr {$core_x1 - $macro_core_distance - [llength $east_pairs] * $pair_width - ([llength $east_pairs] - 1) * 2 * $macro_halo}]
  set x [snap $x $site_pitch up]
  set reference_builder_east $x
  foreach pair $east_pairs {
    set x [place_pair $pair $x $row_y]
    set x [snap [expr {$x + 2 * $macro_halo}] $site_pitch up]
  }

  # Soft blockages on the memories' backs; the backs of the middle pairs share only their halos
  foreach inst $memories {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
      set edge [expr {$x0 - $macro_core_distance - $macro_back_blockage < $core_x0 ? $core_x0 : $x0 - $macro_back_blockage}]
      set region [list $edge $y0 $x0 $y1]
    } else {
      set edge [expr {$x1 + $macro_core_distance + $macro_back_blockage > $core_x1 ? $core_x1 : $x1 + $macro_back_blockage}]
      set region [list $x1 $y0 $edge $y1]
    }
    if {[lindex $region 2] - [lindex $region 0] > 2 * $macro_halo + 1e-6} {
      create_blockage -region $region -soft
    }
  }

  # Taps, cut back from the memories by their halos
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_total 0.0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      set tap_total [expr {$tap_total + $tap_area}]
    }
  }
  set tap_share [expr {$tap_total / ($core_width * $core_height)}]
  set utilization [expr {($cell_area + $tap_total + $memory_area) / ($core_width * $core_height)}]
  puts [format "pass %d: taps %.2f%% of the core, utilization %.2f%%" $pass [expr {100 * $tap_share}] [expr {100 * $utilization}]]

  # Clear the first pass
  if {$pass == 1} {
    tapcell_ripup
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $memories {
      $inst setPlacementStatus PLACED
    }
  }
}

# Check the outline against the side pins' track pitch and the core
set pitches [expr {$die_height / $side_pin_pitch}]
if {abs($pitches - round($pitches)) > 1e-6} {
  error [format "die height %.3f um is not a multiple of %.3f um" $die_height $side_pin_pitch]
}
if {$core_x1 + $core_margin > $die_width + 1e-6 || $core_y1 + $core_margin - 0.05 > $die_height + 1e-6} {
  error [format "core %.3f x %.3f um does not fit the die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
}

# Check the memories: inside the core by the margin, on the grid, apart with their halos
check_memories

# Pins
source flow/pins.tcl

# Power grid
source flow/power.tcl

# Check constraints before the scan pins open new endpoints
check_constrained

# Scan flip-flops
swap_scan_flops
check_supply_pins

# Report the floorplan
set dir [stage_dir floorplan]
set file [open $dir/outline.txt w]
puts $file [format "core_width_um %.3f" $core_width]
puts $file [format "core_height_um %.3f" $core_height]
puts $file [format "synthesized_cell_area_um2 %.3f" $cell_area]
puts $file [format "tap_area_um2 %.3f" $tap_total]
puts $file [format "memory_area_um2 %.3f" $memory_area]
puts $file [format "utilization %.4f" $utilization]
close $file
puts [format "utilization %.2f%% (cells, taps and memories over the core)" [expr {100 * $utilization}]]
report_timing_summary $dir floorplan

save_stage floorplan
