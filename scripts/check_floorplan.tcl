# Run by the layout tool: CHECK_DEF names the placed (or routed) DEF and
# CHECK_FLOORPLAN_DEF the floorplan's DEF, for the starting utilization.
source flow/sakaraha_ecc/setup.tcl

# A rule with a key may miss while tb/pending lists that key.
set pending {}
if {[file exists tb/pending]} {
    set fd [open tb/pending]
    foreach line [split [read $fd] \n] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending $key
        }
    }
    close $fd
}
set failures 0
proc verdict {ok what {key ""}} {
    global failures pending
    if {$ok} {
        puts "pass: $what"
    } elseif {$key ne "" && $key in $pending} {
        puts "pending: $what (listed as $key)"
    } else {
        puts "FAIL: $what"
        incr failures
    }
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box {shape} {
    return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
# Routed shapes of a signal net as {layer box}; a via counts on both of its
# metal layers.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend found [list $layer [box $shape]]
            }
        } else {
            lappend found [list [$shape getTechLayer] [box $shape]]
        }
    }
    return $found
}

proc read_layout {def} {
    global tech_lef cell_lefs macro_lefs
    ord::clear
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $def
}

# STARTING UTILIZATION
# Synthesized cells and macros over the core, as the floorplan left them: taps
# are left out and scan flops count at their plain twin's area.
foreach {label variable} {floorplan CHECK_FLOORPLAN_DEF placed CHECK_DEF} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        verdict 0 "$label DEF given in $variable"
        puts "SUMMARY: $failures failed"
        exit 1
    }
}
read_layout $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set used 0.0
set taps 0.0
set plain [dict create]
dict for {flop twin} $scan_twin {
    dict set plain $twin [[ord::get_db] findMaster $flop]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_master} {
        set taps [expr {$taps + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[dict exists $plain [$master getName]]} {
        set master [dict get $plain [$master getName]]
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {$used / $core_area}]
verdict [expr {abs($start - 0.62) <= 0.005}] [format "starting utilization %.1f%% (62%% planned), %.1f%% with taps" [expr {100 * $start}] [expr {100 * ($used + $taps) / $core_area}]]
verdict [expr {$utilization == 0.62}] "flow setting utilization $utilization"
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - 2.0) < 0.01}] [format "outline %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

read_layout $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [box $core]

# MACROS
# Even lanes mirrored, odd lanes not, each lane a column on the south core
# edge with its strip between the pair; the queue column in the middle gap.
set rams {}
for {set lane 0} {$lane < 8} {incr lane} {
    foreach half {lo hi} row {0 1} {
        set inst [$block findInst "g_lane\[$lane\].u_lane.u_buf_$half.u_ram"]
        if {$inst eq "NULL"} {
            verdict 0 "lane $lane buffer $half exists"
            continue
        }
        set want [expr {$lane % 2 == 0 ? "MY" : "R0"}]
        verdict [expr {[$inst getOrient] eq $want}] "lane $lane $half orientation [$inst getOrient] ($want wanted)"
        set bbox [$inst getBBox]
        if {$half eq "lo"} {
            verdict [expr {[$bbox yMin] == [$core yMin]}] "lane $lane lo on the south core edge"
        } else {
            lassign [dict get $rams $lane lo] x1 y1 x2 y2
            set gap [um [expr {[$bbox yMin] - $y2}]]
            verdict [expr {[$bbox xMin] == $x1 && $gap >= 0 && $gap <= 1.0}] [format "lane %d hi stacked on lo (gap %.3f um)" $lane $gap]
        }
        dict set rams $lane $half [box $bbox]
    }
}
for {set pair 0} {$pair < 4} {incr pair} {
    set left [lindex [dict get $rams [expr {2 * $pair}] lo] 2]
    set right [lindex [dict get $rams [expr {2 * $pair + 1}] lo] 0]
    set strip [um [expr {$right - $left}]]
    verdict [expr {$strip >= $strip_min}] [format "lanes %d and %d share a strip of %.1f um" [expr {2 * $pair}] [expr {2 * $pair + 1}] $strip]
}
set gap_left [lindex [dict get $rams 3 lo] 2]
set gap_right [lindex [dict get $rams 4 lo] 0]
foreach index {0 1 2} {
    set inst [$block findInst "u_queue.u_mem$index.u_ram"]
    if {$inst eq "NULL"} {
        verdict 0 "queue macro $index exists"
        continue
    }
    set bbox [$inst getBBox]
    verdict [expr {[$bbox xMin] > $gap_left && [$bbox xMax] < $gap_right && [$inst getOrient] eq "R0"}] "queue macro $index in the middle gap, R0"
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
    }
}
verdict [expr {$macro_count == 19}] "19 macros ($macro_count found)"

# HALOS AND BLOCKAGES
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set rows_inside 0
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box [$inst getBBox]] x1 y1 x2 y2
        lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set cell [box [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlap $cell $keepout]} {
            incr intruders
            break
        }
    }
}
foreach row [$block getRows] {
    set bbox [box [$row getBBox]]
    foreach keepout $keepouts {
        if {[overlap $bbox $keepout]} {
            incr rows_inside
            break
        }
    }
}
verdict [expr {$intruders == 0}] "no cell inside a macro halo of $macro_halo um ($intruders found)"
verdict [expr {$rows_inside == 0}] "no row inside a macro halo ($rows_inside found)"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set bbox [box [$blockage getBBox]]
        if {[lindex $bbox 0] >= $gap_left && [lindex $bbox 2] <= $gap_right} {
            incr soft
        }
    }
}
verdict [expr {$soft >= 1}] "soft blockage in the queue's back channel"

# REGIONS
source scripts/check_regions.tcl

# PINS
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [box [[lindex $pins 0] getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    if {[regexp {^lane_t(valid|ready|last)\[(\d+)\]$} $name -> signal lane] || \
        ([regexp {^lane_tdata\[(\d+)\]$} $name -> bit] && [set lane [expr {$bit / 32}]] >= 0)} {
        set pair [expr {$lane / 2}]
        set left [lindex [dict get $rams [expr {2 * $pair}] lo] 2]
        set right [lindex [dict get $rams [expr {2 * $pair + 1}] lo] 0]
        set ok [expr {$y1 <= [$die yMin] && $x > $left && $x < $right}]
        if {$ok && $lane % 2 == 0} {
            set ok [expr {$x <= ($left + $right) / 2}]
        } elseif {$ok} {
            set ok [expr {$x >= ($left + $right) / 2}]
        }
    } elseif {[regexp {^out_t(valid|ready|last)\[(\d+)\]$} $name -> signal port_index] || \
              [regexp {^out_tdata\[(\d+)\]$} $name -> bit] && [set port_index [expr {$bit / 128}]] >= 0 || \
              [regexp {^out_tuser\[(\d+)\]$} $name -> bit] && [set port_index [expr {$bit / 2}]] >= 0 || \
              [regexp {^out_tid\[(\d+)\]$} $name -> bit] && [set port_index [expr {$bit / 3}]] >= 0} {
        set ok [expr {$y2 >= [$die yMax] && ($port_index == 0 ? $x <= $middle : $x >= $middle)}]
    } elseif {$name eq "clk" && $clock_entry eq "gap"} {
        set ok [expr {$y1 <= [$die yMin] && $x > $gap_left && $x < [lindex [box [[$block findInst u_queue.u_mem0.u_ram] getBBox]] 0]}]
    } elseif {[regexp {^(apb_|scan_|test_mode$|clk$|rst_n$)} $name]} {
        set ok [expr {$x1 <= [$die xMin]}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced $name
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
                lappend misplaced "$name above $max_routing_layer"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their sides ([llength $misplaced] misplaced: [lrange $misplaced 0 7])"

# ROUTING LAYERS
verdict [expr {$max_routing_layer eq "M7"}] "flow setting top signal layer $max_routing_layer"
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
        if {[[lindex $shape 0] getRoutingLevel] > $top_level} {
            incr high
        }
    }
}
verdict [expr {$high == 0}] "no signal wire above M7 ($high shapes)"

# M7 RESERVATION
set m7 [[ord::get_db_tech] findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if {[$bbox getTechLayer] eq $m7} {
        lappend stripes [box $bbox]
    }
}
set stripes [lsort -integer -index 0 $stripes]
set m7_offset 0.016
set tracks [expr {int(floor(([um [$die xMax]] - $m7_offset) / $m7_pitch)) + 1}]
set reserved 0
for {set track 0} {$track < $tracks} {incr track} {
    set x [expr {round(($m7_offset + $track * $m7_pitch) * $dbu)}]
    foreach stripe $stripes {
        if {$x > [lindex $stripe 0] && $x < [lindex $stripe 2] && [lindex $stripe 1] <= [$die yMin] && [lindex $stripe 3] >= [$die yMax]} {
            incr reserved
            break
        }
    }
}
verdict [expr {3 * $reserved >= $tracks}] "M7 reserved $reserved of $tracks tracks ([format %.1f [expr {100.0 * $reserved / $tracks}]]%)"
set widest_free 0
set previous [$die xMin]
foreach stripe [concat $stripes [list [list [$die xMax] 0 [$die xMax] 0]]] {
    set widest_free [expr {max($widest_free, [lindex $stripe 0] - $previous)}]
    set previous [lindex $stripe 2]
}
set free_limit [expr {1.05 * 2.0 / 3.0 * $m7_period_tracks * $m7_pitch}]
verdict [expr {[llength $stripes] > 1 && [um $widest_free] <= $free_limit}] \
    [format "M7 stripes spread evenly: %d stripes, widest free span %.2f um (at most %.2f)" [llength $stripes] [um $widest_free] $free_limit]
set power_inside 0
set signal_inside 0
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set shapes {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                foreach via_box [$shape getViaBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        lappend shapes [box $via_box]
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                lappend shapes [box $shape]
            }
        }
    }
    foreach shape [wire_shapes $net] {
        if {[lindex $shape 0] eq $m7} {
            lappend shapes [lindex $shape 1]
        }
    }
    foreach shape $shapes {
        foreach stripe $stripes {
            if {[overlap $shape $stripe]} {
                if {$special} { incr power_inside } else { incr signal_inside }
                break
            }
        }
    }
}
verdict [expr {$power_inside == 0}] "no power shape or via on M7 inside a reserved stripe ($power_inside found)"
verdict [expr {$signal_inside == 0}] "no signal wire on M7 inside a reserved stripe ($signal_inside found)"

# SCAN CHAINS
# Walked from each scan_in through SI and QN to a scan_out.
proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [driver_inst $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# Repair puts buffers and inverters on chain and synchronizer nets.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc source_flop {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc next_on_chain {net} {
    set found [dict create]
    set ports {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach port [$net getBTerms] {
            lappend ports [$port getName]
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                dict set found [$inst getName] $inst
            } elseif {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list [dict values $found] $ports]
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain_flops $inst
    }
}
set stray {}
foreach inst $plain_flops {
    if {![regexp {^u_(core|apb)_reset\.} [$inst getName]] || ![string match DFFASR* [[$inst getMaster] getName]]} {
        lappend stray [$inst getName]
    }
}
verdict [expr {[llength $stray] == 0}] "only the reset synchronizers' clear flops are not scan flops ([llength $stray] others: [lrange $stray 0 4])"

# Synchronizer first stages: D straight from a flop of the other clock.
set first_stages {}
dict for {name inst} $scan_flops {
    set driver [source_flop [[$inst findITerm D] getNet]]
    if {$driver eq "" || ![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} continue
    if {[clock_port $driver] ne [clock_port $inst]} {
        lappend first_stages $name
    }
}

set visited [dict create]
set lengths {}
set crossings 0
set bad_ends {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    if {$net eq "NULL"} {
        foreach port [$block getBTerms] {
            if {[$port getName] eq "scan_in\[$chain\]"} {
                set net [$port getNet]
            }
        }
    }
    set length 0
    set domain ""
    set last ""
    while {$net ne "NULL" && $net ne ""} {
        lassign [next_on_chain $net] readers ends
        if {[llength $readers] > 1} {
            lappend broken $chain
            break
        }
        set next [lindex $readers 0]
        if {$next eq ""} {
            if {"scan_out\[$chain\]" ni $ends} {
                lappend broken $chain
            }
            break
        }
        if {[dict exists $visited [$next getName]]} {
            lappend broken $chain
            break
        }
        dict set visited [$next getName] $chain
        set flop_domain [clock_port $next]
        if {$domain eq ""} {
            set domain $flop_domain
        } elseif {$flop_domain ne $domain} {
            incr crossings
        }
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$last in $first_stages} {
        lappend bad_ends $chain
    }
    lappend lengths $length
    dict set chain_domain $chain $domain
}
set missed [expr {[dict size $scan_flops] - [dict size $visited]}]
verdict [expr {[llength $broken] == 0}] "$scan_chains chains run from scan_in to scan_out (broken: $broken)"
verdict [expr {$missed == 0}] "every scan flop is on a chain ($missed left out)"
verdict [expr {$crossings == 0}] "no chain crosses a clock domain ($crossings crossings)"
verdict [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage ([llength $first_stages] first stages; bad ends: $bad_ends)"
# The core clock's chains are held to 10% of each other. The APB clock's one
# chain holds all of its flops and is only reported.
set core_lengths {}
set apb_chains {}
dict for {chain domain} $chain_domain {
    if {$domain eq "clk"} {
        lappend core_lengths [lindex $lengths $chain]
    } elseif {$domain eq "apb_pclk"} {
        lappend apb_chains $chain
    }
}
verdict [expr {[llength $core_lengths] == $scan_chains - 1 && [llength $apb_chains] == 1}] \
    "[llength $core_lengths] chains on clk and [llength $apb_chains] on apb_pclk ([expr {$scan_chains - 1}] and 1 wanted)"
if {[llength $core_lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
    verdict [expr {$spread <= 0.10}] [format "clk chains balanced within 10%%: %d to %d flops, spread %.1f%%" $shortest $longest [expr {100 * $spread}]]
}
foreach chain $apb_chains {
    puts "apb_pclk chain $chain: [lindex $lengths $chain] flops, not held to the balance"
}
dict for {chain domain} $chain_domain {
    puts "chain $chain: $domain, [lindex $lengths $chain] flops"
}

# SCAN ENABLE TREE
set scan_enable [$block findNet scan_en]
set direct 0
foreach term [$scan_enable getITerms] {
    if {[[$term getMTerm] getName] eq "SE"} {
        incr direct
    }
}
verdict [expr {$direct <= 64}] "scan_en reaches the flops through a buffer tree ($direct SE pins on the port net)"

puts "SUMMARY: $failures failed"
exit [expr {$failures > 0}]
