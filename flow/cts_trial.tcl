# Tempest-RDO trial clock tree

source flow/common.tcl

open_stage place
set dir [stage_dir cts_trial]

# Build the tree from the pin, clock wires estimated on M5 and M6
set_wire_rc -clock -layers $cts_wire_layers
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
report_clock_skew > $dir/skew.txt
report_clock_latency > $dir/latency.txt

# Sinks of clk: register clock pins and memory clock pins
set block [ord::get_db_block]
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins [string map {\\ {}} [$inst getName]]/clk]
  }
}

# Insertion at every sink, late edge at the slow corner
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [micron [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set file [open $dir/sinks.tsv w]
puts $file "sink\tx_um\ty_um\tdistance_um\tinsertion_ps"
set far_distance -1
set least 1e30
set most -1e30
foreach pin $sinks {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set insertion [get_property $pin arrival_max_rise]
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

# Record
set file [open $dir/summary.txt w]
puts $file [format "sinks %d" [llength $sinks]]
puts $file [format "far_sink %s" $far_pin]
puts $file [format "far_distance_um %.1f" $far_distance]
puts $file [format "far_insertion_ps %.1f" $far_insertion]
puts $file [format "max_insertion_ps %.1f" $most]
puts $file [format "min_insertion_ps %.1f" $least]
puts $file [format "skew_ps %.1f" [expr {$most - $least}]]
puts $file [format "insertion_limit_ps %.1f" $cts_insertion_limit]
puts $file [format "skew_limit_ps %.1f" $cts_skew_limit]
close $file
puts [format "cts: insertion %.1f ps at the far corner (%.0f um from the pin), skew %.1f ps over %d sinks" \
  $far_insertion $far_distance [expr {$most - $least}] [llength $sinks]]
if {$far_insertion > $cts_insertion_limit} {
  puts [format "cts: the far corner is over %.0f ps, so the clock needs a spine" $cts_insertion_limit]
}
report_timing_summary $dir cts_trial
