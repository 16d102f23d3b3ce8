# Ninth ECO pass: slew misses on extracted wires, split by a buffer placed round the SRAMs
#
# Repair on extracted wires finds slew misses but mends none (EST-0027: it has no estimate for a
# routed net, so it sees the driver unloaded). The eighth pass of run r17 left u_bank_b/net14972 at
# 2.541 ns against 2.507 ns at the slow corner, as s10 did on r16f: a buf_8 south of the accumulation
# SRAMs drives two loads north of them over 4,011 um of wire, out to x = 1,702 um, where the way
# round the SRAM column's east end is about 1,000 um. A buffer at the corner of an SRAM's keep-out
# that gives the shortest way round, and on that way the most even halves, splits such a net.
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set pass 9
read_db $build/eco8.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]
read_corner_spefs $build/eco8.spef
add_scan_port_min_delays
report_state "before the ECO (pass $pass)"

record_layout
remove_fillers
global_route -start_incremental

# Nets to split
# Pins within 0.25 ns of the limit count too, so that the new routes have room. The tighter limit
# stays for the repair below.
set_max_transition 2.25 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set split_nets [dict create]
foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL"} { error "slew report names no pin: $line" }
    set name [get_property [get_nets -of_objects $pin] full_name]
    if {![dict exists $split_nets $name] || [lindex $line 2] > [dict get $split_nets $name]} {
        dict set split_nets $name [lindex $line 2]
    }
}
puts "slew: [dict size $split_nets] nets within 0.25 ns of the slow corner's limit"

# SRAMs, and the corners of their 10 um keep-outs
set srams {}
set corners {}
set halo [ord::microns_to_dbu 10]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach x [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]] {
        foreach y [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]] { lappend corners [list $x $y] }
    }
}
proc segment_clear {x0 y0 x1 y1} {
    foreach box $::srams {
        lassign $box bx0 by0 bx1 by1
        if {$y0 == $y1} {
            if {$y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} { return 0 }
        } elseif {$x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return 0
        }
    }
    return 1
}
# Either L-shaped way between two points clear of every SRAM
proc way_clear {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {([segment_clear $x0 $y0 $x1 $y0] && [segment_clear $x1 $y0 $x1 $y1])
        || ([segment_clear $x0 $y0 $x0 $y1] && [segment_clear $x0 $y1 $x1 $y1])}
}
proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set buffer_master sg13g2_buf_8
dict for {name slew} $split_nets {
    set net [$block findNet $name]
    set driver {}
    set sinks {}
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        if {[$pin isOutputSignal]} { set driver [list $x $y] } else { lappend sinks [list $x $y] }
    }
    if {$driver eq {} || [llength $sinks] == 0 || [$net getSigType] ne "SIGNAL"} {
        puts "slew: $name left as it is (no driver, no load or not a signal net)"
        continue
    }
    set sink_x [expr {[tcl::mathop::+ {*}[lmap s $sinks { lindex $s 0 }]] / [llength $sinks]}]
    set sink_y [expr {[tcl::mathop::+ {*}[lmap s $sinks { lindex $s 1 }]] / [llength $sinks]}]
    set sink [list $sink_x $sink_y]

    # Corner of the shortest way round, else the midpoint
    set best {}
    if {[way_clear $driver $sink]} {
        set best [list [expr {([lindex $driver 0] + $sink_x) / 2}] [expr {([lindex $driver 1] + $sink_y) / 2}]]
    } else {
        set best_cost {}
        foreach corner $corners {
            if {![way_clear $driver $corner] || ![way_clear $corner $sink]} continue
            set first [distance $driver $corner]
            set second [distance $corner $sink]
            set cost [list [expr {$first + $second}] [expr {max($first, $second)}]]
            if {$best_cost eq {} || [lindex $cost 0] < [lindex $best_cost 0]
                || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
                set best_cost $cost
                set best $corner
            }
        }
    }
    if {$best eq {}} {
        puts "slew: $name left as it is (no way round the SRAMs with one corner)"
        continue
    }
    set location [lmap v $best { ord::dbu_to_microns $v }]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_master] 0] -net [get_nets $name] -location $location \
        -buffer_name slew_buffer -net_name slew_net
    puts [format "slew: %s (%s ns) split by a buffer at (%.1f, %.1f) um, %.0f um from driver to loads this way" \
        $name $slew {*}$location [ord::dbu_to_microns [expr {[distance $driver $best] + [distance $best $sink]}]]]
}
global_connect

# Clock leaves routed again
# A leaf net whose registers see more than 0.17 ns of clock slew at the slow corner (sign-off's 150 ps
# at the typical corner) and whose route guides reach more than 200 um beyond its pins is routed
# again, and flow/eco_guides.py holds its new guides to its pins' box. The sixth and seventh passes
# did so only beyond 800 um: in r17 a register-file leaf of four sinks and 244 um of half-perimeter,
# routed 1,288 um out to x = 1,628 um, read 431 ps at the typical corner in sign-off. The shorter
# wire clocks the leaf's registers earlier, and only sign-off times that. In r17 such leaves had 2.1 ns
# of setup slack at their data inputs and 0.23 ns of hold slack after them, so a leaf with less than
# 0.15 ns of hold slack after it stays as routed. Nets above the leaves stay too, since they move
# every arrival below them.
proc guide_reach {net} {
    set pins [lmap pin [$net getITerms] { $pin getBBox }]
    set guides [lmap guide [$net getGuides] { $guide getBox }]
    if {[llength $pins] < 2 || [llength $guides] == 0} { return 0.0 }
    set reach 0
    foreach side {xMin yMin} {
        set inner [tcl::mathfunc::min {*}[lmap box $pins { $box $side }]]
        set outer [tcl::mathfunc::min {*}[lmap box $guides { $box $side }]]
        incr reach [expr {max($inner - $outer, 0)}]
    }
    foreach side {xMax yMax} {
        set inner [tcl::mathfunc::max {*}[lmap box $pins { $box $side }]]
        set outer [tcl::mathfunc::max {*}[lmap box $guides { $box $side }]]
        incr reach [expr {max($outer - $inner, 0)}]
    }
    ord::dbu_to_microns $reach
}
set clock_reroute {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set reach [guide_reach $net]
    if {$reach <= 200.0} continue
    set worst 0.0
    set hold 1e9
    set leaf 1
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        # Antenna diodes have no timing view
        set sta_pin [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL"} continue
        if {![[$inst getMaster] isSequential]} { set leaf 0; break }
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $sta_pin $property]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
        set output [sta::find_pin [$inst getName]/Q]
        if {$output ne "NULL"} {
            set slack [get_property $output slack_min]
            if {[string is double -strict $slack] && $slack < $hold} { set hold $slack }
        }
    }
    if {!$leaf || $worst <= 0.17} continue
    if {$hold < 0.15} {
        puts [format "clock: %s stays, %.3f ns of sink slew but %.3f ns of hold slack after it" [$net getName] $worst $hold]
        continue
    }
    lappend clock_reroute [$net getName]
    puts [format "clock: %s routed again, %.3f ns of sink slew, guides %.0f um beyond its pins, %.3f ns of hold slack after it" \
        [$net getName] $worst $reach $hold]
}

# No repair after the edits
# In trial t9 this pass's repair, at the eighth pass's 0.05 ns margin on extracted wires, swapped pins on
# three cells of u_fit/u_seq and added a hold buffer. Routed again, those nets took the path to
# g_context[0].u_context/following[5] from +0.013 to -0.036 ns. The split nets have time to spare, and
# this report shows how much.
foreach name [dict keys $split_nets] {
    set net [get_nets $name]
    report_checks -path_delay max -through $net -format end -digits 3
    report_checks -path_delay min -through $net -format end -digits 3
}
report_state "after the edits (pass $pass, new nets without wires)"

legalize_changed
set moved_cells [count_changed_cells]
set changed [destroy_changed_wires 0 $clock_reroute]
puts "ECO: $moved_cells cells new or moved, $changed nets to route again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_eco$pass.rpt
write_db $build/eco${pass}_guided.odb
