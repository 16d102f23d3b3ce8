# Clock trees, then setup and hold repair at both corners
source $::env(FLOW_DIR)/libs.tcl
read_db $build/place.odb
set ::scan_enable_free 1
read_constraints func
set_parasitics_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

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
# eight sinks. The root buffer stands at the clk pin on the top edge. cmd_clk gets its own small
# tree in the same call. Non-default rules stay off, since repair on their nets stopped the
# router on this kit.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none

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
repair_design -verbose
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
