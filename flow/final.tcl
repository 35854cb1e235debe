# Tempest-RDO final layout and timing

source flow/common.tcl
source flow/stages.tcl

open_corners eco
set dir [stage_dir final]

# Write the sign-off files first: extraction drops the router's patches
write_def $dir/$design_top.def
write_verilog $dir/$design_top.v

# Timing on the extracted wires, each corner reading the parasitics for itself
extract_corner_parasitics $dir/$design_top.spef
report_corners $dir final
report_worst_paths $dir/worst_paths.tsv 400
report_clock_skew > $dir/skew.txt
report_insertion $dir final
without_scan_case {
  read_corner_parasitics $dir/$design_top.spef
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.txt
}
puts "final: [count_limit_violations $dir/limits.txt] slew, capacitance and fanout violations"
