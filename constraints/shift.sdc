# Times in ps, capacitance in fF.

set shift_period 10000

# CLOCKS
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Scan shift: every scan flop takes SI, clock gates pass the clock and the
# reset synchronizers' outputs are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACES
# Chain 15 holds the APB domain's flops, so its scan ports go with apb_pclk.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {lane_tvalid* lane_tdata* lane_tlast* out_tready* scan_en test_mode} $core_chain_in]]
set core_outputs [get_ports [concat {lane_tready* out_tvalid* out_tdata* out_tlast* out_tuser* out_tid*} $core_chain_out]]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB INTERFACE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set outside [at_mean_arrival apb_pclk]
set_input_delay {*}$outside -max 3000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 3000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# RESETS
set_input_delay {*}[at_mean_arrival clk] -max 3000 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] -max 3000 [get_ports apb_presetn]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]
# Each reset is asserted asynchronously into the clear of its reset_sync. One
# period of the own clock bounds the skew of the assertion across the
# synchronizer's first two flops, and removal has no meaning for it.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# CLOCK DOMAIN CROSSINGS
# The two clocks stay asynchronous in shift and no chain crosses between them.
# Functional crossings keep the bound of one period and lose hold, as in
# functional mode.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
