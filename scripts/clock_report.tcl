# Clock insertion delay and skew at the port registers and the macros, on a
# routed database with its extracted parasitics, one corner a session.
#
# Run by the layout tool with CLOCK_DB (database), CLOCK_SPEF (its
# parasitics), CLOCK_CORNER (slow or fast) and CLOCK_OUT (report file).
# Arrivals are the late clock arrivals at the clock pins, derates included,
# with the functional mode's constraints. The report judges no limit: the
# sign-off's clocks check does that. It fails where it cannot measure: a
# missing input, a group with no member, a macro count other than the
# design's 19, or a clock pin without a finite arrival.
source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)]} {
        puts "CLOCK REPORT FAIL: $name is not set"
        exit 1
    }
}
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![file readable $::env($name)]} {
        puts "CLOCK REPORT FAIL: $name $::env($name) cannot be read"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    puts "CLOCK REPORT FAIL: corner $corner is neither slow nor fast"
    exit 1
}

read_libraries [list $corner]
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(CLOCK_SPEF)
set block [ord::get_db_block]

set failed 0
proc fail {message} {
    global failed
    puts "CLOCK REPORT FAIL: $message"
    set failed 1
}

# Late clock arrival at a clock pin, in ps.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "[get_full_name $pin] has no finite clock arrival ($value)"
        return ""
    }
    return $value
}

# A register is a flop; clock gates and macros end a walk without counting.
proc is_register {inst} {
    return [expr {![[$inst getMaster] isBlock] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]}]
}
proc ends_walk {inst} {
    return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

# Registers that the ports given reach through logic alone: forward from
# inputs to the registers that they feed, back from outputs to the registers
# that drive them. Returns the registers' clock pins.
proc port_registers {ports direction} {
    global block
    set nets {}
    foreach port $ports {
        set term [$block findBTerm [get_full_name $port]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            fail "port [get_full_name $port] has no net"
            continue
        }
        lappend nets [$term getNet]
    }
    set seen_net [dict create]
    set seen_inst [dict create]
    set found [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen_net [$net getName]]} continue
        dict set seen_net [$net getName] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {$direction eq "forward" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
            if {[is_register $inst]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[ends_walk $inst] || [dict exists $seen_inst [$inst getName]]} continue
            dict set seen_inst [$inst getName] 1
            foreach other [$inst getITerms] {
                if {$direction eq "forward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                if {[$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [lmap name [dict keys $found] { get_pins "$name/CLK" }]
}

# GROUPS
set core_inputs [get_ports {lane_tvalid* lane_tdata* lane_tlast* out_tready*}]
set core_outputs [get_ports {lane_tready* out_tvalid* out_tdata* out_tlast* out_tuser* out_tid*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set pins_of [dict create]
dict set pins_of "clk: registers after input ports" [port_registers $core_inputs forward]
dict set pins_of "clk: registers before output ports" [port_registers $core_outputs back]
dict set pins_of "apb_pclk: registers after input ports" [port_registers $apb_inputs forward]
dict set pins_of "apb_pclk: registers before output ports" [port_registers $apb_outputs back]

# Every macro clock pin, and every register of each clock for reference.
set macro_pins {}
set macros 0
set clk_registers {}
set apb_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        foreach term {clk wclk rclk} {
            if {[$inst findITerm $term] ne "NULL"} {
                lappend macro_pins [get_pins "[$inst getName]/$term"]
            }
        }
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || ![regexp {^(SDF|DFF)} [$master getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_full_name [get_property $pin clocks]]
    if {"clk" in $clocks} {
        lappend clk_registers $pin
    } elseif {"apb_pclk" in $clocks} {
        lappend apb_registers $pin
    }
}
if {$macros != 19} {
    fail "$macros macros in the database, not 19"
}
dict set pins_of "clk: macro clock pins" $macro_pins
dict set pins_of "clk: all registers" $clk_registers
dict set pins_of "apb_pclk: all registers" $apb_registers

# FIGURES
set lines {}
lappend lines [format "# %s corner, %s with %s; late clock arrivals at clock pins in ps" \
    $corner $::env(CLOCK_DB) $::env(CLOCK_SPEF)]
lappend lines [format "%-42s %6s %8s %8s %8s %8s" group pins min mean max spread]
set means [dict create]
dict for {group pins} $pins_of {
    if {[llength $pins] == 0} {
        fail "no pin in group '$group'"
        continue
    }
    set values {}
    foreach pin $pins {
        set value [arrival $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    dict set means $group $mean
    lappend lines [format "%-42s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
if {[dict exists $means "clk: macro clock pins"] && [dict exists $means "clk: all registers"]} {
    lappend lines [format "macros' mean arrival less the registers' mean (clk): %.1f ps" \
        [expr {[dict get $means "clk: macro clock pins"] - [dict get $means "clk: all registers"]}]]
}

set fd [open $::env(CLOCK_OUT) w]
puts $fd [join $lines \n]
close $fd
puts [join $lines \n]
if {$failed} {
    exit 1
}
puts "CLOCK REPORT DONE"
