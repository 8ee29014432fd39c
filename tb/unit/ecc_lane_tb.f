tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x64.v
rtl/ecc_gf_pkg.sv
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/ecc_lane.sv
tb/unit/ecc_lane_tb.sv
