# Tempest-RDO two-instance stack

# Clocks
# Both instances take clk and pclk from one ideal pin of the stack, so the link sees only the macros' own trees.
create_clock -name clk -period 941.17 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Scan shift is off, in both instances
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
# The models' delay arcs take these derates at the top, and their checks carry the block's own.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
