tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeregfile_64x64.v
rtl/clock_gate.sv
rtl/sram_2p_64x64.sv
rtl/ecc_syndrome_queue.sv
tb/unit/ecc_syndrome_queue_tb.sv
