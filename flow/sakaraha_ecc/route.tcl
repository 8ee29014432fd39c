source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

file mkdir $build_dir/route
load_stage clock {slow fast}
set ::clock_tree_built 1
read_constraints 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they are derated harder than the
# upper layers.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
# The router writes its report again at the incremental route below, and the
# plan's proof reads the first. It writes none when no edge is over capacity,
# and the floorplan check then fails on the missing file, since that can't be
# told from a lost report.
file delete $build_dir/route/congestion.rpt $build_dir/route/first_congestion.rpt
global_route -congestion_report_file $build_dir/route/congestion.rpt
if {[file exists $build_dir/route/congestion.rpt]} {
    file rename $build_dir/route/congestion.rpt $build_dir/route/first_congestion.rpt
}
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# The Vt mix stays as the clock stage left it.
set_opt_config -limit_sizing_leakage 2
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -droute_end_iter 64
filler_placement $filler_masters
global_connect
check_placement

save_stage route
report_stage route
