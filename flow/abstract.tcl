# Tempest-RDO abstract, pins, netlist, parasitics and constraints

source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Load the routed layout at the slow corner
read_db $::env(VIEWS_DB)
read_cell_libraries

# Write the layout views ahead of extraction, which drops the router's patches
write_abstract_lef $views_dir/$design_top.lef
write_pin_placement $views_dir/${design_top}_pins.tcl
write_verilog $views_dir/$design_top.v

# Write the functional constraints as read on the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
write_sdc $views_dir/$design_top.sdc

# Extract the routed wires and write them
# The kit has one set of extraction rules, so one file serves every corner.
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $views_dir/$design_top.spef
puts "views: abstract, pins, netlist, constraints and parasitics in $views_dir"
