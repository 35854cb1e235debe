tests/unit/apb/apb_tb.sv
rtl/reset_sync.sv
rtl/reset_level_sync.sv
rtl/sync_2ff.sv
rtl/apb_bridge.sv
rtl/rdo_regs.sv
