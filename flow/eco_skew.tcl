# Tenth ECO pass: setup margin at the slow corner by useful skew (FLOW_ECO_PASS=10; eco_route.tcl
# routes it)
#
# The ninth pass leaves u_fit/u_seq/g_context[0].u_context/following[5] at +0.013 ns of setup slack at the
# slow corner (r18 and r19, signoff's figure and the flow's extraction alike), with 61 further endpoints
# under 0.1 ns. From the second pass on, the passes' databases depend on the host (run r19), and a clean
# build on other hosts ends with this path at -0.011 ns. This pass gives such paths a margin that does
# not rest on the host.
#
# A register whose setup slack at the slow corner is under the margin below, whose own outputs have
# more than 1 ns of setup slack, and whose data input has more than 0.15 ns of hold slack, is clocked
# one buffer later, as in the sixth pass (flow/eco_detours.tcl): registers of one tree leaf share a
# buf_2 placed at their center. The sixth pass asks for 0.3 ns of hold slack; the sequencer's
# registers under this margin have 0.25 to 0.30 ns at their data inputs (r19), and the hold repair
# below mends what the buffer takes from them and from the register's other inputs. No setup repair
# runs, since in trial t9 (runs/r17_fresh_build.rst) that repair's pin swaps on this very path routed
# slower than their estimates.
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set pass 10
read_db $build/eco9.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]
read_corner_spefs $build/eco9.spef
add_scan_port_min_delays
report_state "before the ECO (pass $pass)"
report_checks -path_delay max -group_path_count 10 -format end -digits 3

record_layout
remove_fillers
global_route -start_incremental

set setup_margin 0.10
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint] [get_property $path slack]
}
puts "skew: [expr {[llength $endpoints] / 2}] endpoints under $setup_margin ns of setup slack"
set leaves [dict create]
foreach {pin slack} $endpoints {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        puts [format "skew: port %s left as it is, %.3f ns" $name $slack]
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    set output [$inst findITerm Q]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $clock eq "NULL" || $output eq "NULL"
        || [$clock getNet] eq "NULL"} {
        puts [format "skew: %s left as it is, %.3f ns (not a register)" $name $slack]
        continue
    }
    set after [get_property [sta::find_pin [$inst getName]/Q] slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $after] || $after < 1.0 || ![string is double -strict $hold] || $hold < 0.15} {
        puts [format "skew: %s keeps its clock, %.3f ns; %s ns of setup slack after it, %s ns of hold slack at it" \
            $name $slack $after $hold]
        continue
    }
    puts [format "skew: %s clocked later, %.3f ns; %.3f ns of setup slack after it, %.3f ns of hold slack at it" \
        $name $slack $after $hold]
    dict lappend leaves [[$clock getNet] getName] $clock
}
set skew_master [[ord::get_db] findMaster sg13g2_buf_2]
set index 0
dict for {leaf clocks} $leaves {
    while {[$block findInst skew_clock_$index] ne "NULL"} { incr index }
    set name skew_clock_$index
    incr index
    set buffer [odb::dbInst_create $block $skew_master $name]
    [$buffer findITerm A] connect [$block findNet $leaf]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $clocks {
        $pin disconnect
        $pin connect $net
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $clocks]}] [expr {$sum_y / [llength $clocks]}]
    $buffer setPlacementStatus PLACED
    puts "skew: $name below $leaf clocks [llength $clocks] registers"
}
puts "skew: [dict size $leaves] buffers"
global_connect

repair_timing -hold -hold_margin 0.05 -verbose
report_state "after the edits (pass $pass, new nets without wires)"
report_checks -path_delay max -group_path_count 10 -format end -digits 3

legalize_changed
set moved_cells [count_changed_cells]
set changed [destroy_changed_wires 0]
puts "ECO: $moved_cells cells new or moved, $changed nets to route again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_eco$pass.rpt
write_db $build/eco${pass}_placed.odb
