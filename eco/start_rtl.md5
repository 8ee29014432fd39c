2c28a76f741b944e52cfa5d6e45d816f  rtl/ecc_gf_pkg.sv
d7e3cf3d949b8d3569db7000f898a5f5  rtl/clock_gate.sv
292f813724365b925d86533679dd5f42  rtl/sync_2ff.sv
b46ea80cb909240869fcf7ddfea4e0d6  rtl/reset_sync.sv
3f23ef2419888ccc294ad30624031f8b  rtl/sram_sp_256x64.sv
8a03e040424e949e448d8b3996cf2247  rtl/sram_2p_64x64.sv
238147b17be451b799c530d3d1b69db8  rtl/ecc_apb.sv
43b03b0c68f6ad01cb34aa70d296baf6  rtl/ecc_mbist.sv
25fa01f584cf8ad680b7e349507f157b  rtl/ecc_row_solver.sv
5f103dc3b9a966551e94f9472f064a11  rtl/ecc_outer_decoder.sv
7c764624adecc75008c6c8af6da512cc  rtl/ecc_lane.sv
158d9512a82e961c138caad1ee0bb352  rtl/ecc_syndrome_queue.sv
fbe7d1b0b80aad02e29a2c632d484895  rtl/ecc_port_gather.sv
e4f7bddad892f91bc2c7cf3855bc3329  rtl/ecc_out_port.sv
77bff7cbf22852216a6e92701e3171e8  rtl/sakaraha_ecc.sv
46152e3b89b884dee52fa8e046f5524d  rtl/files.f
