set design sakaraha_ecc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$design.v"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
dict set corner_libs slow [concat \
    [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] \
    [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,SLVT}_SS_nldm_{211120,220122}.lib.gz] \
    $macro_libs]
dict set corner_libs fast [concat \
    [list $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib] \
    [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,SLVT}_FF_nldm_{211120,220122}.lib.gz] \
    $macro_libs]
# The typical corner serves the hand-off views only.
dict set corner_libs typ [concat \
    [list $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib] \
    [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{RVT,SLVT}_TT_nldm_{211120,220122}.lib.gz] \
    $macro_libs]

# Scan twins of the flops that synthesis uses. Latches, Q-output flops and the
# larger clock gates stay out of every repair as they did in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set scan_twin {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set tap_master TAPCELL_ASAP7_75t_R
set site asap7sc7p5t
set filler_masters {}
foreach flavour {R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${cell}_ASAP7_75t_$flavour
    }
}

# CONSTRAINTS
set sdc_func constraints/func.sdc

# FLOORPLAN
set utilization 0.62
set core_margin 2.16               ;# die edge to core, on the row, site and M4 track grids
set macro_halo 2.0                 ;# rows cut round each macro
set macro_pin_grid 0.048           ;# M4 track pitch; macro origins sit on it so that every pin is on a track
set macro_gap 0.48                 ;# between macros that stand edge to edge, for the wires into pins near a corner
set queue_channel 15.0             ;# logic channel beside the queue column
set strip_min 20.0                 ;# lane pair logic strip
set tap_distance 25.0              ;# the kit's rule is 30 um from a tap

# M7 RESERVATION
# A third of the M7 tracks of every period of about 192 is kept for the
# controller's host-data bus. Power vias through M7 sit only in the free two
# thirds.
set m7_pitch 0.064
set m7_period_tracks 192

# PINS
set pin_hor_layer M4
set pin_ver_layer M5
# clk enters the south edge in the west channel of the middle gap, which
# brings the output ports' registers' clock 21 ps earlier than the west edge.
set clock_entry gap

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# POWER
set bump_pitch 50.0                ;# VDD and VSS alternate on one array
set bump_pad 16.0                  ;# pad footprint fed as several points
set core_strap_pitch 2.16          ;# M5 straps of each supply over the rows
set macro_strap_pitch 1.08         ;# M5 straps of each supply over a macro's M4 rails
set m8_strap_width 2.0             ;# M8 and M9 straps, each supply once a pitch
set m8_strap_pitch 8.0
set m9_strap_width 2.0
set m9_strap_pitch 6.0
# Release 1.2's layout, the start of release 1.4's ECO, has both at 1.6 um
# every 10 um; the patch stage builds the grid again.
if {[info exists ::env(FLOW_RELEASE_1_2_GRID)]} {
    set m8_strap_width 1.6
    set m8_strap_pitch 10.0
    set m9_strap_width 1.6
    set m9_strap_pitch 10.0
}

# PLACEMENT
set place_density 0.60
set clock_ports {clk apb_pclk}
set scan_chains 16

# REGIONS
set region_border 1.08             ;# rows inside each pin edge left to port buffers
set apb_column_width 30.0
set output_strip_depth 4.05
set output_strip_width 104.0
set lane_column 9.0                ;# beside the lane's macros, their whole height
set gather_depth 11.88             ;# bottom of the north band above the gather's strips

# REPAIR
# Every repair adds 35 ps to the input and output budgets, the clock
# reconvergence credit of the port paths that a parent does not give, and may
# spend 40% of area on 1% of period, which the decoders' region needs.
set port_margin 35.0
set repair_area_per_period 40

# ECO
# The last repair may take cells of up to 20 times the leakage, which the
# key-equation loop needs after routing, and pads the hold of out_tready by
# 25 ps more: the register that a sign-off corner counted its budget from
# stood 15 ps apart from the flow's.
set eco_setup_margin 8             ;# ps on extracted parasitics; sign-off read up to 4.4 ps worse
set eco_hold_margin 4
set eco_ready_hold_margin 25
set eco_leakage_limit 20

# TRIALS
# A file of settings that a trial run changes, read last.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
