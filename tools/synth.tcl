# Tempest-RDO synthesis

# Arguments: flat or hier, output folder, top, constraints, sources
lassign $argv mode out_dir top sdc
set sources [lrange $argv 4 end]
source flow/settings.tcl
set_thread_count $thread_count
file mkdir $out_dir

# Libraries: slow corner cells first, memories last
foreach lib $cell_libs {
  read_liberty $lib
}
foreach lib $memory_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$memory_lefs
set_dont_use $synth_dont_use

# Sources
# Name the bits of unpacked arrays as slang flattens them (element 0 at the top),
# because the sign-off's RTL comparison pairs registers by those names. The
# default names by element, so lane_valid_b[0] would be the RTL's lane_valid_b[3].
read_rtl -top $top -arrays bits {*}$sources

# Keep register names, values and polarity for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Port budgets count from the mean clock arrival at the registers, so ports lose no tree depth
set_layout_estimate -figures {latency 0}

# Count by module on request
if {$mode eq "hier"} {
  set_keep_hierarchy -all
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep every clock gate of the RTL, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
if {$mode eq "hier"} {
  synthesize
} else {
  synthesize -stages $out_dir/stages
}

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_memories > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
puts "netlist $out_dir/$top.v"
