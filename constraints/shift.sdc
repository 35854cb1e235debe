# Tempest-RDO scan shift mode

# Clocks: the tester drives both in step
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold every scan mux and clock gate in shift for the whole mode
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains: chain 0 ends on the pclk registers
set_input_delay {*}$core_clock -max 2500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 2500 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$apb_clock -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]

# Stream and link ports on clk
set stream_in [get_ports -filter "direction == input" {orig_* merge_* pred_* recon_* decision_* above_*}]
set stream_out [get_ports -filter "direction == output" {orig_* merge_* pred_* recon_* decision_* above_*}]
set_input_delay {*}$core_clock -max 2500 $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max 2500 $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out

# APB on pclk
set apb_in [get_ports -filter "direction == input" {apb_*}]
set apb_out [get_ports -filter "direction == output" {apb_*}]
set_input_delay {*}$apb_clock -max 2500 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 2500 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# APB crossings
# In shift the scan enable selects the scan input of every flip-flop, so the functional crossings from pclk into
# clk (the request toggle and the held access) capture nothing. No scan chain runs from pclk to clk registers:
# chain 0 ends on the pclk registers behind its lockup latch.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# Both resets assert asynchronously: bound their paths to the synchronizers and the stream gating to one shift period
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
# Reset assertion has no hold requirement at the pins
set_false_path -hold -from [get_ports {rst_n presetn}]
