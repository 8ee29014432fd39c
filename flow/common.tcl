proc read_libraries {corners} {
    global tech_lef cell_lefs macro_lefs corner_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [dict get $corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [dict get $corner_libs [lindex $corners 0]] {
            read_liberty $lib
        }
    }
}

proc load_stage {stage corners} {
    global build_dir design
    read_libraries $corners
    read_db $build_dir/$stage/$design.odb
}

proc save_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
}

# Tool settings that OpenROAD lacks stand in hook files outside the flow.
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# With repair set, the port budgets carry the flow's port margin.
proc read_constraints {{repair 0}} {
    global sdc_func platform_dir dont_use_cells port_margin
    # Scan enable stays free in the layout, so that shift paths are repaired
    # for hold together with the functional ones.
    set ::flow_scan_free 1
    if {$repair} {
        set ::flow_port_margin $port_margin
    } else {
        unset -nocomplain ::flow_port_margin
    }
    read_sdc $sdc_func
    # Both sign-off modes hold scan_en by case analysis, so its own setup paths
    # at the functional clock are not real and would only draw repair.
    set_false_path -setup -from [get_ports scan_en]
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    hook constraints
}

proc report_stage {stage} {
    global build_dir
    set ::stage $stage
    set file $build_dir/$stage/timing.rpt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -digits 1 > $build_dir/$stage/paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set fd [open $file a]
    puts $fd [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
    close $fd
    hook reports
}
