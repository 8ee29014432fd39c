source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

file mkdir $build_dir/eco
load_stage route {slow fast}
set ::clock_tree_built 1
read_constraints 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SUPPLY ECO
# Release 1.1's whole sign-off run missed the static drop goal, release 1.0's
# 0.893% on the worst rail, with 0.904% on VSS. Its two worst places are fixed
# here on the routed database.
# - A lane buffer's macro draws the most current of any instance (about
#   6.6 mW at full load in that run). Its M4 rails reach the core grid's M6
#   through the macro grid's M5 straps, and at the core's strap pitch the
#   pins of lane 7's lower buffer read 6.06 mV on VSS. The grid is built again
#   with the macros' straps at half that pitch, which read 5.44 mV on the same
#   layout; signal wires that the new straps cross are routed again. Over the
#   lane buffers the straps now take about half of M5, where signal wires used
#   a tenth of the tracks (two fifths over the queue's macros).
# - A clock cell at a row's end beyond the straps' reach draws its current
#   along the rails alone (rails.tcl): a leaf buffer beside lane 5's macro read
#   6.33 mV. Every clock cell at such an end moves inward.
# The timing repair below then works on the wires as they now stand.
source flow/sakaraha_ecc/grid.tcl
source flow/sakaraha_ecc/rails.tcl
proc m5_supply_boxes {block} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}
# Whether a routed wire has an M5 segment or an M5 via landing within margin
# of one of the boxes, which are filed by the micron of x that they span.
proc box_in_bins {bins x1 y1 x2 y2} {
    global dbu
    for {set bin [expr {int(floor(double($x1) / $dbu))}]} {$bin <= int(floor(double($x2) / $dbu))} {incr bin} {
        if {![dict exists $bins $bin]} continue
        foreach box [dict get $bins $bin] {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                return 1
            }
        }
    }
    return 0
}
proc wire_meets_boxes {decoder wire bins margin} {
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$layer eq "M5"} {
                lassign [expr {[llength $previous] ? $previous : $point}] x1 y1
                lassign $point x2 y2
                if {[box_in_bins $bins [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
                        [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]} {
                    return 1
                }
            }
            set previous $point
        } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            set below $layer
            set layer [[$decoder getLayer] getName]
            if {"M5" in [list $below $layer] && [llength $previous]} {
                lassign $previous x y
                if {[box_in_bins $bins [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]} {
                    return 1
                }
            }
        }
    }
}
set dbu [$block getDefUnits]
remove_fillers
global_route -start_incremental
set straps_before [dict create]
foreach box [m5_supply_boxes $block] {
    dict set straps_before $box 1
}
pdngen -ripup
define_supply_grid $block $macro_strap_pitch
pdngen
set straps_after [dict create]
set new_straps {}
foreach box [m5_supply_boxes $block] {
    dict set straps_after $box 1
    if {![dict exists $straps_before $box]} {
        lappend new_straps $box
    }
}
foreach box [dict keys $straps_before] {
    if {![dict exists $straps_after $box]} {
        error "eco: the grid built again lost the M5 strap $box"
    }
}
puts "eco: [llength $new_straps] M5 straps added over the macros to [dict size $straps_before]"
# Signal wires that a new strap crosses; the margin covers the M5 spacing and
# half a wire's width.
set margin [expr {round(0.1 * $dbu)}]
set bins [dict create]
foreach box $new_straps {
    lassign $box x1 y1 x2 y2
    for {set bin [expr {int(floor(double($x1 - $margin) / $dbu))}]} {$bin <= int(floor(double($x2 + $margin) / $dbu))} {incr bin} {
        dict lappend bins $bin $box
    }
}
set crossed [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_meets_boxes $decoder $wire $bins $margin]} {
        dict set crossed [$net getName] $net
    }
}
odb::delete_dbWireDecoder $decoder
puts "eco: [dict size $crossed] signal nets cross the new straps"
set row_end_boxes [row_ends $block [expr {round($core_strap_pitch / 2.0 * $dbu)}]]
puts "eco: [move_clock_cells_off_row_ends $block $row_end_boxes] clock cells moved off [llength $row_end_boxes] row ends"
global_route -end_incremental
set rewired 0
dict for {name net} $crossed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco: $rewired crossed nets lost their wires"
detailed_route -output_drc $build_dir/eco/supply_drc.rpt -droute_end_iter 64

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
