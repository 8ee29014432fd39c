tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_64x64.v
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_2p_64x64.sv
rtl/ecc_mbist.sv
tb/unit/ecc_mbist_tb.sv
