# Sixth ECO pass (FLOW_ECO_PASS=6, or later on the pass before): setup misses at registers with time
# to spare after them, and, when asked, nets that global routing took far round their pins
# (flow/eco_guides.py then sets their guides, eco_route.tcl routes the pass)
#
# Signoff s8 on run r15 (the fifth pass's result) left 22 setup endpoints up to 0.121 ns short in
# the multiplier's first stage, registers that are clocked 0.68 ns before their launching registers
# and have about 5 ns of slack after them; and 23 slew and 3 capacitance misses at the slow corner
# on six nets, with clock slew of 573 ps at register-file clock pins. Each of the six nets has route
# guides that reach 800 to 2,100 um beyond the box of its pins (u_fit/read_select[259]: 5,024 um of
# wire for 535 um of half-perimeter; a register-file clock net of three pins and 222 um of
# half-perimeter took 2,074 um, out to x = 323 um), and 1,427 nets of r15 reach more than 50 um
# beyond theirs (scripts/route_detours.py, runs/r16_detours.rst).
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set pass [expr {[info exists ::env(FLOW_ECO_PASS)] ? $::env(FLOW_ECO_PASS) : 6}]
if {![string is integer -strict $pass] || $pass < 6} { error "FLOW_ECO_PASS must be 6 or more here, not $pass" }
set eco_input eco[expr {$pass - 1}]
read_db $build/$eco_input.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]
read_corner_spefs $build/$eco_input.spef
add_scan_port_min_delays
report_state "before the ECO (pass $pass)"
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

record_layout
remove_fillers
global_route -start_incremental

# Detoured nets
# A net's detour is how far its route guides reach beyond the box of its pins, in microns, summed
# over the four sides. With FLOW_DETOUR_LIMIT set, signal nets whose guides reach more than that
# beyond their pins are routed again, with guides that flow/eco_guides.py holds to their pins' box.
# Clock nets are routed again only where their sinks see more than 0.17 ns of slew at the slow
# corner, since a shorter tree net moves every arrival below it, and the tree is left as routed
# otherwise (flow/eco.tcl, clock edits). Sign-off holds clock pins to 150 ps at the typical corner,
# about 0.18 ns at the slow one: in s10 a register-file leaf read 232 ps typical and 0.284 ns slow,
# under the 0.3 ns that this rule first had.
#
# The flow sets 800 um in both passes (flow/flow.mk). On r15's result, 493 nets over 200 um (trial
# r16b) left the detailed router at 4,313 violations after five iterations: the crowding that sent
# them round is real on the tracks too, and the SRAM columns can't be crossed upright. The 38 nets
# over 800 um routed clean once the nets whose box overlaps an SRAM kept their global guides (trial
# r16c), and the seventh pass took those round the SRAMs (trial r16f; runs/r16_detours.rst).
set detour_limit [expr {[info exists ::env(FLOW_DETOUR_LIMIT)] && $::env(FLOW_DETOUR_LIMIT) ne "off" ? $::env(FLOW_DETOUR_LIMIT) : "off"}]
proc detour {net} {
    set boxes {}
    foreach pin [$net getITerms] { lappend boxes [$pin getBBox] }
    foreach port [$net getBTerms] { lappend boxes [$port getBBox] }
    set guides [$net getGuides]
    if {[llength $boxes] < 2 || [llength $guides] == 0} { return 0.0 }
    set pins [box_of $boxes]
    set reach [box_of [lmap guide $guides { $guide getBox }]]
    lassign $pins px0 py0 px1 py1
    lassign $reach gx0 gy0 gx1 gy1
    microns [expr {max($px0 - $gx0, 0) + max($gx1 - $px1, 0) + max($py0 - $gy0, 0) + max($gy1 - $py1, 0)}]
}
proc box_of {rects} {
    set x0 [tcl::mathfunc::min {*}[lmap r $rects { $r xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap r $rects { $r yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap r $rects { $r xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap r $rects { $r yMax }]]
    list $x0 $y0 $x1 $y1
}
proc worst_clock_sink_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        # Antenna diodes have no timing view, so the timer has no pin for them.
        set sta_pin [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$sta_pin eq "NULL"} continue
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $sta_pin $property]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}
set detoured {}
set detoured_length 0.0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    if {$detour_limit eq "off"} break
    set reach [detour $net]
    if {$reach <= $detour_limit} continue
    if {$type eq "CLOCK" && [worst_clock_sink_slew $net] <= 0.17} continue
    lappend detoured [$net getName]
    set detoured_length [expr {$detoured_length + $reach}]
    if {$reach > 800.0} { puts [format "detour: %s reaches %.0f um beyond its pins" [$net getName] $reach] }
}
puts [format "detours: %d nets reach more than %s um beyond their pins, %.0f um in all" \
    [llength $detoured] $detour_limit $detoured_length]

# Useful skew at setup misses
# A register that misses setup by less than a clock buffer's delay, whose own outputs have more than
# 1 ns of setup slack, and whose data input has more than 0.3 ns of hold slack, is clocked one
# buffer later: registers of one tree leaf share a buffer of the smallest size in the tree, placed
# at their center. Its other inputs, with less hold slack (0.18 to 0.20 ns at the worst of them in
# the first-stage registers of r15, against 2.4 ns and more at their data inputs), are left to the
# hold repair below. The endpoints are gathered before any query that could renew the timing paths.
set endpoints {}
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint] [get_property $path slack]
}
set leaves [dict create]
foreach {pin slack} $endpoints {
    if {[get_property $pin is_port] || $slack < -0.15} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    set output [$inst findITerm Q]
    if {$clock eq "NULL" || $output eq "NULL" || [$clock getNet] eq "NULL"} continue
    set after [get_property [sta::find_pin [$inst getName]/Q] slack_max]
    if {![string is double -strict $after] || $after < 1.0} {
        puts [format "skew: %s keeps its clock, %.3f ns of setup slack after it" [$inst getName] $after]
        continue
    }
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold < 0.3} {
        puts [format "skew: %s keeps its clock, %s ns of hold slack at its data input" [$inst getName] $hold]
        continue
    }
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

# Repair on extracted wires, as in the fifth pass
set_dont_use [get_lib_cells */sg13g2_buf_1]
set_max_transition 0.75 [current_design]
repair_design_all
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 300 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.05 -verbose
report_state "after repair (pass $pass, new nets without wires; detoured nets still on their extracted wires)"

legalize_changed
set moved_cells [count_changed_cells]
set changed [destroy_changed_wires 0 $detoured]
puts "ECO: $moved_cells cells new or moved, $changed nets to route again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_eco$pass.rpt
write_db $build/eco${pass}_guided.odb
