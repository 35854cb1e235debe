# Tempest-RDO global placement and scan stitching

source flow/common.tcl
source flow/scan.tcl

open_stage floorplan
set dir [stage_dir place_global]

# Place once, then stitch the chains by location
global_placement -density $place_density -pad_left 1 -pad_right 1
stitch_scan_chains $dir/scan_chains.txt

# Place again with the chains and the lockup latch in
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -incremental

# Check memories, supplies and constraints
check_memories
check_supply_pins
check_constrained
estimate_parasitics -placement
report_timing_summary $dir place_global

save_stage place_global
