# Tempest-RDO hard macro: limits from the specification

kind = "block"
kit = "asap7"

# planned size 50,000 standard cells, held at twice that as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3.0

# core clock 1.0625 GHz, APB clock 200 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west edge: original and merge streams
[[timing.port]]
name = ["orig_*", "merge_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# east edge: prediction and residual, reconstruction, decisions
[[timing.port]]
name = ["pred_*", "recon_*", "decision_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# north and south edges: above-line link between abutted instances
[[timing.port]]
name = ["above_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# southwest corner: APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# any other port timed in functional mode takes the west edge's share
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_128x64 = 0.8

# sustained throughput with no early skip
[[goal]]
figure = "bench_ctu_cycles"
max = 4096

# outline fixed at RTL freeze: die 295.056 x 198.180 um, the 3:2 core at 52 % utilization
[[goal]]
figure = "die_area_um2"
max = 58474.2
