proc bus_bits {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Lane pins enter the south edge under the lane's own half of its pair's
# strip, each output port's pins leave the north edge over its half of the
# die, and the APB, test, clock and reset pins take the west edge.
proc constrain_pins {strips} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set core_bottom [expr {[$core yMin] / double($dbu)}]
    set core_top [expr {[$core yMax] / double($dbu)}]

    for {set lane 0} {$lane < 8} {incr lane} {
        lassign [lindex $strips [expr {$lane / 2}]] left right
        set middle [expr {($left + $right) / 2.0}]
        if {$lane % 2 == 0} {
            set range [list [expr {$left + $macro_halo}] $middle]
        } else {
            set range [list $middle [expr {$right - $macro_halo}]]
        }
        set pins [concat "lane_tvalid\[$lane\]" "lane_tready\[$lane\]" "lane_tlast\[$lane\]" \
            [bus_bits lane_tdata [expr {32 * $lane}] [expr {32 * $lane + 31}]]]
        set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" {*}$range]
    }

    # Each port's pins stand over its output strip.
    source flow/sakaraha_ecc/regions.tcl
    set plan [region_plan $block]
    set ranges [lmap port {0 1} { lmap {x y} [lrange [lindex [dict get $plan output$port] 0] 0 3] { set x } }]
    foreach port {0 1} range $ranges {
        set pins [concat "out_tvalid\[$port\]" "out_tready\[$port\]" "out_tlast\[$port\]" \
            [bus_bits out_tdata [expr {128 * $port}] [expr {128 * $port + 127}]] \
            [bus_bits out_tuser [expr {2 * $port}] [expr {2 * $port + 1}]] \
            [bus_bits out_tid [expr {3 * $port}] [expr {3 * $port + 2}]]]
        set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" {*}$range]
    }

    set west_pins {}
    foreach port [$block getBTerms] {
        if {[regexp {^(apb_|scan_|test_mode$|clk$|rst_n$)} [$port getName]]} {
            lappend west_pins [$port getName]
        }
    }
    # A trial entry of clk on the south edge in the west channel of the gap,
    # between lane 3's macros and the queue's.
    if {$::clock_entry eq "gap"} {
        set west_pins [lsearch -all -inline -not -exact $west_pins clk]
        set lane3 [$block findInst "g_lane\[3\].u_lane.u_buf_lo.u_ram"]
        set queue [$block findInst "u_queue.u_mem0.u_ram"]
        set dbu [$block getDefUnits]
        set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" \
            [expr {[[$lane3 getBBox] xMax] / double($dbu) + $macro_halo}] [expr {[[$queue getBBox] xMin] / double($dbu) - $macro_halo}]]
    } elseif {$::clock_entry ne "west"} {
        error "pins: no clock entry $::clock_entry"
    }
    set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $core_bottom $core_top]
}
