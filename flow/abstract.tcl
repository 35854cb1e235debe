# Tempest-RDO abstract, netlists and parasitics

source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir

# Load the routed layout at the slow corner
read_db $::env(VIEWS_DB)
read_cell_libraries

# Write the layout views ahead of extraction, which drops the router's patches
# The abstract closes every occupied layer here, over the pins too; flow/abstract_lef.py opens the pins.
write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/$design_top.v
write_verilog -include_pwr_gnd $views_dir/${design_top}_physical.v

# Extract the routed wires and write them
# The kit has one set of extraction rules, so one file serves every corner.
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $views_dir/$design_top.spef
puts "views: raw abstract in $work_dir, netlists and parasitics in $views_dir"
