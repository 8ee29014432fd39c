tb/models/ICGx1_ASAP7_75t_R.v
rtl/clock_gate.sv
rtl/ecc_port_gather.sv
rtl/ecc_out_port.sv
tb/unit/ecc_port_gather_slots_tb.sv
