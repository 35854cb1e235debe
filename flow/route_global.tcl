# Tempest-RDO global routing

source flow/common.tcl
source flow/stages.tcl

open_corners cts
set dir [stage_dir route_global]
set_routing_layers -signal $signal_layers -clock $spine_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route, with the congestion report
# The router writes the report only where an edge is over capacity, so a report of an earlier run must go first.
file delete -force $dir/congestion.rpt $dir/congestion_first.rpt
global_route -congestion_report_file $dir/congestion.rpt -verbose
if {[file exists $dir/congestion.rpt]} {
  file rename $dir/congestion.rpt $dir/congestion_first.rpt
}

# Timing on the global routes
estimate_parasitics -global_routing
report_corners $dir route_global_first

# Repair setup and hold on the global routes, and route the changes
global_route -start_incremental
repair_timing -setup -setup_margin $route_global_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Drop the first route's congestion markers before the incremental route
# A route that ends clean stores no markers, and the router then writes the first route's markers into its report again.
set block [ord::get_db_block]
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete -force $dir/congestion.rpt
global_route -end_incremental

# Route every net again once the repair is in
# The incremental route of L11a started from an overflow of 739 and ended its 50 passes with 9 edges over
# capacity, where the first route of the same placement had converged to 2.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete -force $dir/congestion.rpt
global_route -congestion_report_file $dir/congestion.rpt -verbose
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_corners $dir route_global
report_worst_paths $dir/worst_paths.tsv 400
report_clock_skew > $dir/skew.txt
report_wire_length -summary -global_route > $dir/wire_length.txt

write_guides $dir/route.guide
save_stage route_global

# Stop on overflow beyond a few edges. The router ends without an error where the edges over capacity still have free tracks.
set overflow [expr {[file exists $dir/congestion.rpt] ? [count_markers $dir/congestion.rpt] : 0}]
puts "route_global: $overflow gcell edges over capacity, $route_overflow_limit allowed"
if {$overflow > $route_overflow_limit} {
  error "global routing left $overflow gcell edges over capacity; see $dir/congestion.rpt"
}
