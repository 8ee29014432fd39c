source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

# The leakage stage of release 1.4's layout. The patch stage's grid adds wire
# capacitance, and the full-load standard-cell power of the workload rose above
# release 1.0's bound. Here SLVT logic cells with setup slack to spare at the
# slow corner take the RVT cell of the same name and footprint: placement and
# routing stay as they are, and at the typical corner each such cell leaks
# about one hundredth as much. Slower data cells only add to hold slack. Cells
# of the clock network are left alone: a cell with a pin on a clock net is
# never taken, since the clock gates' checks give such pins a setup slack too.
file mkdir $build_dir/leakage
read_libraries {slow fast}
read_db $build_dir/patch/$design.odb
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/patch/patch.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Cells are taken one at a time, the most slack first, among those whose
# outputs have the pick's setup slack (ps). A cell stays RVT only if, with it
# swapped, its outputs keep the floor. The RVT cell's input pins differ a
# little in capacitance, so a cell is also left alone where a net that it
# loads has less than the drive floor, which keeps the loads of the nearly
# critical paths as they are. Its slower edges reach the outputs of the cells
# that it drives, whose slew the timer takes as the worst over their inputs,
# so it is left alone too where such a cell's outputs have less than the
# drive floor.
set pick_ps 45.0
set floor_ps 30.0
set drive_floor_ps 30.0

proc output_slack {inst} {
    set worst INF
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Worst setup slack of the drivers of a cell's inputs.
proc input_slack {inst} {
    set worst INF
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set pin [get_pins -quiet [[$other getInst] getName]/[[$other getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
            }
        }
        foreach port [$net getBTerms] {
            set slack [get_property [get_ports [$port getName]] slack_max]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Worst setup slack of the outputs of the cells that a cell drives.
proc load_slack {inst} {
    set worst INF
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            set slack [output_slack [$other getInst]]
            if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc on_clock_net {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc electrical_counts {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# Worst setup and hold slack in ps (the timer's own unit is the second).
proc worst_ps {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

set worst_before [worst_ps max]
set hold_before [worst_ps min]
set counts_before [electrical_counts]

# CANDIDATES
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_SL $name] || [$master isSequential] || [on_clock_net $inst]} {
        continue
    }
    set twin [$db findMaster [regsub {_SL$} $name _R]]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        continue
    }
    set slack [output_slack $inst]
    if {$slack eq "INF" || $slack < $pick_ps} {
        continue
    }
    set drive [input_slack $inst]
    if {$drive ne "INF" && $drive < $drive_floor_ps} {
        continue
    }
    set loads [load_slack $inst]
    if {$loads ne "INF" && $loads < $drive_floor_ps} {
        continue
    }
    lappend candidates [list [$inst getName] $slack $master $twin]
}
set candidates [lsort -index 0 $candidates]
puts "leakage: [llength $candidates] SLVT cells with $pick_ps ps of setup slack or more, on nets and driving cells with $drive_floor_ps ps or more"

# SWAP ONE AT A TIME
set candidates [lsort -real -decreasing -index 1 $candidates]
set swapped [dict create]
foreach entry $candidates {
    lassign $entry name slack master twin
    set inst [$block findInst $name]
    $inst swapMaster $twin
    set slack [output_slack $inst]
    if {$slack ne "INF" && $slack < $floor_ps} {
        $inst swapMaster $master
    } else {
        dict set swapped $name [list $inst $master]
    }
}

# A cell that a later swap took under a floor goes back to SLVT.
for {set round 1} {$round <= 10} {incr round} {
    set back {}
    dict for {name entry} $swapped {
        set inst [lindex $entry 0]
        set slack [output_slack $inst]
        set drive [input_slack $inst]
        set loads [load_slack $inst]
        if {($slack ne "INF" && $slack < $floor_ps) || ($drive ne "INF" && $drive < $drive_floor_ps)
                || ($loads ne "INF" && $loads < $drive_floor_ps)} {
            lappend back $name
        }
    }
    puts "leakage: round $round, [llength $back] cells under $floor_ps ps or beside paths under $drive_floor_ps ps go back to SLVT"
    if {[llength $back] == 0} {
        break
    }
    foreach name $back {
        lassign [dict get $swapped $name] inst master
        $inst swapMaster $master
        dict unset swapped $name
    }
}
if {[llength $back] != 0} {
    error "leakage: cells under the floor after ten rounds"
}

set worst_after [worst_ps max]
set hold_after [worst_ps min]
set counts_after [electrical_counts]
puts [format "leakage: %d cells swapped to RVT; worst setup slack %.2f ps before, %.2f after; worst hold slack %.2f ps before, %.2f after" \
    [dict size $swapped] $worst_before $worst_after $hold_before $hold_after]
puts "leakage: slew, capacitance and fanout violations $counts_before before, $counts_after after"
foreach before $counts_before after $counts_after {
    if {$after > $before} {
        error "leakage: the swap adds electrical violations"
    }
}
if {$worst_after < $worst_before - 0.5} {
    error "leakage: the swap costs the worst setup path"
}
if {$hold_after < $hold_before - 0.5} {
    error "leakage: the swap costs the worst hold path"
}

set fd [open $build_dir/leakage/swapped.txt w]
foreach name [lsort [dict keys $swapped]] {
    puts $fd "$name [[[$block findInst $name] getMaster] getName]"
}
close $fd

save_stage leakage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/leakage/leakage.spef
