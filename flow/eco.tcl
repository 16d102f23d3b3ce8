# ECO on the routed database: port clocks, timing and electrical repair on extracted wires
# Passes. The first reads route.odb and writes eco_placed.odb; each later pass N reads the routed
# result of the pass before (eco.odb, eco2.odb, ...) and writes ecoN_placed.odb (FLOW_ECO_PASS=N).
# eco_route.tcl routes each.
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set pass [expr {[info exists ::env(FLOW_ECO_PASS)] ? $::env(FLOW_ECO_PASS) : 1}]
if {![string is integer -strict $pass] || $pass < 1} { error "FLOW_ECO_PASS must be 1 or more, not $pass" }
set eco_input [expr {$pass == 1 ? "route" : $pass == 2 ? "eco" : "eco[expr {$pass - 1}]"}]
set eco_output [expr {$pass == 1 ? "eco_placed" : "eco${pass}_placed"}]
read_db $build/$eco_input.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]

# Extracted wires before the ECO
# Extraction drops the router's patches from the database, so the routed database is extracted
# in a session of its own (flow/extract.tcl) and its SPEF read here.
read_corner_spefs $build/$eco_input.spef
report_state "before the ECO (pass $pass)"

record_layout

remove_fillers
global_route -start_incremental

# Clock edits
# Passes one to three edit the clock tree (port registers, fanout, slew). New clock nets are timed
# without wires in the pass that makes them, so its hold repair sees them early: after the third
# pass on r12, hold read -0.675 ns into result port registers that the pass had moved (runs
# r12y). The fourth and last pass leaves the tree as routed and repairs the data paths on its
# extracted arrivals.
set clock_edits [expr {$pass <= 3}]

# Later passes only: scan-port hold and clock fanout
# The first pass is the one that made run r12's routed result; later passes add these two repairs,
# whose misses signoff s4 found on that result.
#
# Scan-port hold: flow/eco_common.tcl
if {$pass >= 2} {
    add_scan_port_min_delays

    # Clock fanout
    # The tree stage's fanout split of r12 added clones to the net above and left nine clock nets of
    # 10 to 18 sinks (signoff s4: clkbuf_5_14_0_clk_regs drives 18, the kit's limit is 8). Each clock
    # driver with more than eight sinks is split into clones of eight nearby sinks. Repeating the
    # split up the tree at the tree stage instead (run r14) left global routing after repair at
    # -2.460 ns against r12's -0.580 ns, so the tree stage keeps r12's single split.
    set wide_drivers {}
    foreach net [expr {$clock_edits ? [$block getNets] : {}}] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        # Antenna diodes count as capacitance, not as fanout.
        set sinks [llength [lmap pin [$net getITerms] {
            expr {[$pin isOutputSignal] || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $pin}
        }]]
        if {$sinks > 8} { lappend wide_drivers [$driver getInst] [[$driver getMTerm] getName] $sinks }
    }
    foreach {inst output sinks} $wide_drivers {
        puts "[$inst getName]: $sinks clock sinks, split into [split_driver $inst $output 8]"
    }
    puts "clock fanout: [expr {[llength $wide_drivers] / 3}] clock drivers over eight sinks split"
}

# Port registers near the mean arrival
# On the routed wires of run r5 the detector port registers spread from 2.83 to 3.91 ns against a
# mean of 3.12 ns, where the tree's estimates had held them within 0.15 ns. Each stray group
# gets a buffer of its own below the tree net whose arrival brings it nearest the mean.
source $::env(FLOW_DIR)/port_leaves.tcl
if {$clock_edits} { balance_port_registers 0.25 [expr {$pass >= 2 ? 8 : 0}] }

# Clock slew at the registers
# On r5's routed wires 13 register clock pins saw more than 0.15 ns of slew at the slow corner (up to
# 0.39 ns), where sign-off allows 150 ps at the typical one. Most hung on buf_16 leaves below the
# split gates whose four flops lay far apart. Each such leaf or gate is cloned for every pair of its
# registers, and stays beside the first pair. The drivers are chosen before any change, since each
# change moves the slews downstream.
proc worst_sink_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] || [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} continue
        # Antenna diodes have no timing view, so the timer has no pin for them.
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL"} continue
        set slew [get_property $sta_pin slew_max_rise]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    return $worst
}
set slow_drivers {}
foreach inst [expr {$clock_edits ? [$block getInsts] : {}}] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
        set output GCLK
    } elseif {[string match sg13g2_buf_* $master]} {
        set output X
    } else {
        continue
    }
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [worst_sink_slew $net] <= 0.15} continue
    lappend slow_drivers $inst $output
}
foreach {inst output} $slow_drivers {
    set groups [split_driver $inst $output 2]
    set sinks [lmap pin [[[$inst findITerm $output] getNet] getITerms] { expr {[$pin isOutputSignal] ? [continue] : $pin} }]
    set sum_x 0
    set sum_y 0
    foreach pin $sinks {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    puts "[$inst getName]: clock slew over 0.15 ns, split into $groups"
}
puts "clock slew: [expr {[llength $slow_drivers] / 2}] clock drivers split"
global_connect

# Repair on extracted wires
# Unchanged nets keep their extracted parasitics, and repaired ones are estimated. Setup repair
# is bounded, because on the global routes of run r6 it ran 250 iterations in 15 minutes at the
# same worst path, which congestion detours and no buffer could mend.
set_dont_use [get_lib_cells */sg13g2_buf_1]
set_max_transition 0.75 [current_design]
repair_design_all
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.03 -verbose

legalize_changed

# Wires of changed nets
# The router takes a small ECO in place, but with 1,516 hold buffers legalized among r5's routed
# wires its first pass ended at 120,447 violations after 61 minutes, where the full route of r5
# had ended its first pass at 17,340. With more than 200 new or moved cells every signal wire goes,
# and the router starts again from the global routes.
set moved_cells [count_changed_cells]
# Later passes keep every unchanged wire, whatever the count: their changes are local.
set full_route [expr {$pass == 1 && $moved_cells > 200}]
set changed [destroy_changed_wires $full_route]
puts "ECO: $moved_cells cells new or moved, $changed nets to route again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
write_db $build/$eco_output.odb
