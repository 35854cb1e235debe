# Tempest-RDO timing model of one corner

source flow/common.tcl
source flow/corners.tcl

set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Load the routed layout with this corner's libraries only
# With several corners loaded, write_timing_model can put the slow corner's clock-to-output into the fast model.
read_db $::env(VIEWS_DB)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

# Read the view constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing

# Write the model
set model $views_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model
puts "views: $corner model in $model"
