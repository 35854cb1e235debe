# Tempest-RDO detailed routing

source flow/common.tcl
source flow/stages.tcl

open_corners route_global
set dir [stage_dir route]
set_routing_layers -signal $signal_layers -clock $spine_layers

# Route on the global guides
detailed_route -output_drc $dir/drc_route.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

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
