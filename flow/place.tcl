# Tempest-RDO timing repair and detailed placement

source flow/common.tcl

open_stage place_global
set dir [stage_dir place]

# Buffer every port, the scan enable too, so that no port meets logic directly
# The scan enable's case analysis is lifted, because the buffering passes over an input that it holds.
without_scan_case {
  buffer_ports -inputs -outputs
}

# Buffer long and heavy nets, the scan enable's among them
set_max_fanout $place_max_fanout [current_design]
without_scan_case {
  estimate_parasitics -placement
  repair_design
}
detailed_placement
report_timing_summary $dir place_design

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
check_supply_pins
check_constrained

# Worst paths by start and end register
estimate_parasitics -placement
report_timing_summary $dir place
report_worst_paths $dir/worst_paths.tsv 400
report_design_area

save_stage place
