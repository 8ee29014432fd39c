source flow/sakaraha_ecc/setup.tcl

set figures_file $::env(FIGURES_OUT)
file mkdir [file dirname $figures_file]
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELLS
# Fillers, decaps and taps are counted in the area only, and never among the
# cells whose flavour or clock is judged.
set physical [concat $filler_masters $tap_master]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$name eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {$name in $physical} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        lappend flops $inst
    }
}
if {$cells == 0 || [llength $flops] == 0} {
    error "own figures: no cell or no flop in $::env(FIGURES_DB)"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# GATED FLOPS
# A flop is gated when a clock gate drives its clock pin through clock
# buffers and inverters alone.
proc gated {net} {
    global gate_of
    if {[info exists gate_of($net)]} {
        return $gate_of($net)
    }
    set result 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set result 1
        } elseif {[regexp {^(BUF|CKBUF|HB[0-9]|INV|CKINV)} $master]} {
            set input [[[$driver getInst] findITerm A] getNet]
            if {$input ne "NULL" && $input ne ""} {
                set result [gated $input]
            }
        }
    }
    set gate_of($net) $result
    return $result
}
set behind_gate 0
foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || $clock eq ""} {
        error "own figures: [$inst getName] has no clock net"
    }
    incr behind_gate [gated $clock]
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set gated_pct [expr {100.0 * $behind_gate / [llength $flops]}]

# CLOCK CELLS AT ROW ENDS
# The flow keeps every cell that drives a clock net within half a strap pitch
# of an M5 strap of each supply, as inside the core (rails.tcl says why).
source flow/sakaraha_ecc/rails.tcl
set row_end_boxes [row_ends $block [expr {round($core_strap_pitch / 2.0 * $dbu)}]]
set stragglers [clock_cells_at_row_ends $block $row_end_boxes]

# FIGURES
set lines [list \
    [format "FIGURE utilization_pct %.1f" $utilization] \
    [format "FIGURE cells %d" $cells] \
    [format "FIGURE slvt_cells %d" $slvt] \
    [format "FIGURE slvt_share_pct %.1f" $slvt_pct] \
    [format "FIGURE flops %d" [llength $flops]] \
    [format "FIGURE gated_flops %d" $behind_gate] \
    [format "FIGURE gated_flop_share_pct %.1f" $gated_pct] \
    [format "FIGURE row_ends %d" [llength $row_end_boxes]] \
    [format "FIGURE clock_cells_at_row_ends %d" [llength $stragglers]]]
set fd [open $figures_file w]
puts $fd "# From $::env(FIGURES_DB): cells and macros with taps over the core; SLVT share and gated flops of the logic cells; clock cells at row ends"
puts $fd [join $lines \n]
close $fd
puts [join $lines \n]
puts [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]

# LIMITS
set failed 0
if {$slvt_pct > 28.0} {
    puts [format "OWN FIGURES FAIL: SLVT cells are %.1f%% of cells, above 28%%" $slvt_pct]
    set failed 1
}
if {$gated_pct < 90.0} {
    puts [format "OWN FIGURES FAIL: %.1f%% of flops are behind a clock gate, below 90%%" $gated_pct]
    set failed 1
}
if {[llength $stragglers] > 0} {
    set names [lmap pair [lrange $stragglers 0 4] { [lindex $pair 0] getName }]
    puts [format "OWN FIGURES FAIL: %d clock cells at row ends beyond the straps' reach (%s)" [llength $stragglers] [join $names {, }]]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "OWN FIGURES PASS"
