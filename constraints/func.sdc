# Times in ps, capacitance in fF.

set core_period 678
set apb_period 4000

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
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
# Functional mode: the test bypass of the reset synchronizers is off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off. Synthesis and the layout flow set flow_scan_free, so that
# shift paths are built and repaired for hold together with these.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
# Timing models are written without the input driver, which would be counted
# into every arc of the model; the parent's own drivers take its place.
if {![info exists ::flow_without_drivers] || !$::flow_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK INTERFACES
set core_inputs [get_ports {lane_tvalid* lane_tdata* lane_tlast* out_tready*}]
set core_outputs [get_ports {lane_tready* out_tvalid* out_tdata* out_tlast* out_tuser* out_tid*}]
set outside [at_mean_arrival clk]
# The layout's repairs may hold the ports to tighter budgets, since the clock
# reconvergence credit that the block's own tree gives these paths is lost to
# a parent that times the block from its model.
set port_margin [expr {[info exists ::flow_port_margin] ? $::flow_port_margin : 0}]
set_input_delay {*}$outside -max [expr {300 + $port_margin}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {340 + $port_margin}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
# The layout's last hold repair may ask out_tready for more than the budget,
# since each sign-off corner may count it from another register.
if {[info exists ::flow_ready_hold_margin]} {
    set_input_delay {*}$outside -min [expr {0 - $::flow_ready_hold_margin}] [get_ports out_tready*]
}

# TEST INTERFACE
# Chain 15 holds the APB domain's flops, so its scan ports go with apb_pclk.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_chain_in]]
set test_outputs [get_ports $core_chain_out]
set_input_delay {*}$outside -max [expr {300 + $port_margin}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {340 + $port_margin}] $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set outside [at_mean_arrival apb_pclk]
set_input_delay {*}$outside -max [expr {300 + $port_margin}] [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max [expr {340 + $port_margin}] [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# APB INTERFACE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set outside [at_mean_arrival apb_pclk]
set_input_delay {*}$outside -max 1600 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 1600 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# RESETS
set_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] -max 1600 [get_ports apb_presetn]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]
# Each reset is asserted asynchronously into the clear of its reset_sync, whose
# release is resynchronized there. One period of the own clock bounds the skew
# of the assertion across the synchronizer's first two flops. Removal has no
# meaning for an asynchronous assertion, so its hold side is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# CLOCK DOMAIN CROSSINGS
# clk and apb_pclk are asynchronous. Every crossing is a sync_2ff request and
# acknowledge handshake with data held stable. One core period bounds each
# path, so that held data settles before its request leaves the two-flop
# synchronizer of the faster clock. Hold between unrelated clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
