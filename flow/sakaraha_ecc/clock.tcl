source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
set_thread_count $threads

load_stage place {slow fast}
read_constraints 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins come off before the tree is built and
# go onto the nearest leaf of their own gated branch after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {clk wclk rclk}} {
            lappend macro_clocks [list $term [$term getNet]]
            $term disconnect
        }
    }
}

# TREE
# SLVT buffers take a quarter off the insertion delay of an RVT tree and half
# its hold buffers, for about 2% of the cells; the shorter tree also loses
# less to the 5% derate.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable
proc leaf_nets {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set buffers {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$term getInst] getMaster] getName]]} {
                lappend buffers [$term getInst]
            }
        }
        if {[llength $buffers] == 0} {
            lappend leaves $net
        }
        foreach buffer $buffers {
            lappend nets [[$buffer findITerm Y] getNet]
        }
    }
    return $leaves
}
# Each macro gets a buffer of its own beside its clock pin, driven from the net
# that feeds the nearest leaf buffer, so that it is clocked like a leaf. Hung
# on the leaf net itself, the 25 fF pins at the far end of the halo slowed
# that leaf's edge past the clock slew limit.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set buffered [dict create]
foreach pair $macro_clocks {
    lassign $pair term root
    set macro [$term getInst]
    if {![dict exists $buffered [$macro getName]]} {
        lassign [$term getAvgXY] found x y
        set feed $root
        set distance inf
        foreach leaf [leaf_nets $root] {
            foreach driver [$leaf getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [$driver getAvgXY] found dx dy
                set far [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$far < $distance} {
                    set distance $far
                    set feed [[[$driver getInst] findITerm A] getNet]
                }
            }
        }
        set index [dict size $buffered]
        set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set buffered [$macro getName] $net
    }
    $term connect [dict get $buffered [$macro getName]]
}
global_connect
repair_clock_nets

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the
# tree counted.
set ::clock_tree_built 1
read_constraints 1
estimate_parasitics -placement
# From here on the Vt mix of placement is held: a swap to a cell of over
# twice the leakage is refused. Unbounded, the repair after the tree took
# SLVT from 13% to 50% of the cells, over the 28% that the leakage budget allows.
set_opt_config -limit_sizing_leakage 2
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
save_stage clock
report_stage clock
report_clock_skew > $build_dir/clock/skew.rpt
