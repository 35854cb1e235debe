# Tempest-RDO final layout and timing

source flow/common.tcl
source flow/stages.tcl

open_corners route
set dir [stage_dir final]

# Write the sign-off files first: extraction drops the router's patches
write_def $dir/$design_top.def
write_verilog $dir/$design_top.v

# Timing on the extracted wires
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners $dir final
report_worst_paths $dir/worst_paths.tsv 400
report_clock_skew > $dir/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
