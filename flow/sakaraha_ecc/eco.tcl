# Not yet run: the frozen design has no ECO yet. A round reads the routed
# database, applies eco/*.tcl edits and routes the touched nets again.
source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

file mkdir $build_dir/eco
load_stage route {slow fast}
set ::clock_tree_built 1
read_constraints

global_route -start_incremental
foreach edit [lsort [glob -nocomplain eco/*.tcl]] {
    source $edit
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/eco/drc.rpt
global_connect

save_stage eco
report_stage eco
