# Tempest-RDO clock tree

source flow/common.tcl
source flow/stages.tcl
source flow/spine.tcl

open_corners place 0
set dir [stage_dir cts]
set block [ord::get_db_block]

# Estimate and route every clock wire on the spine's layers
set_wire_rc -clock -layers $cts_wire_layers
set_routing_layers -signal $signal_layers -clock $spine_layers

# Take the memories off the clock
set clock_net [$block findNet clk]
set memory_pins [detach_memory_clocks $clock_net]

# Sort the registers into regions of equal count
if {$spine_columns % 2} {
  error "the spine splits its columns into two halves, so spine_columns must be even"
}
set direct {}
set gates {}
foreach iterm [net_loads $clock_net] {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend direct $iterm
  }
}
set points {}
foreach iterm $direct {
  lappend points [inst_center [$iterm getInst]]
}
foreach gate $gates {
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    lappend points [inst_center [$iterm getInst]]
  }
}
set regions [spine_regions $points $spine_columns $spine_rows]
set region_count [expr {$spine_columns * $spine_rows}]
for {set region 0} {$region < $region_count} {incr region} {
  set members($region) {}
}
foreach point $points {
  lappend members([region_of $regions {*}$point]) $point
}

# Place a tap at the middle of each region
set taps {}
set tap_points {}
for {set region 0} {$region < $region_count} {incr region} {
  lassign [mean_point $members($region)] x y
  set tap [spine_buffer spine_tap_$region $spine_inverter $x $y $clock_net]
  lappend taps $tap
  lappend tap_points [inst_center $tap]
}

# Give each region branch buffers below its tap, a branch a group of nearby registers
set branches {}
set branch_groups {}
foreach iterm $direct {
  set point [inst_center [$iterm getInst]]
  dict lappend branch_groups [region_of $regions {*}$point] [list $iterm {*}$point]
}
dict for {region items} $branch_groups {
  foreach part [split_by_count $items $spine_branch_size] {
    set branch [spine_buffer spine_branch_[llength $branches] $spine_branch_buffer \
      {*}[mean_point [lmap item $part { lrange $item 1 2 }]] [output_of [lindex $taps $region]]]
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect [output_of $branch]
    }
    lappend branches $branch
  }
}

# Copy each clock gate into the regions that it reaches, a copy a branch, right below the tap
set gated_nets {}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [net_loads $gated] {
    set point [inst_center [$iterm getInst]]
    dict lappend groups [region_of $regions {*}$point] [list $iterm {*}$point]
  }
  $gate swapMaster [[ord::get_db] findMaster $spine_gate]
  set first 1
  dict for {region items} $groups {
    foreach part [split_by_count $items $spine_branch_size] {
      lassign [mean_point [lmap item $part { lrange $item 1 2 }]] x y
      if {$first} {
        set copy $gate
        set net $gated
        set first 0
      } else {
        set name "[$gate getName]_copy$copies"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        set net [odb::dbNet_create $block ${name}_gclk]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach item $part {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $net setSigType CLOCK
      set clock_pin [$copy findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [output_of [lindex $taps $region]]
      $copy setLocation [dbu [lindex [clear_of_memories $x $y] 0]] [dbu $y]
      $copy setPlacementStatus PLACED
      lappend gated_nets $net
    }
  }
}
global_connect
puts "spine: [llength $branches] branch buffers, [llength $gates] clock gates in [llength $gated_nets] copies, $copies new"

# Trunk: a root in the core right beside the clk pin, repeaters to the middle of the taps, then halves, rows and taps
set core [$block getCoreArea]
set pin_box [[$block findBTerm clk] getBBox]
set root_reach [expr {[micron [[[ord::get_db] findMaster $spine_inverter] getWidth]] / 2 + $site_pitch}]
set pin_x [micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pin_x [expr {min(max($pin_x, [micron [$core xMin]] + $root_reach), [micron [$core xMax]] - $root_reach)}]
set pin_y [expr {min(max($pin_y, [micron [$core yMin]] + $row_pitch), [micron [$core yMax]] - $row_pitch)}]
set center [mean_point $tap_points]
# Keep an even count of repeaters, so that the root is a buffer and the clk pin sees a light load
set run_length [expr {abs([lindex $center 0] - $pin_x) + abs([lindex $center 1] - $pin_y)}]
set run_count [expr {max(0, int(ceil($run_length / $spine_repeat_distance)) - 1)}]
if {$run_count % 2} {
  incr run_count
}
set run_distance [expr {$run_length / ($run_count + 1) + $site_pitch}]
set root [spine_buffer spine_root $spine_buffer $pin_x $pin_y $clock_net]
set trunk [list $root]
lassign [spine_run spine_run $spine_inverter [list $pin_x $pin_y] $center [output_of $root] $run_distance] net cells
lappend trunk {*}$cells
set middle [spine_buffer spine_middle $spine_inverter {*}$center $net]
lappend trunk $middle
set half_columns [expr {$spine_columns / 2}]
foreach half {0 1} {
  set half_points {}
  for {set column [expr {$half * $half_columns}]} {$column < ($half + 1) * $half_columns} {incr column} {
    for {set row 0} {$row < $spine_rows} {incr row} {
      lappend half_points [lindex $tap_points [expr {$column * $spine_rows + $row}]]
    }
  }
  set half_buffer [spine_buffer spine_half_$half $spine_inverter {*}[mean_point $half_points] [output_of $middle]]
  lappend trunk $half_buffer
  for {set row 0} {$row < $spine_rows} {incr row} {
    set row_taps {}
    for {set column [expr {$half * $half_columns}]} {$column < ($half + 1) * $half_columns} {incr column} {
      lappend row_taps [expr {$column * $spine_rows + $row}]
    }
    set row_buffer [spine_buffer spine_row_${half}_$row $spine_inverter {*}[mean_point [lmap tap $row_taps { lindex $tap_points $tap }]] [output_of $half_buffer]]
    lappend trunk $row_buffer
    foreach tap $row_taps {
      set input [[lindex $taps $tap] findITerm A]
      $input disconnect
      $input connect [output_of $row_buffer]
    }
  }
}
global_connect

# Keep the clock upright at the taps
if {[llength $cells] % 2} {
  error "the trunk has [llength $cells] repeaters, so the taps would clock on the falling edge"
}

# Route the spine wide
# The net from the clk pin to the spine's root buffer keeps the default rule. It is 2.6 um long, and the abstract
# holds the metal within 1 um of the die edge to the minimum width, which a wide wire there breaks wherever the
# router tapers less of it (64 nm in trial L12b).
create_ndr -name spine_wide -width $spine_wire_widths -spacing $spine_wire_spacings
foreach inst $trunk {
  assign_ndr -ndr spine_wide -net [[output_of $inst] getName]
}

# Legalize the spine and the moved gates, then keep the spine as built
detailed_placement
foreach inst [concat $trunk $taps] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $trunk $taps $branches] { $inst getName }]
puts "spine: [llength $trunk] trunk buffers, [llength $taps] taps"

# Build the branches below the taps and the APB clock's tree, then fill the taps' own nets
# The second pass sees the built branches, so it delays the early ones: gated and free branches come out balanced.
set branch_nets [lmap inst $branches { [output_of $inst] getName }]
set gated_names [lmap net $gated_nets { $net getName }]
clock_tree_synthesis -buf_list $cts_buffers -max_slew $cts_max_slew -clk_nets [concat $branch_nets $gated_names pclk]
clock_tree_synthesis -buf_list $cts_buffers -max_slew $cts_max_slew -clk_nets [lmap tap $taps { [output_of $tap] getName }]

# Hang the memories on the branch nets, each by a buffer strong enough for its heavy clock pin
# A memory's clock pin loads its buffer more than a leaf's registers do, so it is fed one level above the leaves.
set memory_buffers [hang_memory_clocks $memory_pins $spine_branch_buffer $branches]
set_dont_touch [lmap inst $memory_buffers { $inst getName }]
global_connect
detailed_placement

# Swap the built tree to SLVT
puts "spine: [clock_tree_to_vt $clock_net $clock_vt] clock cells swapped to $clock_vt"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion from the pin at every sink, late edge at the slow corner
# The constraints give the clk port the chip's driver, whose delay comes before the pin, so insertion
# counts from the arrival at the pin's load and the arrival with that driver is recorded beside it.
set pin_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set pin_arrival [tcl::mathfunc::min {*}[lmap pin $pin_loads { get_property $pin arrival_max_rise }]]
set port_box [[$block findBTerm clk] getBBox]
set port_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [micron [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set sink_names [lmap pin $sinks { get_full_name $pin }]
foreach pin $memory_pins {
  set name [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  if {$name ni $sink_names} {
    lappend sinks [get_pins $name]
  }
}
set file [open $dir/sinks.tsv w]
puts $file "sink\tx_um\ty_um\tdistance_um\tinsertion_ps"
set far_distance -1
set least 1e30
set most -1e30
set sink_count 0
foreach pin $sinks {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[is_clock_gate $inst]} continue
  incr sink_count
  lassign [inst_center $inst] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set insertion [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" [get_full_name $pin] $x $y $distance $insertion]
  set least [expr {min($least, $insertion)}]
  set most [expr {max($most, $insertion)}]
  if {$distance > $far_distance} {
    set far_distance $distance
    set far_pin [get_full_name $pin]
    set far_insertion $insertion
  }
}
close $file

# Insertion by segment: pin to the taps, taps to the register leaves, and the memory clock pins
# The taps invert, so the clock's rising edge reaches their inputs falling
set tap_insertion {}
foreach tap $taps {
  dict set tap_insertion [$tap getName] [expr {[get_property [get_pins [$tap getName]/A] arrival_max_fall] - $pin_arrival}]
}
set trunk_most [tcl::mathfunc::max {*}[dict values $tap_insertion]]
set leaf_most -1e30
set memory_most -1e30
set tap_of [sink_taps $taps]
foreach pin $sinks {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[is_clock_gate $inst]} continue
  set insertion [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
  if {[[$inst getMaster] isBlock]} {
    set memory_most [expr {max($memory_most, $insertion)}]
  } elseif {[dict exists $tap_of [$inst getName]]} {
    set tap [dict get $tap_of [$inst getName]]
    set leaf_most [expr {max($leaf_most, $insertion - [dict get $tap_insertion [$tap getName]])}]
  }
}
set segments [list \
  "pin to taps" $trunk_most $spine_trunk_budget \
  "taps to register leaves" $leaf_most $spine_leaf_budget \
  "pin to memory clock pins" $memory_most $spine_memory_budget]
foreach {segment figure budget} $segments {
  puts [format "cts: %-26s %6.1f ps, budget %6.1f ps%s" $segment $figure $budget [expr {$figure > $budget ? ", over" : ""}]]
}

# Distance from each register to its tap
set tap_distances {}
foreach point $points {
  lassign $point x y
  lassign [lindex $tap_points [region_of $regions $x $y]] tap_x tap_y
  lappend tap_distances [expr {hypot($x - $tap_x, $y - $tap_y)}]
}
set tap_distances [lsort -real $tap_distances]
set tap_far [lindex $tap_distances end]
set tap_most [lindex $tap_distances [expr {int(0.95 * [llength $tap_distances])}]]

# Record the tree
set skew [expr {$most - $least}]
set file [open $dir/summary.txt w]
puts $file [format "taps %d" [llength $taps]]
puts $file [format "tap_distance_max_um %.1f" $tap_far]
puts $file [format "tap_distance_p95_um %.1f" $tap_most]
puts $file [format "sinks %d" $sink_count]
puts $file [format "far_sink %s" $far_pin]
puts $file [format "far_distance_um %.1f" $far_distance]
puts $file [format "far_insertion_ps %.1f" $far_insertion]
puts $file [format "max_insertion_ps %.1f" $most]
puts $file [format "min_insertion_ps %.1f" $least]
puts $file [format "port_driver_ps %.1f" $pin_arrival]
puts $file [format "max_arrival_ps %.1f" [expr {$most + $pin_arrival}]]
puts $file [format "skew_ps %.1f" $skew]
puts $file [format "insertion_budget_ps %.1f" $cts_insertion_budget]
puts $file [format "skew_limit_ps %.1f" $cts_skew_limit]
foreach {segment figure budget} $segments {
  set key [string map {" " _} $segment]
  puts $file [format "%s_ps %.1f" $key $figure]
  puts $file [format "%s_budget_ps %.1f" $key $budget]
}
close $file
puts [format "cts: insertion %.1f ps at the far corner (%.0f um from the pin), %.1f ps at most, skew %.1f ps over %d sinks" \
  $far_insertion $far_distance $most $skew $sink_count]
puts [format "cts: the port's driver adds %.1f ps ahead of the pin, %.1f ps at most with it" $pin_arrival [expr {$most + $pin_arrival}]]
puts [format "cts: registers lie up to %.0f um from their tap, 95%% within %.0f um" $tap_far $tap_most]
if {$most > $cts_insertion_budget} {
  puts [format "cts: insertion over the budget of %.0f ps" $cts_insertion_budget]
}
if {$skew > $cts_skew_limit} {
  puts [format "cts: skew over the limit of %.0f ps" $cts_skew_limit]
}
report_clock_skew > $dir/skew.txt
report_clock_latency > $dir/latency.txt

# Repair the nets that the copied clock gates spread, the scan enable's among them
without_scan_case {
  estimate_parasitics -placement
  repair_design
}

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc

# Repair setup at the slow corner and hold at both
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check supplies
# The constraints are not checked again here: after the tree, check_setup counts the APB inputs that drive nothing as endpoints.
global_connect
check_supply_pins

estimate_parasitics -placement
report_corners $dir cts
report_worst_paths $dir/worst_paths.tsv 400
without_scan_case {
  estimate_parasitics -placement
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
}
report_design_area

save_stage cts
