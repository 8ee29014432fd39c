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

    # M7 STRIPES
    # The abstract covers each occupied layer whole, which would close the M7
    # stripes kept free for the host-data bus. The M7 obstruction is cut into
    # the spans between the stripes, taken from the block's M7 blockages.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend stripes [list [$box xMin] [$box xMax]]
        }
    }
    if {[llength $stripes] == 0} {
        error "views: no M7 blockage found for the reserved stripes"
    }
    set spans {}
    set x [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
        lassign $stripe left right
        if {$left > $x} {
            lappend spans [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                [expr {double($left) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
        lappend spans [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    set fd [open $views_dir/$design.lef]
    set lef [read $fd]
    close $fd
    set whole [format "    LAYER M7 ;\n     RECT  0 0 %g %g ;\n" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    if {[string first $whole $lef] < 0 || [string first $whole $lef] != [string last $whole $lef]} {
        error "views: the abstract has no single whole-die M7 obstruction to cut"
    }
    set lef [string map [list $whole "    LAYER M7 ;\n[join $spans \n]\n"] $lef]
    set fd [open $views_dir/$design.lef w]
    puts -nonewline $fd $lef
    close $fd
    puts "views: M7 obstruction cut around [llength $stripes] reserved stripes into [llength $spans] spans"
    write_verilog -remove_cells [concat $filler_masters $tap_master] $views_dir/$design.v
}
