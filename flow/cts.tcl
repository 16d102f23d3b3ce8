# Clock trees, then setup and hold repair at both corners
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $build/place.odb
set ::scan_enable_free 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]

# Clock gates split by location
# Each register-file and sample-store gate clocks the 32 flops of one word, and the placer
# spreads a word along the bit slices, up to 700 um wide in run r2. Behind a gate the tree
# builder then drew leaves across that span, with up to 619 ps of slew at the typical corner, and
# the gates' own clock arrived 2 ns ahead of their flops'. Each gate gets a clone for every group
# of up to eight of its flops, at their center, so every gate is a sink of the main tree beside
# its flops and drives them directly.
set gates 0
set clones 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    incr gates
    incr clones [expr {[split_driver $inst GCLK 8] - 1}]
}
puts "clock gates: $gates split into [expr {$gates + $clones}]"
detailed_placement -max_displacement {600 300}

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked SRAMs apart from their read
# registers. We take the SRAM clock pins off before the build and hang each on a leaf of the
# register tree after it.
set sram_clocks {}
foreach name [dict keys $sram_instances] {
    set pin [[find_macro $name] findITerm A_CLK]
    lappend sram_clocks $name $pin [[$pin getNet] getName]
    $pin disconnect
}

# Trees
# The kit limits every net to a fanout of eight, the clock too, so leaf clusters hold at most
# eight sinks. cmd_clk gets its own small tree in the same call. Non-default rules stay off,
# since repair on their nets stopped the router on this kit. With buffers every 100 um, clk
# passed 17 buffers from its root to a leaf in run r2 (2.5 ns of its 3.4 ns insertion at the
# slow corner). On the upper layers a segment of 200 um adds about 3 ps of wire delay. The builder
# takes the clock gates for macros and puts them on a tree of their own, whose leaves grouped
# four gates up to 1,569 um apart in run r3, so their clusters are held to 100 um.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
    -distance_between_buffers 200 -apply_ndr none

# SRAM clock pins onto leaves
# Each SRAM joins the nearest leaf net of its own branch that still has room under the fanout
# limit, so it sees the latency of the flops beside it.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set buffers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set master [[$pin getInst] getMaster]
            if {[regexp {^sg13g2_buf_} [$master getName]]} { lappend buffers [$pin getInst] }
        }
        if {![llength $buffers]} { lappend leaves $net; continue }
        # Dummy loads that balance the tree drive nothing.
        foreach buffer $buffers {
            set next [[$buffer findITerm X] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    return $leaves
}

# Leaves that drive only flops, below the fanout limit
proc open_leaf {net} {
    if {[$net getFirstOutput] eq "NULL"} { return 0 }
    set sinks 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        if {[string match sg13g2_slgcp* [[[$pin getInst] getMaster] getName]]} { return 0 }
        incr sinks
    }
    expr {$sinks < 8}
}

foreach {name pin root} $sram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [leaf_nets [$block findNet $root]] {
        if {![open_leaf $net]} continue
        lassign [[$net getFirstOutput] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf below $root has room for $name" }
    $pin connect $best
    puts [format "%s clock on %s, %.0f um from its driver" $name [$best getName] [microns $best_distance]]
}

# Clock gates onto the register tree
# The builder gives the clock gates a tree of their own and clocked them 1.3 ns before the
# registers that launch their enables in run r10. Each gate is moved to the net that drives the
# leaf buffer nearest to it, one level above the registers, and the emptied gate tree is removed.
# The fanout split below then brings those nets back under eight sinks.
set register_root ""
foreach pin [[$block findNet clk] getITerms] {
    if {[string match *regs* [[$pin getInst] getName]]} { set register_root [[[$pin getInst] findITerm X] getNet] }
}
if {$register_root eq ""} { error "no register tree below clk" }
set parents {}
foreach net [leaf_nets $register_root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    lassign [$driver getAvgXY] found x y
    lappend parents [list $parent $x $y]
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {[[$pin getNet] getName] eq "cmd_clk"} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach entry $parents {
        lassign $entry parent x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $parent; set best_distance $distance }
    }
    $pin disconnect
    $pin connect $best
    incr moved
}
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
    }
}
puts "clock gates: $moved moved onto the register tree, $removed emptied buffers removed"

# Fanout of the tree's nets
# The builder gave the first level of the small cmd_clk tree 16 sinks a buffer in run r2, against
# the kit's fanout limit of eight. Such buffers get clones as the gates did.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks [llength [$net getITerms]]
    if {$sinks > 9} {
        puts "[$net getName]: [expr {$sinks - 1}] sinks split into [split_driver [$driver getInst] X 8]"
    }
}

# Clock buffers legal before repair
detailed_placement -max_displacement {600 300}

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_wns -max -digits 3
report_worst_slack -min -digits 3

# Setup and hold repair
# Both corners are loaded, so setup is repaired at the slow one and hold at the fast one. The
# hold margin covers the gap between estimated and extracted wires. Buffer chains are removed
# after each setup pass, as at placement.
# The kit's 2.5 ns transition limit lets a small gate drive a 1 mm net, and an SRAM's setup time
# grows with the slew at its pins (0.7 ns at 1.2 ns of slew, 4.1 ns at the global-route slew of
# one such net). We repair to 0.75 ns before the setup passes.
set_max_transition 0.75 [current_design]
repair_design_all
repair_timing -setup -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -setup -repair_tns 100 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.05 -verbose

# Legalization after repair
detailed_placement -max_displacement {600 300}
optimize_mirroring
check_placement

# Timing after the tree
estimate_parasitics -placement
report_units $build/reports/units_cts.txt
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew
report_paths_by_unit $build/reports/cts_paths.txt

write_db $build/cts.odb
