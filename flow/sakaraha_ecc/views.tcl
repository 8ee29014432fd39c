source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

# One corner a session: with both loaded, the fast model would take the slow
# corner's clock-to-output and hide hold misses at the parent.
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
load_stage final $corner

# CONSTRAINTS
# The model is written without the input driving cell, which would otherwise
# be counted into every arc; the parent sets its own drivers.
set ::clock_tree_built 1
set ::flow_without_drivers 1
read_constraints

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
report_worst_slack -max -digits 1 > $views_dir/${design}_$corner.rpt
report_worst_slack -min -digits 1 >> $views_dir/${design}_$corner.rpt

# Views that do not depend on the corner come from the slow session.
if {$corner eq "slow"} {
    unset ::flow_without_drivers
    read_constraints
    write_sdc -digits 3 $views_dir/$design.sdc
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog -remove_cells [concat $filler_masters $tap_master] $views_dir/$design.v
}
