source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

file mkdir $build_dir/final
read_libraries {slow fast}
# FLOW_FINAL_FROM names the stage before this one, the ECO stage unless set.
set final_from [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "eco"}]
read_db $build_dir/$final_from/$design.odb
set ::clock_tree_built 1
log_begin $build_dir/final/constraints.log
read_constraints
log_end
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# DATABASE AND NETLIST
# Fillers, decaps and taps have no function and stay out of the netlist.
save_stage final
write_verilog -remove_cells [concat $filler_masters $tap_master] $build_dir/final/$design.v

# CHECKS
# One line a figure, read by the flow check of continuous integration. The
# slack lines come last, from the extracted layout.
set checks [open $build_dir/final/checks.rpt w]

log_begin $build_dir/final/check_setup.log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
log_end
# An input port that nothing reads is listed as an endpoint too. It ends no
# path, so it is counted apart.
set unconstrained 0
set unread 0
set listed 0
set fd [open $build_dir/final/check_setup.log]
foreach line [split [read $fd] \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
        set listed $count
        continue
    }
    if {$listed == 0 || ![regexp {^\s+(\S+)$} $line -> name]} {
        set listed 0
        continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        incr unread
    } else {
        incr unconstrained
    }
}
close $fd
puts $checks "unconstrained_endpoints $unconstrained"
puts $checks "unread_inputs $unread"

set unmatched 0
set fd [open $build_dir/final/constraints.log]
foreach line [split [read $fd] \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        incr unmatched
    }
}
close $fd
puts $checks "unmatched_constraints $unmatched"

# Macros: fixed, inside the core, on the manufacturing grid and clear of each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set ok [expr {$ok && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    lassign [$inst getLocation] x y
    set ok [expr {$ok && ($grid <= 1 || ($x % $grid == 0 && $y % $grid == 0))}]
    foreach other $macros {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set ok 0
        }
    }
    lappend macros $box
    if {!$ok} {
        incr illegal
        puts "final: illegal macro [$inst getName]"
    }
}
puts $checks "macros [llength $macros]"
puts $checks "illegal_macros $illegal"

set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
            incr unconnected
        }
    }
}
puts $checks "unconnected_supply_pins $unconnected"

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "final: unrouted net [$net getName]"
    }
}
puts $checks "unrouted_nets $unrouted"

detailed_route -check_only -output_drc $build_dir/final/drc.rpt

# A report with lines but no violation in the known form is not read as clean.
set violations 0
set lines 0
set fd [open $build_dir/final/drc.rpt]
foreach line [split [read $fd] \n] {
    if {[string trim $line] ne ""} {
        incr lines
    }
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $fd
if {$lines > 0 && $violations == 0} {
    set violations unread
}
puts $checks "router_violations $violations"

close $checks

# TIMING ON EXTRACTED PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
report_stage final

set checks [open $build_dir/final/checks.rpt a]
foreach corner {slow fast} {
    puts $checks [format "setup_slack_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $checks [format "hold_slack_%s %.1f" $corner [worst_slack -min -corner $corner]]
}
close $checks
