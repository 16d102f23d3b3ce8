# Last ECO pass on the fourth pass's routed result: port buffers, nets that routing detoured, and
# the setup and hold misses that remain on extracted wires (FLOW_ECO_PASS=5; eco_route.tcl routes it)
#
# Signoff s7 on run r12z (the fourth pass's result) left 19 ports that meet logic with no buffer,
# 40 slew and 16 capacitance misses on nets whose routes the passes before had detoured (the bank B
# write data into A_DIN[25]: 0.84 pF and 5.0 kilohm of extracted wire, where its Steiner length is
# about 800 um), one register-file scan input 0.194 ns short of hold at the fast corner, and 28
# result-buffer endpoints up to 0.177 ns short of setup. This pass changes only these, so that few
# nets are timed without wires in it.
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set pass 5
read_db $build/eco4.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]
read_corner_spefs $build/eco4.spef
add_scan_port_min_delays
report_state "before the ECO (pass $pass)"
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3

record_layout
remove_fillers
global_route -start_incremental

# Nets over a slew or capacitance limit on extracted wires
# Their drivers are resized by the repair below, and their wires are destroyed so that they are
# routed again, now beside few other changes.
proc electrical_violator_nets {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set report [utl::redirectStringEnd]
    set nets {}
    set read 0
    foreach line [split $report "\n"] {
        if {[string match *VIOLATED* $line]} { incr read -1 }
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} continue
        # The report prints instance names without the database's escapes.
        set slash [string last / $pin_name]
        if {$slash < 0} {
            set bterm [[ord::get_db_block] findBTerm $pin_name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "violation line names no connected port: $line" }
            lappend nets [[$bterm getNet] getName]
            incr read
            continue
        }
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} { error "violation line names no instance: $line" }
        set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "violation line names no connected pin: $line" }
        lappend nets [[$pin getNet] getName]
        if {[[$inst getMaster] isBlock]} { lappend ::macro_pins $pin }
        incr read
    }
    if {$read != 0} { error "[expr {-$read}] violation lines not read:\n$report" }
    lsort -unique $nets
}
set macro_pins {}
set detoured [electrical_violator_nets]
set macro_pins [lsort -unique $macro_pins]
puts "electrical: [llength $detoured] nets over a slew or capacitance limit on extracted wires, [llength $macro_pins] SRAM pins among them"

# SRAM pins over their limits
# An SRAM output allows 64 fF (s7: the result SRAM's A_DOUT[8] drove 75.6 fF) and its inputs 0.595 ns
# of slew at the slow corner, and no repair can resize a macro. Each such pin gets a buffer of its
# own in the first row outside the SRAM's halo (rows stop 20 um short of every SRAM edge,
# flow/floorplan.tcl): an output's buffer takes all its loads, an input's buffer drives that pin alone.
set sram_buffers 0
foreach pin $macro_pins {
    set inst [$pin getInst]
    set sta_pin [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
    if {$sta_pin eq "NULL"} { error "no timing pin for [$inst getName]/[[$pin getMTerm] getName]" }
    set safe [regsub -all {[^A-Za-z0-9_]} "[$inst getName]/[[$pin getMTerm] getName]" _]
    if {[$pin isOutputSignal]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $sta_pin] -buffer_name sram_buf_$safe -net_name sram_net_$safe
        set loads [lmap load [[$pin getNet] getITerms] { expr {$load eq $pin ? [continue] : [$load getInst]} }]
        if {[llength $loads] != 1} { error "SRAM output $safe drives [llength $loads] cells after buffering" }
        set buffer [lindex $loads 0]
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $sta_pin -buffer_name sram_buf_$safe -net_name sram_net_$safe
        set buffer [[[$pin getNet] getFirstOutput] getInst]
    }
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_4"} { error "no buffer at SRAM pin $safe after insertion" }
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set offset [dbu 22.0]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$box xMin] - $offset}] }
        1 { set x [expr {[$box xMax] + $offset}] }
        2 { set y [expr {[$box yMin] - $offset}] }
        3 { set y [expr {[$box yMax] + $offset}] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "SRAM pin [$inst getName]/[[$pin getMTerm] getName]: [$buffer getName] at [microns $x] [microns $y]"
    incr sram_buffers
}
puts "SRAM pins: $sram_buffers buffers inserted"

# Port buffers
# Sign-off asks for a buffer at each port that switches, and s7 listed 19 ports whose nets meet
# logic with no buffer between (the floorplan stage removes synthesis's buffers, and repair
# buffered some ports only). A port whose net reaches a cell that is neither a buffer, a delay
# cell nor a register gets a buffer beside the pin, which takes the port's side of the net.
# Antenna diodes do not count. Clock ports are the tree's roots.
proc is_port_cell {master} {
    set name [$master getName]
    expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] || [$master isSequential]}
}
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk cmd_clk}} continue
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$master getName] ne "sg13g2_antennanp" && ![is_port_cell $master]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}
set core [$block getCoreArea]
set inset [dbu 3.0]
set port_buffers 0
foreach bterm [unbuffered_ports] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set safe [regsub -all {[^A-Za-z0-9_]} $name _]
    set net [[$bterm getNet] getName]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -buffer_name port_buf_$safe -net_name port_net_$safe
        set buffer NULL
        foreach pin [[$bterm getNet] getITerms] {
            if {[[[$pin getInst] getMaster] getName] ne "sg13g2_antennanp"} { set buffer [$pin getInst] }
        }
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins [get_ports $name] -buffer_name port_buf_$safe -net_name port_net_$safe
        set buffer [[[$bterm getNet] getFirstOutput] getInst]
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_4"} { error "no buffer at port $name after insertion" }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port $name: [$buffer getName] at [microns $x] [microns $y]"
    incr port_buffers
}
puts "port buffers: $port_buffers inserted"
if {[llength [unbuffered_ports]]} { error "ports still without a buffer: [lmap b [unbuffered_ports] { $b getName }]" }

# Repair on extracted wires, as in the passes before
set_dont_use [get_lib_cells */sg13g2_buf_1]
set_max_transition 0.75 [current_design]
repair_design_all
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 300 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.05 -verbose

# Hold endpoints that repair leaves
# repair_timing -hold can stop with endpoints left (RSZ-0064). Each endpoint still under 0.02 ns
# of hold slack at either corner, with at least 1 ns of setup slack, gets a delay cell on its
# data pin.
set delayed 0
foreach path [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < 1.0} {
        puts "hold at [get_full_name $pin]: [get_property $path slack] ns left, setup slack $setup_slack ns"
        continue
    }
    set safe [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name hold_delay_$safe -net_name hold_delay_net_$safe
    incr delayed
}
puts "hold: $delayed delay cells at endpoints that repair left"
report_state "after repair (pass $pass, new nets without wires)"

legalize_changed
set moved_cells [count_changed_cells]
set changed [destroy_changed_wires 0 $detoured]
puts "ECO: $moved_cells cells new or moved, $changed nets to route again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_eco5.rpt
write_db $build/eco5_placed.odb
