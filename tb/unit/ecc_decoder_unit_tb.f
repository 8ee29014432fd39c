tb/models/ICGx1_ASAP7_75t_R.v
rtl/ecc_gf_pkg.sv
rtl/clock_gate.sv
rtl/ecc_row_solver.sv
rtl/ecc_outer_decoder.sv
tb/unit/ecc_decoder_unit_tb.sv
