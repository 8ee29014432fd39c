tb/models/ICGx1_ASAP7_75t_R.v
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/ecc_apb.sv
tb/unit/ecc_apb_tb.sv
