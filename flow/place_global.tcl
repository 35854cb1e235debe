# Tempest-RDO global placement and scan stitching

source flow/common.tcl
source flow/scan.tcl

open_stage floorplan
set dir [stage_dir place_global]

# Hold the cell density down along the memories' north edges and in the channels while placing
# Routes from the cells right above a memory can only turn east or west, and the reference builder placed there
# left the gcells along the edge of u_orig1 over capacity (trials L1 and L3). The pins of a pair face each other
# across its channel, and their routes leave it at the north mouth, where the gcells stayed over capacity with
# bands over the memories alone and the channel filled like the open core (trials L8, L9 and L10a). Each band
# therefore spans the whole pair, and the channel is held lower. The legalizer takes no partial blockage over the
# fixed taps, so the blockages go once the cells are placed.
set block [ord::get_db_block]
set core_top [micron [[$block getCoreArea] yMax]]
foreach pair $memory_pairs {
  lassign [lmap name $pair { [$block findInst $name.u_mem] getBBox }] west east
  set top [micron [$west yMax]]
  create_blockage -region [list [micron [$west xMin]] $top [micron [$east xMax]] [expr {min($top + $memory_top_band, $core_top)}]] \
    -max_density $memory_top_density
  create_blockage -region [list [micron [$west xMax]] [micron [$west yMin]] [micron [$east xMin]] $top] \
    -max_density $memory_channel_density
}

# Hold the density down north of the memory row between the original pair and the reconstruction pairs
# The reference builder's copy and window registers fill that gap, whose tap columns cut M2. Global routing of
# trial L15a left seven edges one track into the reserve on M2, M3 and M4 at the tap column x 85.5 um, 172 to
# 188 um, where L12 had left four at 157 to 164 um, and trial L15b, placed at a density of 0.60, the same seven.
set west_pair [[$block findInst [lindex $memory_pairs 0 1].u_mem] getBBox]
set east_pair [[$block findInst [lindex $memory_pairs 1 0].u_mem] getBBox]
create_blockage -region [list [micron [$west_pair xMax]] [micron [$west_pair yMax]] [micron [$east_pair xMin]] $core_top] \
  -max_density $north_gap_density

# Place once, then stitch the chains by location
# Placement is routability driven, because trial L12a left M2 over capacity along one tap column at x 125 um,
# 20 to 36 um north of the memory row, where the reference builder's window multiplexers (AO32, OA222, AO221)
# stood at 59 % of the area, and global routing ended with 6 edges there.
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven
stitch_scan_chains $dir/scan_chains.txt

# Place again with the chains and the lockup latch in
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven -incremental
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
