# Procedures shared by the ECO passes (flow/eco.tcl, flow/eco_finish.tcl)

proc report_state {label} {
    puts "== $label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Cells and pins as routed
# A net keeps its wires through the ECO only if its pins are the same and none of its cells has
# moved or changed.
proc cell_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
proc record_layout {} {
    array unset ::cells_before
    array unset ::nets_before
    set block [ord::get_db_block]
    foreach inst [$block getInsts] { set ::cells_before([$inst getName]) [cell_state $inst] }
    foreach net [$block getNets] { set ::nets_before([$net getName]) [net_pins $net] }
}

# Scan-port hold
# The functional constraints time scan_in and scan_out by set_max_delay alone, so hold repair
# here did not see them, and signoff s4 on r12's final layout read shift-mode hold misses of up
# to -0.908 ns from scan_in[4..6] and -0.063 ns to scan_out[1]. The shift constraints' minimum
# delays (constraints/popa_fdp.shift.sdc, 0.0 ns at each domain's mean arrival) are added here
# for the repair only; sign-off reads the two modes' files unchanged.
proc add_scan_port_min_delays {} {
    uplevel #0 [list source /opt/signoff/sdc.tcl]
    set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_in
    set_output_delay {*}[at_mean_arrival clk] -min 0.0 $core_scan_out
    set_input_delay {*}[at_mean_arrival cmd_clk] -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}[at_mean_arrival cmd_clk] -min 0.0 [get_ports {scan_out[7]}]
}

# Legal placement, with only new and changed cells moving
proc legalize_changed {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists ::cells_before($name)] && $::cells_before($name) eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {600 300}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement
}

proc count_changed_cells {} {
    set moved_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![info exists ::cells_before($name)] || $::cells_before($name) ne [cell_state $inst]} { incr moved_cells }
    }
    return $moved_cells
}

# Wires of changed nets destroyed, so that the incremental global route and the detailed route
# take them again. With full_route every signal wire goes; reroute names further nets to take.
proc destroy_changed_wires {full_route {reroute {}}} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set dirty [expr {$full_route || ![info exists ::nets_before($name)] || $::nets_before($name) ne [net_pins $net] || $name in $reroute}]
        if {!$dirty} {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {$::cells_before([$inst getName]) ne [cell_state $inst]} { set dirty 1; break }
            }
        }
        if {$dirty} {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr changed
        }
    }
    return $changed
}
