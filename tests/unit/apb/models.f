tests/unit/apb/models_tb.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_128x64.sv
sim/ICGx1_ASAP7_75t_L.v
sim/fakeram_256x128.v
sim/fakeram7_128x64.v
