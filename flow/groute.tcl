# Global routing with antenna repair and filler cells
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $build/cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_clock_routing
set block [ord::get_db_block]

# The placement stage has released the fit fence, so diodes may take free sites in it.
if {[$block findRegion fit_cluster] ne "NULL"} { error "the fit fence should be released at placement" }

# Diodes at the SRAM edges
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a long net into an SRAM
# input or out of an SRAM output. We put a diode beside every SRAM input and beside every gate that
# an SRAM drives, then legalize them into the rows. The strip below u_res is full of hold buffers,
# so the search reaches far, and diodes that land far from their pins are removed below.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    upvar diode_master diode_master diodes diodes block block
    set diode [odb::dbInst_create $block $diode_master "sram_antenna_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
foreach name [dict keys $sram_instances] {
    set macro [find_macro $name]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "SRAM edges: $diodes diodes"
global_connect
detailed_placement -max_displacement {1600 700}

# Diodes far from their pins
# A diode that found no site within 20 um of a pin of its net protects nothing and hangs a long
# branch on the net. On the result SRAM, whose strip is full, such branches cost up to 5.7 ns of
# slew and setup at global route, so those diodes are removed again.
set removed 0
foreach diode [$block getInsts] {
    if {![string match sram_antenna_* [$diode getName]]} continue
    lassign [[$diode findITerm A] getAvgXY] found x y
    set near 0
    foreach pin [[[$diode findITerm A] getNet] getITerms] {
        if {[string match sram_antenna_* [[$pin getInst] getName]]} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) <= [dbu 20]} { set near 1 }
    }
    if {!$near} {
        odb::dbInst_destroy $diode
        incr removed
    }
}
puts "SRAM edges: $removed diodes with no pin within 20 um removed"
check_placement

# Global routing
# The fit cluster's register file leaves overflowing tiles on Metal3 and Metal5 after the
# congestion iterations: 174 markers in run r2 and 543 in r5, which detailed routing took to zero
# violations in 57 minutes on eight threads and 83 on six. The count after repair may reach 600
# before the stage stops.
# Metal2 and Metal3 keep most of their tracks for pin access, which took detailed routing to
# under half the time of a flat adjustment on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete -force $build/reports/congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion.rpt

# Congestion at the SRAM column's east end
# The beat stream and the decoded pixel pairs pass between the channels there, beside u_acc1
# and u_acc2. We count the router's overflow markers within 200 um east of the column.
set column_east [microns [[[find_macro u_acc1] getBBox] xMax]]
set column_bottom [microns [[[find_macro u_acc1] getBBox] yMin]]
set column_top [microns [[[find_macro u_acc2] getBBox] yMax]]
set markers 0
set markers_east 0
if {[file exists $build/reports/congestion.rpt]} {
    set file [open $build/reports/congestion.rpt]
    foreach line [split [read $file] \n] {
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} continue
        incr markers
        if {$x1 > $column_east && $x0 < $column_east + 200 && $y1 > $column_bottom - 200 && $y0 < $column_top + 200} {
            incr markers_east
        }
    }
    close $file
}
puts "global route: $markers overflow markers, $markers_east of them at the column's east end"

# Timing on global routes
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair on global routes
# In run r2 nothing was repaired after the tree, and global routing cost 0.94 ns of setup and
# 1.27 ns of hold against the tree's estimates, with slew and capacitance misses on the long
# nets. We repair on the global routes' parasitics, legalize, and route the changed nets again.
# Setup is repaired with 0.2 ns in hand, since detailed routing took another 0.8 ns in r2.
# Each global_route call resets the router's settings, and an incremental one without
# -allow_congestion spends 50 rounds on the overflow that the first call left. Those rounds ran
# for over 85 minutes after repair_design in run r7c, so the incremental calls get ten.
set_dont_use [get_lib_cells */sg13g2_buf_1]
set_max_transition 0.75 [current_design]
file delete -force $build/reports/congestion_repair_design.rpt $build/reports/congestion_repair_timing.rpt
repair_design_all
global_route -start_incremental
detailed_placement -max_displacement {600 300}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_iterations 300 -verbose
remove_buffer_chains
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement -max_displacement {600 300}
utl::redirectStringBegin
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
set routing_log [utl::redirectStringEnd]
puts -nonewline $routing_log

# Overflow after repair
# The incremental router writes no congestion report, even where it warns of congestion (GRT-0115),
# so a count of zero from it would mean nothing. Where it warns, the full route's count stands.
if {[file exists $build/reports/congestion_repair_timing.rpt]} {
    set markers [llength [regexp -all -inline -line {bbox = } [exec cat $build/reports/congestion_repair_timing.rpt]]]
    puts "global route after repair: $markers overflow markers"
} elseif {[string match *GRT-0115* $routing_log]} {
    puts "global route after repair: congestion remains, uncounted by the incremental router; $markers markers before repair"
} else {
    set markers 0
    puts "global route after repair: no congestion"
}
estimate_parasitics -global_routing
report_units $build/reports/units_groute.txt
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew
report_paths_by_unit $build/reports/groute_paths.txt
if {$markers > 600} {
    write_db $build/groute-failed.odb
    error "global routing overflows in $markers places"
}

# Antennas are repaired after detailed routing only. Here, the reroute of the first 95 diodes in
# run r9 ran for 2.5 hours on one thread without a line of output, in the congested register file.

# Filler cells
# Plain filler only. The kit's decap cells break M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $build/groute.odb
