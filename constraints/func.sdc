# Tempest-RDO functional mode

# Clocks
create_clock -name clk -period 941.17 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional mode, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# West edge: original and merge streams
set west_in [get_ports -filter "direction == input" {orig_* merge_*}]
set west_out [get_ports -filter "direction == output" {orig_* merge_*}]
set_input_delay {*}$core_clock -max 470 $west_in
set_input_delay {*}$core_clock -min 0 $west_in
set_output_delay {*}$core_clock -max 470 $west_out
set_output_delay {*}$core_clock -min 0 $west_out

# East edge: prediction and residual, reconstruction, decisions
set east_in [get_ports -filter "direction == input" {pred_* recon_* decision_*}]
set east_out [get_ports -filter "direction == output" {pred_* recon_* decision_*}]
set_input_delay {*}$core_clock -max 425 $east_in
set_input_delay {*}$core_clock -min 0 $east_in
set_output_delay {*}$core_clock -max 425 $east_out
set_output_delay {*}$core_clock -min 0 $east_out

# North and south edges: above-line link between stacked instances
set link_in [get_ports -filter "direction == input" {above_*}]
set link_out [get_ports -filter "direction == output" {above_*}]
set_input_delay {*}$core_clock -max 330 $link_in
set_input_delay {*}$core_clock -min 0 $link_in
set_output_delay {*}$core_clock -max 330 $link_out
set_output_delay {*}$core_clock -min 0 $link_out
# The ready handshake runs through both instances of a stack, from the south one's core reset synchronizer to
# registers on an early branch of the north one, so the two halves can meet 330 ps each and still miss the cycle.
# Its two ports keep 100 ps more outside the macro, in every stage and at sign-off.
set_input_delay {*}$core_clock -max 430 [get_ports above_out_ready]
set_output_delay {*}$core_clock -max 430 [get_ports above_in_ready]

# APB on pclk
set apb_in [get_ports -filter "direction == input" {apb_*}]
set apb_out [get_ports -filter "direction == output" {apb_*}]
set_input_delay {*}$apb_clock -max 2500 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 2500 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# Scan ports, idle here: chain 0 ends on the pclk registers
set_input_delay {*}$core_clock -max 470 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 470 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$apb_clock -max 470 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# Resets
# Both resets assert asynchronously: bound their paths to the synchronizers and the stream gating to one core period
set_max_delay -ignore_clock_latency 941.17 -from [get_ports {rst_n presetn}]
# Reset assertion has no hold requirement at the pins
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# APB handshake toggles and reset copies cross through two-stage synchronizers, and the held address, data and read data are qualified by them: bound each crossing to one core period
set_max_delay -ignore_clock_latency 941.17 -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from the core back to the APB side, including the scan lockup path into the pclk registers
set_max_delay -ignore_clock_latency 941.17 -from [get_clocks clk] -to [get_clocks pclk]
# Synchronized crossings need no hold check from the asynchronous APB clock
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Nor from the core clock into the APB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
