# UNITS
# Registers, clock gates, ties and macros carry their unit in their names, and
# the logic on a port's net takes that port's unit. Every other cell of the
# synthesized netlist takes the unit of the nearest such cells that it feeds,
# or failing that, of the nearest ones that feed it; where several units reach
# a cell at the same depth, the one with the most pins on it wins. Cells that
# the layout tool adds join no unit. The core reset synchronizer stands with
# the queue at the die's middle, since its last stage gates the ready and
# valid of every lane and port, but its first two stages stay by the reset
# pin with the APB unit, as does the APB reset synchronizer.
proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} $name -> index]} {
        return lane$index
    } elseif {[regexp {^g_port\[(\d+)\]\.u_gather\.} $name -> index]} {
        return gather$index
    } elseif {[regexp {^g_port\[(\d+)\]\.u_out\.} $name -> index]} {
        return output$index
    } elseif {[regexp {^g_dec\[(\d+)\]\.u_decoder\.} $name -> index]} {
        return decoder$index
    } elseif {[regexp {^u_(apb|mbist|apb_reset)\.|^u_core_reset\.release_stage} $name]} {
        return apb
    } elseif {[regexp {^u_(queue|core_reset)\.} $name]} {
        return queue
    }
    return ""
}

proc unit_of_port {name} {
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
        set bit 0
    }
    switch -glob -- $bus {
        lane_tdata { return lane[expr {$bit / 32}] }
        lane_* { return lane$bit }
        out_tdata { return output[expr {$bit / 128}] }
        out_tuser { return output[expr {$bit / 2}] }
        out_tid { return output[expr {$bit / 3}] }
        out_* { return output$bit }
        apb_pclk - apb_presetn { return "" }
        apb_* { return apb }
    }
    return ""
}

proc synthesized_logic {name} {
    return [regexp {^(_\d+_|clockgate\$_\d+)$} $name]
}

proc assign_units {block} {
    set units [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set units [$inst getName] $unit
        }
    }
    foreach port [$block getBTerms] {
        set unit [unit_of_port [$port getName]]
        set net [$port getNet]
        if {$unit eq "" || $net eq "NULL"} continue
        foreach term [$net getITerms] {
            set name [[$term getInst] getName]
            if {![dict exists $units $name] && [synthesized_logic $name]} {
                dict set units $name $unit
            }
        }
    }
    foreach direction {back forward} {
        set frontier [dict keys $units]
        while {[llength $frontier]} {
            set votes [dict create]
            foreach name $frontier {
                set inst [$block findInst $name]
                set unit [dict get $units $name]
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {$direction eq "back" && [$term isOutputSignal]} continue
                    if {$direction eq "forward" && ![$term isOutputSignal]} continue
                    foreach other [$net getITerms] {
                        if {$direction eq "back" && ![$other isOutputSignal]} continue
                        if {$direction eq "forward" && ![$other isInputSignal]} continue
                        set neighbour [[$other getInst] getName]
                        if {[dict exists $units $neighbour] || ![synthesized_logic $neighbour]} continue
                        dict update votes $neighbour tally {
                            dict incr tally $unit
                        }
                    }
                }
            }
            set frontier {}
            dict for {name tally} $votes {
                set best ""
                set most 0
                foreach unit [lsort [dict keys $tally]] {
                    if {[dict get $tally $unit] > $most} {
                        set best $unit
                        set most [dict get $tally $unit]
                    }
                }
                dict set units $name $best
                lappend frontier $name
            }
        }
    }
    return $units
}

# REGION PLAN
# Boxes in um, {x1 y1 x2 y2}, that do not overlap. The lane band is the south
# part of the core up to the top of the lane macros, the north band the rest.
# Each output stage lies along the north edge under its port's pins, the APB
# unit and the BIST in a column at the west end of the north band, and the
# decoders in the north band between them, split where their rows are equal.
# Each lane keeps a column beside its own two macros, whose pins run their
# whole height, and its port's gather takes the middle of the two strips and
# the bottom of the north band above them. The queue takes the channel by its
# macros' pins. Borders inside the pin edges and the gap's east channel belong
# to no unit.
proc region_plan {block} {
    global region_border apb_column_width output_strip_depth output_strip_width lane_column gather_depth \
        macro_halo
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]
    set band_top 0.0
    set queue_left $right
    set lane_edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        if {[string match g_lane* [$inst getName]]} {
            set band_top [expr {max($band_top, [$bbox yMax] / double($dbu))}]
            lappend lane_edges [expr {[$bbox xMax] / double($dbu)}]
        } else {
            set queue_left [expr {min($queue_left, [$bbox xMin] / double($dbu))}]
        }
    }
    set channel_left [tcl::mathfunc::max {*}[lmap edge $lane_edges { expr {$edge <= $queue_left ? $edge : 0} }]]
    set strips {}
    for {set pair 0} {$pair < 4} {incr pair} {
        set even [$block findInst "g_lane\[[expr {2 * $pair}]\].u_lane.u_buf_lo.u_ram"]
        set odd [$block findInst "g_lane\[[expr {2 * $pair + 1}]\].u_lane.u_buf_lo.u_ram"]
        lappend strips [list [expr {[[$even getBBox] xMax] / double($dbu)}] [expr {[[$odd getBBox] xMin] / double($dbu)}]]
    }
    set middle [expr {($left + $right) / 2.0}]
    set column_right [expr {$left + $apb_column_width}]
    set output_bottom [expr {$top - $region_border - $output_strip_depth}]
    set output_top [expr {$top - $region_border}]
    set lane_bottom [expr {$bottom + $region_border}]

    set plan [dict create]
    dict set plan apb [list [list [expr {$left + $region_border}] $band_top $column_right $output_top]]

    # LANE BAND
    for {set strip 0} {$strip < 4} {incr strip} {
        lassign [lindex $strips $strip] strip_left strip_right
        set inner_left [expr {$strip_left + $macro_halo}]
        set inner_right [expr {$strip_right - $macro_halo}]
        set even [expr {2 * $strip}]
        set port [expr {$strip / 2}]
        dict lappend plan lane$even [list $inner_left $lane_bottom [expr {$inner_left + $lane_column}] $band_top]
        dict lappend plan lane[expr {$even + 1}] [list [expr {$inner_right - $lane_column}] $lane_bottom $inner_right $band_top]
        dict lappend plan gather$port [list [expr {$inner_left + $lane_column}] $lane_bottom \
            [expr {$inner_right - $lane_column}] $band_top]
    }
    dict set plan queue [list [list $channel_left $lane_bottom $queue_left $band_top]]

    # BOTTOM OF THE NORTH BAND
    # Boxes {x1 x2 depth unit} on the band's lower edge, each gather's over its
    # two strips.
    set lower [list \
        [list [expr {max($column_right, [lindex $strips 0 0])}] [lindex $strips 1 1] $gather_depth gather0] \
        [list [lindex $strips 2 0] [lindex $strips 3 1] $gather_depth gather1]]
    foreach box $lower {
        lassign $box x1 x2 depth unit
        dict lappend plan $unit [list $x1 $band_top $x2 [expr {$band_top + $depth}]]
    }

    # OUTPUT STRIPS
    # Each is centred over its port's two strips, inside its half.
    foreach port {0 1} west [list $column_right $middle] east [list $middle $right] {
        set centre [expr {([lindex $strips [expr {2 * $port}] 0] + [lindex $strips [expr {2 * $port + 1}] 1]) / 2.0}]
        set x1 [expr {max($west, $centre - $output_strip_width / 2.0)}]
        set x2 [expr {min($east, $x1 + $output_strip_width)}]
        dict set plan output$port [list [list $x1 $output_bottom $x2 $output_top]]
    }

    # DECODERS
    # The north band east of the column and under the output strips, less the
    # lower boxes, cut into spans between their edges and split where each
    # decoder has half of the rows.
    set edges [list $column_right $right]
    foreach box $lower {
        lappend edges [lindex $box 0] [lindex $box 1]
    }
    set edges [lsort -real -unique $edges]
    set spans {}
    set total 0.0
    foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
        set floor $band_top
        foreach box $lower {
            if {[lindex $box 0] <= $x1 && [lindex $box 1] >= $x2} {
                set floor [expr {$band_top + [lindex $box 2]}]
            }
        }
        lappend spans [list $x1 $x2 $floor]
        set total [expr {$total + ($x2 - $x1) * ($output_bottom - $floor)}]
    }
    set west_area 0.0
    foreach span $spans {
        lassign $span x1 x2 floor
        set height [expr {$output_bottom - $floor}]
        set area [expr {($x2 - $x1) * $height}]
        if {$west_area >= $total / 2.0} {
            dict lappend plan decoder1 [list $x1 $floor $x2 $output_bottom]
        } elseif {$west_area + $area <= $total / 2.0} {
            dict lappend plan decoder0 [list $x1 $floor $x2 $output_bottom]
        } else {
            set split [expr {$x1 + ($total / 2.0 - $west_area) / $height}]
            dict lappend plan decoder0 [list $x1 $floor $split $output_bottom]
            dict lappend plan decoder1 [list $split $floor $x2 $output_bottom]
        }
        set west_area [expr {$west_area + $area}]
    }
    return $plan
}

# Each box snapped to the site and row grid, so that rows are counted whole.
proc snap_box {box} {
    lassign $box x1 y1 x2 y2
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set snap {{value origin pitch} {
        expr {$origin + $pitch * round(($value - $origin) / $pitch)}
    }}
    return [list [apply $snap $x1 $x0 $site_width] [apply $snap $y1 $y0 $row_height] \
        [apply $snap $x2 $x0 $site_width] [apply $snap $y2 $y0 $row_height]]
}

proc create_regions {block plan units} {
    set dbu [$block getDefUnits]
    set groups [dict create]
    dict for {unit boxes} $plan {
        set region [odb::dbRegion_create $block $unit]
        foreach box $boxes {
            lassign [snap_box $box] x1 y1 x2 y2
            odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
        }
        dict set groups $unit [odb::dbGroup_create $region $unit]
    }
    set grouped 0
    dict for {name unit} $units {
        [dict get $groups $unit] addInst [$block findInst $name]
        incr grouped
    }
    return $grouped
}

# Global placement alone is held to the regions. Legalization and the later
# stages keep to rows of every region, so that port, repair, tree and hold
# buffers stand next to their loads and no cell is pushed out to a free row.
proc remove_regions {block} {
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
