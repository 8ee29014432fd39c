source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

# The RTL change of eco/rtl.patch, made by hand on release 1.2's routed
# database (the start layout, built from the RTL before the patch). Equivalence
# with the new RTL is proved on the final netlist.
file mkdir $build_dir/patch
read_libraries {slow fast}
read_db $::env(FLOW_START)/final/$design.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# Nets of the logic cone that ends at a pin, through gates but not registers.
proc cone_nets {net depth} {
    set nets [list $net]
    if {$depth == 0} {
        return $nets
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
        return $nets
    }
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets {*}[cone_nets [$term getNet] [expr {$depth - 1}]]
        }
    }
    return $nets
}

set added {}
proc add_cell {master name} {
    global added
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lappend added $inst
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect $net
}

# Every load of a net but the listed cells moves to another net.
proc move_loads {from to {keep {}}} {
    foreach term [$from getITerms] {
        if {[$term isOutputSignal] || [$term getInst] in $keep} continue
        set pin [[$term getMTerm] getName]
        set inst [$term getInst]
        $term disconnect
        [$inst findITerm $pin] connect $to
    }
}

# The router follows the edits from here, and fillers leave room for the new
# cells.
remove_fillers
global_route -start_incremental

# SUPPLY GRID
# The grid is built again with the M8 and M9 straps of setup.tcl, 2 um wide
# every 6 um in place of 1.6 um every 10 um, for the drop at the 50 um bump
# array. Nothing under M7 changes, and the M7 straps keep their places but
# may reach further to the outermost M8 straps; the checks below hold both.
source flow/sakaraha_ecc/grid.tcl
proc supply_boxes {block layer} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [lsort $boxes]
}
set kept_layers {M1 M2 M5 M6}
set m7_before [supply_boxes $block M7]
foreach layer $kept_layers {
    set before($layer) [supply_boxes $block $layer]
}
pdngen -ripup
define_supply_grid $block $macro_strap_pitch
pdngen
foreach layer $kept_layers {
    if {[supply_boxes $block $layer] ne $before($layer)} {
        error "patch: the grid built again changed its $layer straps"
    }
}
set m7_after [supply_boxes $block M7]
if {[llength $m7_after] != [llength $m7_before]} {
    error "patch: the grid built again has [llength $m7_after] M7 straps against [llength $m7_before]"
}
set m7_longer 0
foreach old $m7_before new $m7_after {
    lassign $old net x1 y1 x2 y2
    lassign $new new_net new_x1 new_y1 new_x2 new_y2
    if {$net ne $new_net || $x1 != $new_x1 || $x2 != $new_x2 || $new_y1 > $y1 || $new_y2 < $y2} {
        error "patch: the M7 strap $old became $new"
    }
    if {$new ne $old} {
        incr m7_longer
    }
}
puts "patch: [llength [supply_boxes $block M8]] M8 and [llength [supply_boxes $block M9]] M9 straps, $m7_longer M7 straps longer"


# LANE READY
# ready_q takes ready_next & (enable | ~ready_q). Its reset gate is an AND2 of
# ready_next and the reset; the reset input takes (enable | ~ready_q) & ~rst
# from a new OA21, so ready_next's path keeps its gates. The input of the reset
# gate that also feeds the lane's root gate register is ready_next.
for {set lane 0} {$lane < 8} {incr lane} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set ready [inst_named "$prefix.ready_q\$_DFF_P_"]
    set gate [inst_named "$prefix.gate_open\$_DFF_P_"]
    set enable [inst_named "u_apb.lane_enable_core\\\[$lane\\\]\$_DFFE_PP_"]
    set gate_cone [cone_nets [pin_net $gate D] 8]
    set reset_gate [driver_of [pin_net $ready D]]
    while {[string match BUF* [[$reset_gate getMaster] getName]]} {
        set reset_gate [driver_of [pin_net $reset_gate A]]
    }
    set found {}
    foreach term [$reset_gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] in $gate_cone} {
            lappend found [$term getNet]
        }
    }
    if {[llength $found] != 1} {
        error "patch: lane $lane has [llength $found] candidates for ready_next"
    }
    set ready_next [lindex $found 0]
    # The enable from the lane's own buffered copy in the old cone: a net that
    # reaches the enable register's QN through inverters and buffers alone, the
    # nearest. A copy of the register's polarity gets an inverter of its own.
    set copies {}
    foreach net [lsort -unique [cone_nets $ready_next 6]] {
        set inversions 0
        set source $net
        while {1} {
            set cell [driver_of $source]
            if {$cell eq "NULL" || $cell eq $enable} break
            set master [[$cell getMaster] getName]
            if {[string match INV* $master]} {
                incr inversions
            } elseif {![string match BUF* $master]} {
                break
            }
            set source [pin_net $cell A]
        }
        if {[driver_of $source] eq $enable} {
            lassign [[driver_of $net] getLocation] x y
            lassign [$reset_gate getLocation] gate_x gate_y
            lappend copies [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] [expr {$inversions % 2}] $net]
        }
    }
    set copies [lsort -index 0 -integer $copies]
    if {[llength $copies] == 0} {
        error "patch: lane $lane has no copy of its enable in the ready cone"
    }
    lassign [lindex $copies 0] distance odd enable_net
    if {$odd} {
        set enable_true $enable_net
    } else {
        set enable_true [add_net "patch_lane${lane}_enable"]
        set inverter [add_cell INVx1_ASAP7_75t_R "patch_lane${lane}_enable_inv"]
        connect $inverter A $enable_net
        connect $inverter Y $enable_true
    }
    if {![string match AND2* [[$reset_gate getMaster] getName]]} {
        error "patch: lane $lane's reset gate [$reset_gate getName] is no AND2"
    }
    set reset_net NULL
    foreach pin {A B} {
        if {[pin_net $reset_gate $pin] ne $ready_next} {
            set reset_net [pin_net $reset_gate $pin]
        }
    }
    set reset_pin [expr {[pin_net $reset_gate A] eq $reset_net ? "A" : "B"}]
    set held_reset [add_net "patch_lane${lane}_ready_reset"]
    set hold_off [add_cell OA21x2_ASAP7_75t_R "patch_lane${lane}_ready_hold"]
    connect $hold_off A1 $enable_true
    connect $hold_off A2 [pin_net $ready QN]
    connect $hold_off B $reset_net
    connect $hold_off Y $held_reset
    connect $reset_gate $reset_pin $held_reset
    puts "patch: lane $lane reset gate [$reset_gate getName] of ready_q held by [$hold_off getName], enable from [$enable_true getName]"
}

# STATUS BIT 2
# busy_tail[1:0] follow the synchronized busy with the APB reset, and the read
# path takes busy | busy_tail[0] | busy_tail[1]. The two registers join the
# scan chain between the busy synchronizer and the register after it.
set busy [inst_named "u_apb.u_sync_bist_busy.sync_out\$_DFF_P_"]
set busy_n [pin_net $busy QN]
set reset_stage [inst_named "u_apb_reset.reset_stage\\\[1\\\]\$_DFF_P_"]
set apb_reset_n NULL
foreach term [[pin_net $reset_stage QN] getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || [[$inst getMaster] isSequential]} continue
    set gated 0
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getName] eq "test_mode"} {
            set gated 1
        }
    }
    if {!$gated} continue
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
            set apb_reset_n [$other getNet]
        }
    }
}
if {$apb_reset_n eq "NULL"} {
    error "patch: no gate of the APB reset with test_mode"
}

set chain_next {}
foreach term [$busy_n getITerms] {
    if {![$term isOutputSignal] && [[$term getMTerm] getName] eq "SI"} {
        lappend chain_next [$term getInst]
    }
}
if {[llength $chain_next] != 1} {
    error "patch: the busy synchronizer feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
set clock_net [pin_net $chain_next CLK]
set scan_enable [pin_net $chain_next SE]

set apb_reset [add_net patch_apb_reset]
set inverter [add_cell INVx1_ASAP7_75t_R patch_apb_reset_inv]
connect $inverter A $apb_reset_n
connect $inverter Y $apb_reset

set previous_n $busy_n
set tails_n {}
foreach stage {0 1} {
    set tail [add_cell SDFHx1_ASAP7_75t_R "u_apb.busy_tail\\\[$stage\\\]\$_DFF_P_"]
    set data [add_net "patch_busy_tail${stage}_d"]
    set tail_n [add_net "patch_busy_tail${stage}_n"]
    set clear [add_cell NOR2x1_ASAP7_75t_R "patch_busy_tail${stage}_clear"]
    connect $clear A $previous_n
    connect $clear B $apb_reset
    connect $clear Y $data
    connect $tail D $data
    connect $tail CLK $clock_net
    connect $tail SE $scan_enable
    connect $tail SI $previous_n
    connect $tail QN $tail_n
    lappend tails_n $tail_n
    set previous_n $tail_n
}
connect $chain_next SI $previous_n

set status_n [add_net patch_status_busy_n]
set merge [add_cell AND3x1_ASAP7_75t_R patch_status_busy]
move_loads $busy_n $status_n [concat $added [list $chain_next]]
connect $merge A $busy_n
connect $merge B [lindex $tails_n 0]
connect $merge C [lindex $tails_n 1]
connect $merge Y $status_n
global_connect

# PLACEMENT
# Each new cell starts at the centre of the cells that it connects to. Only the
# new cells move in legalization.
foreach inst $added {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    $inst setLocation [expr {$sum_x / max(1, $count)}] [expr {$sum_y / max(1, $count)}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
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
set touched [dict create]
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach inst [list $chain_next] {
    dict set touched [[pin_net $inst SI] getName] [pin_net $inst SI]
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "patch: [llength $added] cells added, [dict size $touched] nets touched, $rewired of them had wires"

# ROUTE AND FILL
detailed_route -output_drc $build_dir/patch/drc.rpt -droute_end_iter 64
filler_placement $filler_masters
global_connect
check_placement

save_stage patch
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/patch/patch.spef
read_spef $build_dir/patch/patch.spef
report_stage patch
