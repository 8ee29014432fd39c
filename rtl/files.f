rtl/ecc_gf_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_sp_256x64.sv
rtl/sram_2p_64x64.sv
rtl/ecc_apb.sv
rtl/ecc_mbist.sv
rtl/ecc_row_solver.sv
rtl/ecc_outer_decoder.sv
rtl/ecc_lane.sv
rtl/ecc_syndrome_queue.sv
rtl/ecc_port_gather.sv
rtl/ecc_out_port.sv
rtl/sakaraha_ecc.sv
