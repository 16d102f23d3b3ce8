# Detailed routing on the global routes, then antenna repair on the routed wires
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $build/groute.odb
set_clock_routing

detailed_route -verbose 1 -output_drc $build/reports/route_drc.rpt

# Antennas after detailed routing
# Repair on the global routes alone left 14 nets over the ratio of 200 in run r2, up to 285,
# since detailed routing lengthens some nets. Diodes need free sites, so the filler comes out
# for each round and goes back before the router runs again.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -verbose 1 -output_drc $build/reports/route_drc.rpt
}
check_antennas -report_file $build/reports/route_antennas.txt
write_db $build/route.odb
