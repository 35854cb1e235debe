# Tempest-RDO detailed routing

source flow/common.tcl
source flow/stages.tcl
source flow/reroute.tcl

open_corners route_global
set dir [stage_dir route]
set_routing_layers -signal $signal_layers -clock $spine_layers

# Route on the global guides
# The router can settle at a few spacing violations and go on for all its iterations without a gain (19 on
# M2 from iteration 21 to 27), so it stops earlier and the cells under what is left get room below.
set route_iterations 24
detailed_route -output_drc $dir/drc_route.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -verbose 1

# Give the cells under any violation left a site of room on each side, and route their nets again
mend_violations $dir route

# Count antenna violations
# The kit has no diode cell, so the router's own bridges at the end of the route are the only repair.
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill every row, then check the rules and the connections again with the fill in place
# The check may leave no report where it finds nothing, so every net is also checked for wire of its own.
filler_placement $fill_cells
global_connect
check_placement -verbose
file delete -force $dir/drc.rpt
detailed_route -check_only -output_drc $dir/drc.rpt
set violations [expr {[file exists $dir/drc.rpt] ? [count_markers $dir/drc.rpt] : 0}]
for {set seed 1} {$violations && $seed <= 3} {incr seed} {
  remove_fillers
  set stream [open $dir/drc.rpt]
  set text [read $stream]
  close $stream
  set stream [open $dir/drc_route.rpt w]
  puts -nonewline $stream [regsub -all {\(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $text {(\1, \2)}]
  close $stream
  mend_violations $dir route
  route_violating_nets $dir/drc.rpt route $seed
  set antennas [check_antennas -report_file $dir/antenna.rpt]
  puts "route: $antennas antenna violations after that route"
  filler_placement $fill_cells
  global_connect
  file delete -force $dir/drc.rpt
  detailed_route -check_only -output_drc $dir/drc.rpt
  set violations [expr {[file exists $dir/drc.rpt] ? [count_markers $dir/drc.rpt] : 0}]
}
set unrouted [unrouted_nets]
puts "route: $violations violations left, [llength $unrouted] nets without wire"

set file [open $dir/summary.txt w]
puts $file "antenna_violations $antennas"
puts $file "drc_violations $violations"
puts $file "unrouted_nets [llength $unrouted]"
close $file
report_wire_length -summary -detailed_route > $dir/wire_length.txt
save_stage route

if {$antennas || $violations || [llength $unrouted]} {
  error "routing left $violations violations, $antennas antenna violations and [llength $unrouted] nets without wire, such as [lrange $unrouted 0 4]; see $dir"
}

# Time the routed wires and keep their parasitics for the repair
# Extraction drops the router's patches, so it runs once the database is saved.
extract_corner_parasitics $dir/$design_top.spef
report_corners $dir route
report_insertion $dir route
without_scan_case {
  read_corner_parasitics $dir/$design_top.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
}
puts "route: [count_limit_violations $dir/limits.txt] slew, capacitance and fanout violations"
