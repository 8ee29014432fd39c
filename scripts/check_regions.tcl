# Sourced by check_floorplan.tcl on a layout placed by regions. The regions
# and the units are found by the placement's own procedures, so that the check
# holds the layout to the plan that the flow wrote.
source flow/sakaraha_ecc/regions.tcl

# PLANNED DENSITIES
# The specification's ceiling for each region, every cell counted: the unit's
# synthesized area grown by 1.12, as release 1.0 grew to placement, over the
# region's rows, rounded up and taken alike for the units of a kind.
set planned {
    apb 0.67 output0 0.70 output1 0.70 queue 0.60
    lane0 0.68 lane1 0.68 lane2 0.68 lane3 0.68 lane4 0.68 lane5 0.68 lane6 0.68 lane7 0.68
    gather0 0.70 gather1 0.70 decoder0 0.69 decoder1 0.69
}
set min_share 0.90                  ;# of a unit's cells inside its region
set output_reach 52.0               ;# um from an output pin to its own register, half a strip
set control_reach 108.0             ;# um from a control register to its pins, the strip and its depth

set plan [region_plan $block]
set units [assign_units $block]
if {[lsort [dict keys $plan]] ne [lsort [dict keys $planned]]} {
    verdict 0 "regions of the plan ([lsort [dict keys $plan]]) have planned densities"
}

# ROWS AND CELLS BY REGION
# A cell counts where its centre lies; fillers and decaps are left out.
proc region_at {x y} {
    global plan
    dict for {unit boxes} $plan {
        foreach box $boxes {
            lassign [snap_box $box] x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                return $unit
            }
        }
    }
    return ""
}
dict for {unit boxes} $plan {
    set rows 0.0
    foreach box $boxes {
        lassign [snap_box $box] x1 y1 x2 y2
        foreach row [$block getRows] {
            set bbox [$row getBBox]
            set width [expr {min([um [$bbox xMax]], $x2) - max([um [$bbox xMin]], $x1)}]
            set height [expr {min([um [$bbox yMax]], $y2) - max([um [$bbox yMin]], $y1)}]
            if {$width > 0 && $height > 0} {
                set rows [expr {$rows + $width * $height}]
            }
        }
    }
    dict set row_area $unit $rows
    dict set cell_area $unit 0.0
    dict set unit_cells $unit 0
    dict set unit_inside $unit 0
}
set outside 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set bbox [$inst getBBox]
    set region [region_at [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$region eq ""} {
        set outside [expr {$outside + $area}]
    } else {
        dict set cell_area $region [expr {[dict get $cell_area $region] + $area}]
    }
    set name [$inst getName]
    if {[dict exists $units $name]} {
        set unit [dict get $units $name]
        dict incr unit_cells $unit
        if {$region eq $unit} {
            dict incr unit_inside $unit
        }
    }
}
puts [format "%-10s %9s %9s %8s %8s %8s" region "rows um2" "cells um2" density planned "inside"]
dict for {unit rows} $row_area {
    set density [expr {[dict get $cell_area $unit] / max(1e-9, $rows)}]
    set share [expr {double([dict get $unit_inside $unit]) / max(1, [dict get $unit_cells $unit])}]
    puts [format "%-10s %9.1f %9.1f %7.1f%% %7.1f%% %7.1f%%" $unit $rows [dict get $cell_area $unit] \
        [expr {100 * $density}] [expr {100 * [dict get $planned $unit]}] [expr {100 * $share}]]
    verdict [expr {$density <= [dict get $planned $unit]}] [format "%s at its planned density or less: %.1f%% (%.0f%% planned)" \
        $unit [expr {100 * $density}] [expr {100 * [dict get $planned $unit]}]]
    verdict [expr {$share >= $min_share}] [format "%s: %d of %d cells inside its region (%.1f%%)" \
        $unit [dict get $unit_inside $unit] [dict get $unit_cells $unit] [expr {100 * $share}]]
}
puts [format "outside the regions: %.1f um2 of cells" $outside]

# OUTPUT PORT REACH
# Each output pin of a port is followed back through logic to the registers
# of its output stage, and out_tready forward to those that take it.
proc stage_registers {port direction} {
    set net [$port getNet]
    set found {}
    set seen [dict create]
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {$direction eq "back" ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
                    if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}
# A register that serves one or two pins is the pin's own (a data bit of the
# output register); one that serves more is the stage's control (the read
# select, the valid), whose reach spans the strip.
set reaches [dict create]
set served [dict create]
set unreached {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match out_t* $name]} continue
    set index [string index [unit_of_port $name] end]
    lassign [box [[lindex [$port getBPins] 0] getBBox]] x1 y1 x2 y2
    set pin_x [um [expr {($x1 + $x2) / 2}]]
    set pin_y [um [expr {($y1 + $y2) / 2}]]
    set direction [expr {[$port getIoType] eq "INPUT" ? "forward" : "back"}]
    set count 0
    foreach register [stage_registers $port $direction] {
        set register_name [$register getName]
        if {![string match "g_port\\\[$index\\\].u_out.*" [string map {\\ ""} $register_name]]} continue
        set bbox [$register getBBox]
        set distance [expr {abs([um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] - $pin_x) \
            + abs([um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]] - $pin_y)}]
        dict lappend reaches $register_name [list $distance $name]
        incr count
    }
    if {$count == 0} {
        lappend unreached $name
    }
}
set worst_own {0.0 none none}
set worst_control {0.0 none none}
dict for {register pins} $reaches {
    set farthest [lindex [lsort -real -index 0 -decreasing $pins] 0]
    if {[llength $pins] <= 2} {
        if {[lindex $farthest 0] > [lindex $worst_own 0]} {
            set worst_own [list {*}$farthest $register]
        }
    } elseif {[lindex $farthest 0] > [lindex $worst_control 0]} {
        set worst_control [list {*}$farthest $register]
    }
}
verdict [expr {[llength $unreached] == 0}] "every output port pin reaches a register of its output stage (not reached: [lrange $unreached 0 7])"
verdict [expr {[lindex $worst_own 0] <= $output_reach}] [format "output pins within %.0f um of their own registers: farthest %.1f um (%s from %s)" \
    $output_reach {*}$worst_own]
verdict [expr {[lindex $worst_control 0] <= $control_reach}] [format "output stage control registers within %.0f um of the pins they serve: farthest %.1f um (%s from %s)" \
    $control_reach {*}$worst_control]

# CONGESTION BY REGION
# CHECK_CONGESTION names the report of the routing stage's first global
# route, which proves the plan, and CHECK_CONGESTION_REPAIRED that of the
# incremental route after its timing repair, which is only reported. Each
# gcell edge over its adjusted capacity is counted where its centre lies.
proc congestion_by_region {file} {
    global block
    set band_top [expr {[tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] && [string match g_lane* [$inst getName]] ? [um [[$inst getBBox] yMax]] : 0}
    }]]}]
    set edges [dict create]
    set fd [open $file]
    while {[gets $fd line] >= 0} {
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
        set region [region_at [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        if {$region eq ""} {
            set region [expr {($y1 + $y2) / 2 < $band_top ? "none (lane band)" : "none (north band)"}]
        }
        dict incr edges $region
    }
    close $fd
    return $edges
}

proc report_congestion {label file edges} {
    puts "congestion: [tcl::mathop::+ 0 {*}[dict values $edges]] entries over capacity at the $label ($file)"
    foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $edges] {
        puts [format "congestion: %-18s %5d" $region $count]
    }
}

if {[info exists ::env(CHECK_CONGESTION)] && $::env(CHECK_CONGESTION) ne ""} {
    if {![file readable $::env(CHECK_CONGESTION)]} {
        verdict 0 "congestion report $::env(CHECK_CONGESTION) readable"
    } else {
        set edges [congestion_by_region $::env(CHECK_CONGESTION)]
        report_congestion "first global route" $::env(CHECK_CONGESTION) $edges
        # A region planned above release 1.0's fullest (60.6%) is proven only by
        # a routed layout with no gcell edge over capacity in it.
        set crowded {}
        dict for {region count} $edges {
            if {[dict exists $planned $region] && [dict get $planned $region] > 0.606} {
                lappend crowded "$region $count"
            }
        }
        verdict [expr {[llength $crowded] == 0}] \
            "no gcell edge over capacity at the first global route in a region planned above 60.6% ([join $crowded {, }])" \
            floorplan:regions_proof
    }
}
if {[info exists ::env(CHECK_CONGESTION_REPAIRED)] && $::env(CHECK_CONGESTION_REPAIRED) ne ""} {
    if {![file readable $::env(CHECK_CONGESTION_REPAIRED)]} {
        puts "congestion: no report of the route after repair ($::env(CHECK_CONGESTION_REPAIRED)), which the router writes only with an edge over capacity"
    } else {
        report_congestion "route after repair, not judged" $::env(CHECK_CONGESTION_REPAIRED) \
            [congestion_by_region $::env(CHECK_CONGESTION_REPAIRED)]
    }
}
