source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

read_libraries slow
read_verilog $netlist
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# Core area from the synthesized cells and the macros at the starting
# utilization, die at 2:1.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {(-2.0 * $core_margin + sqrt(4.0 * $core_margin ** 2 + 8.0 * $core_target)) / 4.0}]
set row_height 0.27
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {2.0 * $die_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

# LANE BAND
# Each lane's two buffers form a column on the south core edge. Lanes pair up
# round a logic strip; the even lane is mirrored so that both pin edges face
# the strip. Odd and even neighbours of adjacent pairs stand back to back, and
# the queue's three register files stand in the middle gap.
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no macro $name"
    }
    return $inst
}
# The router reaches a macro pin only where it lies on a track of its layer,
# so every origin is snapped up to the M4 track grid.
proc place_at {inst x y orient} {
    global macro_pin_grid
    set dbu [[ord::get_db_block] getDefUnits]
    set grid [expr {round($macro_pin_grid * $dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {$grid * int(ceil(round($x * $dbu) / double($grid)))}] \
        [expr {$grid * int(ceil(round($y * $dbu) / double($grid)))}]
    $inst setPlacementStatus FIRM
    return [expr {[[$inst getBBox] xMin] / double($dbu)}]
}
set ram [macro {g_lane[0].u_lane.u_buf_lo.u_ram}]
set ram_width [expr {[[$ram getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$ram getMaster] getHeight] / double($dbu)}]
set regfile [macro u_queue.u_mem0.u_ram]
set regfile_width [expr {[[$regfile getMaster] getWidth] / double($dbu)}]
set regfile_height [expr {[[$regfile getMaster] getHeight] / double($dbu)}]
set regfile_pitch [expr {ceil(($regfile_height + $macro_gap) / $macro_pin_grid) * $macro_pin_grid}]
set ram_pitch [expr {ceil(($ram_height + $macro_gap) / $macro_pin_grid) * $macro_pin_grid}]

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set middle_gap [expr {2 * $queue_channel + $regfile_width}]
# One micron is held back for the snapping of the nineteen macro origins.
set strip [expr {($core_right - $core_left - 8 * $ram_width - 2 * $macro_gap - $middle_gap - 1.0) / 4.0}]
if {$strip < $strip_min} {
    error [format "floorplan: lane strips of %.1f um are under %.1f um" $strip $strip_min]
}
set site_width 0.054
set strip [expr {floor($strip / $site_width) * $site_width}]

set x $core_left
set strips {}
for {set pair 0} {$pair < 4} {incr pair} {
    if {$pair == 2} {
        set queue_x [expr {$x + $queue_channel}]
        set x [expr {$x + $middle_gap}]
    } elseif {$pair > 0} {
        set x [expr {$x + $macro_gap}]
    }
    set even [expr {2 * $pair}]
    set odd [expr {$even + 1}]
    foreach half {lo hi} row {0 1} {
        set left [place_at [macro "g_lane\[$even\].u_lane.u_buf_$half.u_ram"] $x [expr {$core_bottom + $row * $ram_pitch}] MY]
    }
    set strip_left [expr {$left + $ram_width}]
    set x [expr {$strip_left + $strip}]
    foreach half {lo hi} row {0 1} {
        set left [place_at [macro "g_lane\[$odd\].u_lane.u_buf_$half.u_ram"] $x [expr {$core_bottom + $row * $ram_pitch}] R0]
    }
    lappend strips [list $strip_left $left]
    set x [expr {$left + $ram_width}]
}
if {$x > $core_right} {
    error [format "floorplan: the lane band ends at %.3f um, beyond the core" $x]
}
foreach index {0 1 2} {
    place_at [macro "u_queue.u_mem$index.u_ram"] $queue_x [expr {$core_bottom + $index * $regfile_pitch}] R0
}
set band_top [expr {$core_bottom + $ram_pitch + $ram_height}]

# ROWS AND TAPS
# Rows are cut round every macro; the halo gives pin access and room for the
# SRAM inputs' hold buffers in the strips.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The channel between the queue's back edge and lane 4 has no pins. A soft
# blockage keeps global placement out of it and leaves it to repair buffers.
set channel [odb::dbBlockage_create $block \
    [expr {round(($queue_x + $regfile_width + $macro_halo) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($queue_x + $regfile_width + $queue_channel - $macro_halo) * $dbu)}] [expr {round($band_top * $dbu)}]]
$channel setSoft

# PINS
source flow/sakaraha_ecc/pins.tcl
constrain_pins $strips
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 0.096
set fd [open $build_dir/strips.tcl w]
puts $fd [list set strips $strips]
close $fd

# M7 RESERVATION
# Whole periods of M7 tracks across the die, each ending in its reserved
# stripe. Stripes are widened by a track where needed so that at least a
# third of all tracks is reserved.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_offset 0.016
set m7_tracks [expr {int(floor(($die_width - $m7_offset) / $m7_pitch)) + 1}]
set stripes [expr {max(1, round($m7_tracks / double($m7_period_tracks)))}]
set period [expr {$m7_tracks / $stripes}]
set reserved [expr {int(ceil($m7_tracks / (3.0 * $stripes)))}]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $period + $period - $reserved}]
    set last [expr {$stripe * $period + $period - 1}]
    set x1 [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2.0}]
    set x2 [expr {$m7_offset + $last * $m7_pitch + $m7_pitch / 2.0}]
    odb::dbObstruction_create $block $m7 [expr {round($x1 * $dbu)}] 0 [expr {round($x2 * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts [format "floorplan: M7 %d tracks, %d stripes of %d reserved tracks in %d" $m7_tracks $stripes $reserved $period]

# SCAN FLOPS
# Every plain flop becomes its scan twin with the same drive. SDFH stores the
# complement like DFFHQN, so QN keeps its meaning; SI stays open until the
# chains are stitched after the first placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_twin $master]]
    set pins {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set pins [[$term getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties SE of the fine gates it infers low, so in shift a gate would
# pass the clock only when its functional enable happens to be high. Every
# clock gate takes scan_en, and tie nets left without a load go with their
# cells.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if {$tie_net eq $scan_enable} continue
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr joined
    if {$tie_net ne "NULL"} {
        dict set tie_nets [$tie_net getName] $tie_net
    }
}
dict for {name net} $tie_nets {
    set loads [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    foreach term [$net getITerms] {
        odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $net
}
puts "floorplan: $joined clock gate test enables joined to scan_en"

save_stage floorplan
