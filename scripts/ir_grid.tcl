source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

set out_dir $::env(IR_OUT)
file mkdir $out_dir

# TYPICAL CORNER AT FULL LOAD
foreach lib [concat \
        [list $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib] \
        [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,SLVT}_TT_nldm_{211120,220122}.lib.gz] \
        $macro_libs] {
    read_liberty $lib
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
read_spef $::env(IR_SPEF)
read_saif -scope sakaraha_ecc_tb/dut $::env(IR_SAIF)
report_activity_annotation > $out_dir/annotation.rpt
set fd [open $out_dir/annotation.rpt r]
set annotation [read $fd]
close $fd
if {![regexp -line {^unannotated\s+0\s*$} $annotation]} {
    error "ir grid: pins without activity in $::env(IR_SAIF): [join $annotation]"
}
report_power

# BUMP SOURCES
# The feed points of the sign-off configuration's [power] table, each as a
# small source on the M9 strap under its bump.
set fd [open $::env(IR_CONFIG) r]
set config [read $fd]
close $fd
set supply 0.7
set point_size 1.0
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $config -> points]} {
        error "ir grid: no sources.$net in $::env(IR_CONFIG)"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set vsrc $out_dir/$net.vsrc
    set fd [open $vsrc w]
    set count 0
    foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $points] {
        puts $fd "$x, $y, $point_size, $volts"
        incr count
    }
    close $fd
    if {$count == 0} {
        error "ir grid: sources.$net in $::env(IR_CONFIG) has no point"
    }
    puts "ir grid: $net fed at $count points"
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out_dir/$net.voltage.csv
}
foreach layer {M7 M8 M9} {
    puts "ir grid: $layer [[[ord::get_db_tech] findLayer $layer] getResistance] ohm per square"
}
