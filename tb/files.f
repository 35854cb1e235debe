tb/tempest_rdo_tb.sv
