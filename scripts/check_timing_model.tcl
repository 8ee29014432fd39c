# make check-model runs the flat and the model session of each corner in the
# layout tool, then the comparison (MODEL_VIEW=compare) in tclsh.

set failed 0
proc fail {message} {
    global failed
    puts "FAIL: $message"
    set failed 1
}

foreach name {MODEL_VIEW MODEL_OUT MODEL_CORNERS MODEL_TOLERANCE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name is not set"
        puts "MODEL CHECK FAIL"
        exit 1
    }
}
set view $::env(MODEL_VIEW)
set out_dir $::env(MODEL_OUT)

# PORT GROUPS
# Each group with the checks that its ports must show. The resets keep their
# recovery check only, because the SDC cuts removal on an asynchronous
# assertion. Clocks belong to no group.
set groups {
    lane_in   {lane_tvalid* lane_tdata* lane_tlast*}                   {setup hold}
    lane_out  {lane_tready*}                                           {setup hold}
    port_in   {out_tready*}                                            {setup hold}
    port_out  {out_tvalid* out_tdata* out_tlast* out_tuser* out_tid*}  {setup hold}
    apb_in    {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {setup hold}
    apb_out   {apb_prdata* apb_pready apb_pslverr}                     {setup hold}
    scan_in   {scan_in* scan_en test_mode}                             {setup hold}
    scan_out  {scan_out*}                                              {setup hold}
    reset     {rst_n apb_presetn}                                      {setup}
}
set clock_ports {clk apb_pclk}

# COMPARISON
if {$view eq "compare"} {
    set tolerance $::env(MODEL_TOLERANCE)
    # With MODEL_MIN_SLACK set, a parent must see at least that slack on
    # every port group at the slow and fast corners.
    set floor [expr {[info exists ::env(MODEL_MIN_SLACK)] ? $::env(MODEL_MIN_SLACK) : ""}]
    set corners $::env(MODEL_CORNERS)
    foreach corner $corners {
        foreach side {flat model} {
            set file $out_dir/${corner}_$side.txt
            if {![file readable $file]} {
                fail "$corner: no results from the $side session ($file)"
                continue
            }
            set fd [open $file]
            set text [read $fd]
            close $fd
            set seen 0
            foreach line [split $text \n] {
                if {$line eq ""} continue
                if {[catch {llength $line} words] || $words != 4} {
                    fail "$corner: cannot read '$line' in $file"
                    continue
                }
                lassign $line check group value port
                if {$check ni {setup hold} || ($value ne "none" && ![string is double -strict $value])} {
                    fail "$corner: cannot read '$line' in $file"
                    continue
                }
                set result($corner,$side,$group,$check) [list $value $port]
                incr seen
            }
            if {$seen == 0} {
                fail "$corner: $file holds no result"
            }
        }
    }
    puts [format "%-6s %-9s %-5s %9s %9s %9s  %-18s %s" corner group check flat model model-flat "flat worst" "model worst"]
    foreach corner $corners {
        foreach {group patterns checks} $groups {
            foreach check {setup hold} {
                set expected [expr {$check in $checks}]
                set values {}
                set ports {}
                foreach side {flat model} {
                    if {![info exists result($corner,$side,$group,$check)]} {
                        fail "$corner $group $check: missing from the $side results"
                        lappend values ""
                        lappend ports ""
                        continue
                    }
                    lassign $result($corner,$side,$group,$check) value port
                    lappend values $value
                    lappend ports $port
                }
                lassign $values flat model
                if {$flat eq "" || $model eq ""} continue
                if {!$expected} {
                    if {$flat ne "none" || $model ne "none"} {
                        fail "$corner $group $check: expected unconstrained, flat $flat, model $model"
                    }
                    puts [format "%-6s %-9s %-5s %9s %9s %9s" $corner $group $check $flat $model -]
                    continue
                }
                if {$flat eq "none" || $model eq "none"} {
                    fail "$corner $group $check: no constrained path, flat $flat, model $model"
                    continue
                }
                set difference [expr {$model - $flat}]
                puts [format "%-6s %-9s %-5s %9.2f %9.2f %9.2f  %-18s %s" $corner $group $check $flat $model $difference {*}$ports]
                if {abs($difference) > $tolerance} {
                    fail [format "%s %s %s: model %.2f ps, flat %.2f ps, %+.2f ps beyond %.1f ps" \
                        $corner $group $check $model $flat $difference $tolerance]
                }
                if {$floor ne "" && $corner in {slow fast} && $model < $floor} {
                    fail [format "%s %s %s: a parent sees %.2f ps, under %.1f ps" $corner $group $check $model $floor]
                }
            }
        }
    }
    puts [expr {$failed ? "MODEL CHECK FAIL" : "MODEL CHECK PASS"}]
    exit $failed
}

# SESSION
source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads
foreach name {MODEL_CORNER MODEL_LIBS MODEL_SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
        exit 1
    }
}
set corner $::env(MODEL_CORNER)
set model_lib $::env(MODEL_LIBS)/${design}_$corner.lib
set model_lef $::env(MODEL_LIBS)/$design.lef
set offsets_file $out_dir/${corner}_offsets.txt
set parent_file $out_dir/${corner}_parent.v
file mkdir $out_dir
file delete $out_dir/${corner}_$view.txt

# Port budgets count from the clock arrival at a register near the mean,
# which the model has no pin for. Both sessions therefore take each budget
# from the clock edge at the port, moved by that register's arrival in the
# flat block: late for input -max and output -min, early for the others. An
# input delay grows by it and an output delay shrinks by it.
# The flat block thereby also loses the reconvergence credit between the
# register and its own launch or capture clock, which a parent would not give.
set offsets [dict create]
if {$view eq "model"} {
    if {![file readable $offsets_file]} {
        fail "no clock offsets from the flat session ($offsets_file)"
        exit 1
    }
    set fd [open $offsets_file]
    set offsets [read $fd]
    close $fd
}

proc anchored_delay {command direction args} {
    global view offsets
    set words {}
    set clock ""
    set reference ""
    set side ""
    set value ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -reference_pin {
                set reference [lindex $args [incr index]]
            }
            -clock {
                set clock [lindex $args [incr index]]
                lappend words $word $clock
            }
            -max - -min {
                set side $word
                lappend words $word
            }
            default {
                if {$value eq "" && [string is double -strict $word]} {
                    set value $word
                    lappend words @value
                } else {
                    lappend words $word
                }
            }
        }
    }
    if {$clock eq "" || $side eq "" || $value eq ""} {
        error "$command $args: a budget needs -clock, -max or -min and a value"
    }
    if {$view eq "flat"} {
        if {$reference eq ""} {
            error "$command $args: no reference pin"
        }
        set early [get_property $reference arrival_min_rise]
        set late [get_property $reference arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "[get_full_name $reference] has no clock arrival"
        }
        if {[dict exists $offsets $clock] && [dict get $offsets $clock] ne [list $early $late]} {
            error "$clock has budgets against two reference registers"
        }
        dict set offsets $clock [list $early $late]
    } elseif {$reference ne ""} {
        error "$command $args: a reference pin in the model's session"
    } elseif {![dict exists $offsets $clock]} {
        error "no flat offset for $clock"
    }
    lassign [dict get $offsets $clock] early late
    if {$direction eq "input"} {
        set value [expr {$value + ($side eq "-max" ? $late : $early)}]
    } else {
        set value [expr {$value - ($side eq "-max" ? $early : $late)}]
    }
    set index [lsearch -exact $words @value]
    uplevel 1 [list $command {*}[lreplace $words $index $index $value]]
}
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc set_input_delay {args} { anchored_delay block_set_input_delay input {*}$args }
proc set_output_delay {args} { anchored_delay block_set_output_delay output {*}$args }

# FLAT BLOCK
# Both sessions read the flow's constraints, under which the models are
# written: scan_en free, so that shift paths are timed at the core clock, and
# test_mode held at 0. The SPEF is read again after the constraints, which set
# the output loads.
if {$view eq "flat"} {
    load_stage final $corner
    read_spef $::env(MODEL_SPEF)
    set ::clock_tree_built 1
    read_constraints
    read_spef $::env(MODEL_SPEF)
    set fd [open $offsets_file w]
    puts $fd $offsets
    close $fd

    # Parent wrapper with the block's ports, for the model's session.
    set buses [dict create]
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set direction [string tolower [$term getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] -> base bit]} {
            dict lappend buses $base [list $direction $bit]
        } else {
            dict set buses [$term getName] [list [list $direction ""]]
        }
    }
    set names [lsort [dict keys $buses]]
    set fd [open $parent_file w]
    puts $fd "module ${design}_parent ([join $names {, }]);"
    foreach name $names {
        set bits [dict get $buses $name]
        set direction [lindex $bits 0 0]
        if {[lindex $bits 0 1] eq ""} {
            puts $fd "    $direction $name;"
        } else {
            set indices [lmap bit $bits { lindex $bit 1 }]
            puts $fd "    $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
        }
    }
    puts $fd "    $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $fd "endmodule"
    close $fd
} elseif {$view eq "model"} {
    # The model holds no driver and no clock uncertainty. Its delay arcs carry
    # no derate, and its setup and hold arcs carry the block's own, which no
    # -cell_delay derate touches. The parent's constraints therefore apply as
    # they stand, with nothing counted twice.
    read_libraries [list $corner]
    read_liberty $model_lib
    read_lef $model_lef
    read_verilog $parent_file
    link_design ${design}_parent
    set ::clock_tree_built 1
    read_constraints
} else {
    fail "MODEL_VIEW $view is none of flat, model and compare"
    exit 1
}

# The one-period bound on each reset input ignores the clock's latency, which
# the model cannot hold: its reset arcs are recovery checks against the clock.
# Both sessions lift the bound so that the same check is compared.
unset_path_exceptions -setup -from [get_ports {rst_n apb_presetn}]

# WORST SLACK BY GROUP
set grouped [dict create]
set lines {}
foreach {group patterns checks} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        fail "no port in group $group"
        continue
    }
    foreach check {setup hold} property {slack_max slack_min} {
        set worst none
        set worst_port -
        foreach port $ports {
            dict set grouped [get_full_name $port] $group
            set value [get_property $port $property]
            if {$value eq "INF" || ([string is double -strict $value] && abs($value) > 1e6)} continue
            if {![string is double -strict $value]} {
                fail "$property of [get_full_name $port] reads '$value'"
                continue
            }
            if {$worst eq "none" || $value < $worst} {
                set worst $value
                set worst_port [get_full_name $port]
            }
        }
        lappend lines [list $check $group $worst $worst_port]
    }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $grouped $name]} {
        fail "port $name is in no group"
    }
}
if {$failed} {
    exit 1
}
set fd [open $out_dir/${corner}_$view.txt w]
puts $fd [join $lines \n]
close $fd
puts [join $lines \n]
puts "$view session done"
