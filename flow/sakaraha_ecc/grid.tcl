# SUPPLY GRID
# The grid's definition, shared by the power grid stage, which builds it with
# the macros' straps at the core's pitch, and the ECO stage, which builds it
# again with a finer pitch over the macros (eco.tcl says why).
proc define_supply_grid {block macro_pitch} {
    global m7_pitch m7_period_tracks core_strap_pitch macro_masters macro_halo m8_strap_width m8_strap_pitch \
        m9_strap_width m9_strap_pitch
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set_voltage_domain -name CORE -power VDD -ground VSS

    # M7 STRAP PLACES
    # The M7 straps, and so every via stack from M6 to M8, take the same place in
    # each period of the M7 reservation, a quarter and a half of the way in, clear
    # of the reserved stripe at its end.
    set m7_offset 0.016
    set m7_tracks [expr {int(floor(($die_width - $m7_offset) / $m7_pitch)) + 1}]
    set stripes [expr {max(1, round($m7_tracks / double($m7_period_tracks)))}]
    set period [expr {$m7_tracks / $stripes}]
    set m7_period [expr {$period * $m7_pitch}]
    set m7_power_x [expr {$m7_offset + round($period / 4.0) * $m7_pitch}]
    set m7_spacing [expr {round($period / 4.0) * $m7_pitch - 0.544}]
    set m7_start [expr {$m7_power_x - 0.272 - $core_left}]

    # CORE GRID
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.75
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_period -offset $m7_start
    add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
        -pitch $m8_strap_pitch -offset 2.0 -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] \
        -pitch $m9_strap_pitch -offset 2.0 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # pdngen's default cut arrays break the via spacing rules above M6.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # MACRO GRID
    # The SRAMs' supply pins are M4 rails; M5 straps over each macro pick them up
    # and reach the core grid's M6.
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch -offset 0.75
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
}
