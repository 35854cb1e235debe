# Tempest-RDO global placement and scan stitching

source flow/common.tcl
source flow/scan.tcl

open_stage floorplan
set dir [stage_dir place_global]

# Hold the cell density down along the memories' north edges while placing
# Routes from the cells right above a memory can only turn east or west, and the reference builder placed there
# left the gcells along the edge of u_orig1 over capacity (trials L1 and L3). The legalizer takes no partial
# blockage over the fixed taps, so the blockages go once the cells are placed.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match "*$node_memory*" [$inst getName]]} continue
  set box [$inst getBBox]
  set top [expr {min([micron [$box yMax]] + $memory_top_band, [micron [[$block getCoreArea] yMax]])}]
  create_blockage -region [list [micron [$box xMin]] [micron [$box yMax]] [micron [$box xMax]] $top] \
    -max_density $memory_top_density
}

# Place once, then stitch the chains by location
global_placement -density $place_density -pad_left 1 -pad_right 1
stitch_scan_chains $dir/scan_chains.txt

# Place again with the chains and the lockup latch in
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -incremental
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Check memories, supplies and constraints
check_memories
check_supply_pins
check_constrained
estimate_parasitics -placement
report_timing_summary $dir place_global

save_stage place_global
