source flow/common.tcl
source flow/sakaraha_ecc/setup.tcl
source flow/sakaraha_ecc/pins.tcl
source $build_dir/strips.tcl
set_thread_count $threads

load_stage pdn slow
read_constraints 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# REGIONS
source flow/sakaraha_ecc/regions.tcl
set plan [region_plan $block]
set grouped [create_regions $block $plan [assign_units $block]]
puts "regions: $grouped cells in [dict size $plan] regions"

# FIRST PLACEMENT
global_placement -skip_io -density $place_density

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin reaches back through clock
# gates, buffers and inverters.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list inst [$term getInst]]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port [$port getName]]
        }
    }
    return {}
}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind cell
        if {$kind eq "port"} {
            return $cell
        } elseif {$kind ne "inst"} {
            return ""
        }
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set domain [clock_source $inst]
    if {$domain ni {clk apb_pclk}} {
        error "scan: [$inst getName] has no clock from clk or apb_pclk"
    }
    dict set domain_of [$inst getName] $domain
    lappend scan_flops $inst
}

# SYNCHRONIZERS
# A flop whose D comes from a flop of the other domain, through buffers or
# inverters at most, is a synchronizer's first stage. Its chain goes on into
# the second stage, the flop that it feeds, so that the first stage never
# drives a chain's end or a third flop.
proc through_repeaters {net direction} {
    set cells {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set repeater [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
            if {$direction eq "back" && [$term isOutputSignal]} {
                if {$repeater} {
                    lappend nets [[$inst findITerm A] getNet]
                } else {
                    lappend cells $inst
                }
            } elseif {$direction eq "forward" && [$term isInputSignal]} {
                if {$repeater} {
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    lappend cells $inst
                }
            }
        }
    }
    return $cells
}
set follower [dict create]
set receivers {}
foreach inst $scan_flops {
    set source [lindex [through_repeaters [[$inst findITerm D] getNet] back] 0]
    if {$source eq ""} continue
    if {![dict exists $domain_of [$source getName]]} continue
    if {[dict get $domain_of [$inst getName]] eq [dict get $domain_of [$source getName]]} continue
    lappend receivers [$inst getName]
    set readers [through_repeaters [[$inst findITerm QN] getNet] forward]
    set second [lindex $readers 0]
    if {[llength $readers] == 1 && [$second findITerm SI] ne "NULL"} {
        dict set follower [$inst getName] $second
    }
}
set second_stages [lmap {first second} $follower { $second getName }]

# CHAIN ORDER
# Chains fill horizontal bands of equal flop count from south to north. Each
# runs east along the lower half of its band and back west along the upper
# half, so that both of its ends lie at the scan pins on the west edge.
proc chain_order {flops count} {
    set units [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
    set total [llength $units]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $units [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set east [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        lappend chains [lmap unit [concat $east $west] { lindex $unit 0 }]
    }
    return $chains
}

set core_flops {}
set apb_flops {}
foreach inst $scan_flops {
    if {[$inst getName] in $second_stages} continue
    if {[dict get $domain_of [$inst getName]] eq "apb_pclk"} {
        lappend apb_flops $inst
    } else {
        lappend core_flops $inst
    }
}
if {[llength $apb_flops] == 0} {
    error "scan: the APB domain has no scan flop for chain 15"
}
set chains [concat [chain_order $core_flops [expr {$scan_chains - 1}]] [chain_order $apb_flops 1]]

# Held data captured from the other domain must not end a chain either.
set chains [lmap chain $chains {
    set index [llength $chain]
    while {[incr index -1] > 0 && [[lindex $chain $index] getName] in $receivers} {}
    concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# STITCHING
# scan_out is tied low in the RTL: its tie buffer goes, and the chain's last
# QN drives the port.
set chain_index 0
set lengths {}
foreach chain $chains {
    set scan_in [$block findNet "scan_in\[$chain_index\]"]
    set scan_out [$block findNet "scan_out\[$chain_index\]"]
    lassign [driver_of $scan_out] kind tie
    if {$kind eq "inst"} {
        odb::dbInst_destroy $tie
    }
    set previous $scan_in
    set length 0
    foreach inst $chain {
        set stage [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend stage [dict get $follower [$inst getName]]
        }
        foreach flop $stage {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            incr length
        }
    }
    [lindex [$scan_out getBTerms] 0] connect $previous
    odb::dbNet_destroy $scan_out
    lappend lengths $length
    incr chain_index
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match TIE* [$master getName]]} continue
    set used 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
file mkdir $build_dir/place
set fd [open $build_dir/place/scan_chains.txt w]
set index 0
foreach length $lengths {
    set domain [expr {$index < $scan_chains - 1 ? "clk" : "apb_pclk"}]
    puts $fd "chain $index domain $domain length $length"
    incr index
}
close $fd
puts "scan: [llength $receivers] flops take data from the other domain, [dict size $follower] of them synchronizer first stages"
puts "scan: chain lengths $lengths"

# PINS
constrain_pins $strips
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 0.096

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
# The pins follow the registers that drive or take them once these have
# found their places in the regions.
remove_regions $block
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 0.096
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so that the
# parent sees one known load and drive. test_mode is held by case analysis and
# keeps its loads.
buffer_ports
# Repair later takes some port buffers out again to save a stage. Holding each
# data port's own net keeps its buffer, which may still be resized.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$port getSigType] eq "SIGNAL" && [$port getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}
repair_design
detailed_placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
save_stage place
report_stage place
