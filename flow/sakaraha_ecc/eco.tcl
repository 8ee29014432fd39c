source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

file mkdir $build_dir/eco
load_stage route {slow fast}
set ::clock_tree_built 1
read_constraints 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routing stage repaired on global-route estimates. This round repairs on
# the routed metal, extracted with the kit's rules.
proc extract_for_timing {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
extract_for_timing $build_dir/eco/routed.spef
report_worst_slack -max -digits 1 > $build_dir/eco/before.rpt
report_tns -digits 1 >> $build_dir/eco/before.rpt
report_worst_slack -min -digits 1 >> $build_dir/eco/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/eco/before.rpt

# CELLS BEFORE REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Only the new and resized cells should move, so every other cell is locked
# around legalization.
remove_fillers
global_route -start_incremental
set_opt_config -limit_sizing_leakage $eco_leakage_limit
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
# Hold is repaired on the port budgets as written, so that a pad on an input's
# path may take the setup slack that the port margin holds back, and with
# more asked of out_tready: a sign-off session, one corner at a time, may count
# its budget from another register than this session does.
set ::flow_ready_hold_margin $eco_ready_hold_margin
read_constraints
unset ::flow_ready_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# TOUCHED NETS
# A net whose pins were added, resized or moved loses its old wire, so the
# router builds it again from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: [dict size $touched] nets touched, $rewired of them had wires"

# ROUTE AND FILL
detailed_route -output_drc $build_dir/eco/drc.rpt -droute_end_iter 64
filler_placement $filler_masters
global_connect
check_placement

save_stage eco
extract_for_timing $build_dir/eco/eco.spef
report_stage eco
