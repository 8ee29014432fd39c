source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# TYPICAL CORNER
# The kit's TT libraries (0.7 V, 25 C). The macros have one view only.
foreach lib [concat \
        [list $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib] \
        [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,SLVT}_TT_nldm_{211120,220122}.lib.gz] \
        $macro_libs] {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $sdc_func

# PARASITICS
# Extracted wires reach power analysis only through a SPEF, so an extraction
# made here is written out and read back.
if {[info exists ::env(POWER_SPEF)] && [file exists $::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $out_dir/$design.spef
    write_spef $spef
}
read_spef $spef
puts "power: parasitics from $spef"

# WINDOWS
set table [open $out_dir/power.tsv w]
puts $table "window\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach {window saif} $::env(POWER_SAIFS) {
    read_saif -scope sakaraha_ecc_tb/dut $saif
    report_activity_annotation > $out_dir/$window.annotation.rpt
    report_power > $out_dir/$window.power.rpt
    set values [sta::design_power [sta::cmd_corner]]
    foreach group {total sequential combinational clock macro pad} {
        puts $table [join [concat $window $group [lrange $values 0 3]] \t]
        set values [lrange $values 4 end]
    }
}
close $table
