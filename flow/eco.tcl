# Tempest-RDO repair on the routed wires

source flow/common.tcl
source flow/stages.tcl
source flow/reroute.tcl

open_corners route
set dir [stage_dir eco]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $spine_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Time the routed wires at each corner
set spef $build_dir/route/$design_top.spef
read_corner_parasitics $spef
report_corners $dir eco_first
without_scan_case {
  read_corner_parasitics $spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits_first.txt
}
puts "eco_first: [count_limit_violations $dir/limits_first.txt] slew, capacitance and fanout violations"

# Record every cell and every net's pins, to find what the repair touches
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [net_pins]

# Repair design rules, then setup at the slow corner and hold at both
remove_fillers
global_route -start_incremental
without_scan_case {
  read_corner_parasitics $spef
  repair_design
}
# Keep 10 ps of setup at every other endpoint through the setup and hold repairs
# With none, the hold repair put four buffers on a reference builder path whose setup it took to 0 ps on estimated
# wires, and sign-off read that path at -1.1 ps at SS once routed (trial L11b). With 5 ps, the setup repair of trial
# L12d ended a reference builder path at +4.2 ps on its wires, and the hold buffers and new routes took it to -1.3 ps.
set eco_setup_margin 10.0

# Keep the south link outputs far inside their budgets
# The stack check read the south link at -24.7 ps at SS (run K13). The upper instance's above_out_valid met its own
# budget by 124 ps behind the core reset's gate, and the lower instance's input path holds the port's hold buffers,
# so the output side must give up the difference.
set eco_link_output_margin 180.0
proc shift_link_outputs {margin} {
  global func_sdc
  set stream [open $func_sdc]
  set text [read $stream]
  close $stream
  if {![regexp {set_output_delay\s+\{\*\}\$core_clock\s+-max\s+([0-9.]+)\s+\$link_out} $text -> budget]} {
    error "no budget for the link outputs in $func_sdc"
  }
  namespace eval ::port_budgets [list set_output_delay {*}[namespace eval ::port_budgets {set core_clock}] \
    -max [expr {$budget + $margin}] [get_ports -filter "direction == output" above_out_*]]
}

# Repair setup with a margin at the ports
# The sign-off takes the port budgets' reference register at each corner alone and read setup at SS on the port
# paths behind orig_valid 10 to 20 ps worse than this session of two corners (run W6), where the hold buffers of
# the port margin below had used the difference. The ready ports get their margin in the hold repair alone: on
# an earlier layout the setup repair could not give it to above_in_ready and then took back all its changes.
shift_port_budgets $eco_port_setup_margin
shift_link_outputs [expr {$eco_port_setup_margin + $eco_link_output_margin}]
repair_timing -setup -setup_margin $eco_setup_margin

# Repair hold with more margin at the ports and the memory inputs
# Sign-off's fast corner read hold at the data inputs 13 to 24 ps worse than this stage (runs W5, T9 and L5), where
# the port budgets count from a mean clock arrival that sign-off takes afresh at each corner alone, and the memories'
# view is typical only.
set port_clock [at_mean_arrival clk]
# The scan inputs count too: sign-off read hold at FF on scan_in[5] 1.4 ps short with only the general margin (run W7).
set data_inputs [get_ports -filter "direction == input" {orig_* merge_* pred_* recon_* decision_* above_* scan_in*}]
set data_outputs [get_ports -filter "direction == output" {orig_* merge_* pred_* recon_* decision_* above_*}]
set memory_clocks [get_pins *.u_mem/clk]
if {[llength $memory_clocks] != [llength [concat {*}$memory_pairs $node_memory]]} {
  error "found [llength $memory_clocks] memory clock pins"
}
set_input_delay {*}$port_clock -min [expr {-$eco_port_hold_margin}] $data_inputs
set_output_delay {*}$port_clock -min [expr {-$eco_port_hold_margin}] $data_outputs
set_clock_uncertainty -hold [expr {$eco_port_hold_margin + 8.0}] $memory_clocks
shift_port_budgets $eco_port_setup_margin $eco_port_setup_margin
shift_link_outputs [expr {$eco_port_setup_margin + $eco_link_output_margin}]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# Delay the port registers that the hold repair left short
# The repair adds no buffer to an input net whose setup is spent on another load, as merge_valid ahead of the merge
# port's counters, and sign-off's fast corner read merge_valid to the valid register 8.7 ps short (run W16). A
# buffer before the register's own pin leaves the other loads' setup alone.
set port_hold_buffer_cell BUFx2_ASAP7_75t_R
set port_hold_setup_room 40.0
set port_hold_rounds 6
for {set round 1} {$round <= $port_hold_rounds} {incr round} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -from $data_inputs -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin slack_max] >= $port_hold_setup_room} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell $port_hold_buffer_cell -load_pins $pin -buffer_name port_hold -net_name port_hold
  }
  puts "eco: round $round of port hold buffers before [llength $short] registers, such as [get_full_name [lindex $short 0]]"
}
set_input_delay {*}$port_clock -min 0 $data_inputs
set_output_delay {*}$port_clock -min 0 $data_outputs
unset_clock_uncertainty -hold $memory_clocks
shift_port_budgets 0

# Put back the port buffers that the repairs folded into logic
mend_port_buffers $port_buffer_cell

# Legalize the new and resized cells around the others, which stay put
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose cells or pins changed, and route those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added new cells, [dict size $touched] nets routed again"

# The detailed route and its check judge the result, so a gcell edge left full does not stop the repair
global_route -end_incremental -allow_congestion
file delete -force $dir/drc_route.rpt
set route_iterations 24
detailed_route -output_drc $dir/drc_route.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -verbose 1
mend_violations $dir eco

# Count antenna violations
set antennas [check_antennas -report_file $dir/antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill, then check the rules and the connections with the fill in place
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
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
  mend_violations $dir eco
  route_violating_nets $dir/drc.rpt eco $seed
  set antennas [check_antennas -report_file $dir/antenna.rpt]
  puts "eco: $antennas antenna violations after that route"
  filler_placement $fill_cells
  global_connect
  file delete -force $dir/drc.rpt
  detailed_route -check_only -output_drc $dir/drc.rpt
  set violations [expr {[file exists $dir/drc.rpt] ? [count_markers $dir/drc.rpt] : 0}]
}
set unrouted [unrouted_nets]
puts "eco: $violations violations left, [llength $unrouted] nets without wire"

set file [open $dir/summary.txt w]
puts $file "antenna_violations $antennas"
puts $file "drc_violations $violations"
puts $file "unrouted_nets [llength $unrouted]"
puts $file "nets_routed_again [dict size $touched]"
close $file
save_stage eco

if {$antennas || $violations || [llength $unrouted]} {
  error "the repair left $violations violations, $antennas antenna violations and [llength $unrouted] nets without wire, such as [lrange $unrouted 0 4]; see $dir"
}

# Time the new wires
# Extraction drops the router's patches, so it runs once the database is saved.
extract_corner_parasitics $dir/$design_top.spef
report_corners $dir eco
report_worst_paths $dir/worst_paths.tsv 400
report_insertion $dir eco
without_scan_case {
  read_corner_parasitics $dir/$design_top.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
}
puts "eco: [count_limit_violations $dir/limits.txt] slew, capacitance and fanout violations"
