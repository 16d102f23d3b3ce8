# Detailed routing of the ECO and antenna rounds, in a session of their own
# In run r12 the first antenna round's global reroute stopped detailed routing with DRT-0352 (route
# guides congested), in the session that had run the ECO's incremental global route. The route
# stage reads its guides from the database and runs the same rounds, so this stage does too.
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
set pass [expr {[info exists ::env(FLOW_ECO_PASS)] ? $::env(FLOW_ECO_PASS) : 1}]
if {![string is integer -strict $pass] || $pass < 1} { error "FLOW_ECO_PASS must be 1 or more, not $pass" }
set eco_input [expr {$pass == 1 ? "eco_placed" : "eco${pass}_placed"}]
set eco_output [expr {$pass == 1 ? "eco" : "eco${pass}"}]
read_db $build/$eco_input.odb
set_clock_routing

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -verbose 1 -output_drc $build/reports/${eco_output}_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -verbose 1 -output_drc $build/reports/${eco_output}_drc.rpt
}
check_antennas -report_file $build/reports/${eco_output}_antennas.txt
report_units $build/reports/units_${eco_output}.txt
write_db $build/$eco_output.odb
