# Tempest-RDO constraints of one mode and corner as timed

source flow/common.tcl
source flow/corners.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

# Load the routed layout with this corner's libraries and the hand-off parasitics
read_db $::env(VIEWS_DB)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_spef $views_dir/$design_top.spef

# Read the mode's constraints on the built tree, as the sign-off does, and write them with every name resolved
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/${design_top}_${mode}_$corner.sdc
puts "views: $mode constraints at $corner in $views_dir/${design_top}_${mode}_$corner.sdc"
