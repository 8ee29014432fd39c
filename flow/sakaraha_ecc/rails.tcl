# ROW ENDS BEYOND THE STRAPS
# A row's cells draw their supply through its M1 and M2 rails, 18 nm wide,
# from the M5 straps that cross the row. Inside the core no point of a row is
# more than half a strap pitch from a strap of each supply. At a row's end,
# beside a macro's halo or the core's edge, the last strap of a supply may
# stand up to a whole pitch and a half in, and a cell there draws its current
# along the rails alone. Sourced by the ECO stage, which moves the clock
# cells out of these ends, and by the own figures, which hold them to it.

# Centres of the straps of a supply on a layer, each with its vertical extent,
# in database units.
proc supply_straps {block net_name layer_name} {
    set straps {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "rails: no supply net $net_name"
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box getDY] <= [$box getDX]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    return $straps
}

# The ends of each row that lie beyond reach (database units) of the
# outermost strap of either supply that crosses the row, as boxes
# {x1 y1 x2 y2}. A row that no strap of a supply crosses is one end whole.
proc row_ends {block reach} {
    set straps [dict create]
    foreach net_name {VDD VSS} {
        dict set straps $net_name [supply_straps $block $net_name M5]
        if {[llength [dict get $straps $net_name]] == 0} {
            error "rails: no M5 strap of $net_name"
        }
    }
    set ends {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        set inner_left $right
        set inner_right $left
        set first 1
        foreach net_name {VDD VSS} {
            set xs {}
            foreach strap [dict get $straps $net_name] {
                lassign $strap x low high
                if {$x >= $left && $x <= $right && $low <= $bottom && $high >= $top} {
                    lappend xs $x
                }
            }
            if {[llength $xs] == 0} {
                set inner_left $right
                set inner_right $left
                break
            }
            set low_end [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
            set high_end [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
            if {$first} {
                set inner_left $low_end
                set inner_right $high_end
                set first 0
            } else {
                set inner_left [expr {max($inner_left, $low_end)}]
                set inner_right [expr {min($inner_right, $high_end)}]
            }
        }
        if {$inner_right <= $inner_left} {
            lappend ends [list $left $bottom $right $top]
            continue
        }
        if {$inner_left > $left} {
            lappend ends [list $left $bottom [expr {min($inner_left, $right)}] $top]
        }
        if {$inner_right < $right} {
            lappend ends [list [expr {max($inner_right, $left)}] $bottom $right $top]
        }
    }
    return $ends
}

# Cells whose output drives a clock net: the tree's buffers, the clock gates
# and the macros' clock buffers.
proc clock_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# The clock cells that overlap a row end, each with the end it overlaps.
proc clock_cells_at_row_ends {block ends} {
    set by_row [dict create]
    foreach end $ends {
        dict lappend by_row [lindex $end 1] $end
    }
    set found {}
    foreach inst [clock_cells $block] {
        set box [$inst getBBox]
        if {![dict exists $by_row [$box yMin]]} continue
        foreach end [dict get $by_row [$box yMin]] {
            lassign $end x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2} {
                lappend found [list $inst $end]
                break
            }
        }
    }
    return $found
}

# Moves the clock cells that overlap a row end inward: legalization with the
# ends blocked and every other placed cell held in place. Returns the number
# of cells moved; an end that still holds a clock cell afterwards is an error.
proc move_clock_cells_off_row_ends {block ends} {
    set moving [dict create]
    foreach pair [clock_cells_at_row_ends $block $ends] {
        dict set moving [[lindex $pair 0] getName] 1
    }
    if {[dict size $moving] == 0} {
        return 0
    }
    set blockages {}
    foreach box $ends {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    set left [clock_cells_at_row_ends $block $ends]
    if {[llength $left]} {
        error "rails: clock cells still at row ends: [lmap pair [lrange $left 0 9] { [lindex $pair 0] getName }]"
    }
    return [dict size $moving]
}
