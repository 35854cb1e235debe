# Tempest-RDO detailed routing

source flow/common.tcl
source flow/stages.tcl

open_corners route_global
set dir [stage_dir route]
set_routing_layers -signal $signal_layers -clock $spine_layers

# Route on the global guides
detailed_route -output_drc $dir/drc_route.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Give the cells under any violation left a site of room on each side, and route their nets again
# The router can leave a violation where the M1 pins of one cell have more nets than tracks around them.
# Only those cells' nets lose their wires: with the wires of the neighbours that the legalizer moves
# taken out as well, the router left 8 of them unrouted, and it mends the neighbours' own wires itself.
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
if {[llength $knotted]} {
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
  puts "route: [llength $knotted] cells under violations get room, [llength $nets] nets routed again"
  detailed_route -output_drc $dir/drc_route.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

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
