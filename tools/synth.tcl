# gatesyn tools/synth.tcl OUT_DIR TOP FILES..
lassign $argv out_dir top
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# LIBRARIES
# RVT is the base flavour and takes every flop and clock gate. SLVT logic is
# offered beside it and its share is measured after synthesis.
set lib_dir $platform/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# CELL CHOICE
# Every flop must have a scan twin (DFFHQNx* to SDFHx1), so the Q-output and
# falling-edge flops are barred. ICGx1 is the only clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *_SRAM}

# DESIGN
read_rtl -top $top {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
# Scan enable stays free as in the layout flow. Both sign-off modes hold it by
# case analysis, so its setup paths at the functional clock are cut.
set ::flow_scan_free 1
read_sdc -read_dir /opt/signoff [file normalize constraints/func.sdc]
set_false_path -setup -from [get_ports scan_en]

# BUILD
# The stages and hints guide the equivalence checker; they leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
