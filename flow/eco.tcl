# ECO on the routed database: port clocks, timing and electrical repair on extracted wires
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $build/route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]

proc report_state {label} {
    puts "== $label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

# Extracted wires before the ECO
# Extraction drops the router's patches from the database, so the routed database is extracted
# in a session of its own (flow/extract.tcl) and its SPEF read here.
read_corner_spefs $build/route.spef
report_state "before the ECO"

# Cells and pins as routed
# A net keeps its wires through the ECO only if its pins are the same and none of its cells has
# moved or changed.
proc cell_state {inst} {
    list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}
proc net_pins {net} {
    lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}
array set cells_before {}
foreach inst [$block getInsts] { set cells_before([$inst getName]) [cell_state $inst] }
array set nets_before {}
foreach net [$block getNets] { set nets_before([$net getName]) [net_pins $net] }

remove_fillers
global_route -start_incremental

# Port registers near the mean arrival
# The detector and result ports are budgeted against the mean clock arrival at the registers of
# clk, and a port register may stray from it by 0.5 ns. A register that strays by more than
# 0.3 ns on the extracted wires moves to a leaf of its own: a clone of the nearest leaf buffer
# whose sinks arrive near the mean, driven from that buffer's input and placed among the
# registers.
proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
    set value [clock_arrival $pin]
    if {$value ne ""} { lappend arrivals $value }
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
puts [format "clk: mean arrival %.3f ns over %d clock pins" $mean [llength $arrivals]]

set port_registers {}
foreach port [get_ports {det_data[*] det_valid det_last det_ready res_data[*] res_valid res_last res_ready}] {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
        set ends [lmap path $paths { get_property $path endpoint }]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint]
        set ends [lmap path $paths { get_property $path startpoint }]
    }
    foreach pin $ends {
        if {![get_property $pin is_port]} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
    }
}
set strays {}
foreach name [lsort -unique $port_registers] {
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"]
    set value [clock_arrival $pin]
    if {$value ne "" && abs($value - $mean) > 0.3} {
        puts [format "%s: clock at %.3f ns" $name $value]
        lappend strays [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    }
}

# Leaf buffers of the ungated clk tree, with their sinks' mean arrival
set tree_nets [list [$block findNet clk]]
set tree_buffers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach pin [[lindex $tree_nets $index] getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm X] getNet]
        if {$output_net eq "NULL"} continue
        lappend tree_buffers $inst
        lappend tree_nets $output_net
    }
}
set leaves {}
foreach inst $tree_buffers {
    set input_net [[$inst findITerm A] getNet]
    if {[llength [$input_net getITerms]] >= 8} continue
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input && is_clock"] {
        set value [clock_arrival $pin]
        if {$value ne ""} { lappend sinks $value }
    }
    if {![llength $sinks]} continue
    set average [expr {[::tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    lappend leaves [list [expr {abs($average - $mean)}] $inst]
}

# The gated branches can pull the mean between two groups of leaves, so the window widens until
# it holds twenty leaves.
set leaves [lsort -real -index 0 $leaves]
set window [expr {max(0.1, [lindex $leaves [expr {min(19, [llength $leaves] - 1)}] 0])}]
set leaves [lmap leaf $leaves { expr {[lindex $leaf 0] <= $window ? [lindex $leaf 1] : [continue]} }]
puts [format "%d port registers stray, %d leaves arrive within %.3f ns of the mean" [llength $strays] [llength $leaves] $window]

set moved 0
foreach group [location_groups $strays 8] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # A branch of more than 150 um would delay the clone's own clock, so such a group stays.
    if {$best eq "" || $best_distance > [dbu 150]} {
        puts "[llength $group] stray port registers keep their leaf: no leaf near the mean within 150 um"
        continue
    }
    set clone [odb::dbInst_create $block [$best getMaster] "port_leaf_$moved"]
    [$clone findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block "port_leaf_${moved}_net"]
    $net setSigType CLOCK
    [$clone findITerm X] connect $net
    foreach pin $group {
        $pin disconnect
        $pin connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    puts [format "port_leaf_%d: %d registers, driven beside %s, %.0f um away" $moved [llength $group] \
        [$best getName] [microns $best_distance]]
    incr moved
}
global_connect

# Repair on extracted wires
# Unchanged nets keep their extracted parasitics, and repaired ones are estimated. Setup repair
# is bounded, because on the global routes of run r6 it ran 250 iterations in 15 minutes at the
# same worst path, which congestion detours and no buffer could mend.
set_dont_use [get_lib_cells */sg13g2_buf_1]
set_max_transition 0.75 [current_design]
repair_design -verbose
repair_timing -setup -repair_tns 100 -max_iterations 300 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.03 -verbose

# Legal placement, with only new and changed cells moving
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {600 300}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# Wires of changed nets
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set dirty [expr {![info exists nets_before($name)] || $nets_before($name) ne [net_pins $net]}]
    if {!$dirty} {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {$cells_before([$inst getName]) ne [cell_state $inst]} { set dirty 1; break }
        }
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Detailed routing and antennas
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -verbose 1 -output_drc $build/reports/eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -verbose 1 -output_drc $build/reports/eco_drc.rpt
}
check_antennas -report_file $build/reports/eco_antennas.txt
report_units $build/reports/units_eco.txt
write_db $build/eco.odb
