# Global routing, antenna repair, filler cells and detailed routing
source $::env(FLOW_DIR)/libs.tcl
read_db $build/cts.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Global routing
# Metal2 and Metal3 keep most of their tracks for pin access, which took detailed routing to
# under half the time of a flat adjustment on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file delete -force $build/reports/congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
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
if {$markers} { error "global routing overflows in $markers places" }

# Antennas
# Diodes go beside the gates of long nets, and the global routes are mended in place.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
join_cluster
check_placement

# Filler cells
# Plain filler only. The kit's decap cells break M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed routing
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $build/reports/route_drc.rpt
write_db $build/route.odb
