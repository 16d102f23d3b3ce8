# Detailed routing on the global routes
source $::env(FLOW_DIR)/libs.tcl
read_db $build/groute.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

detailed_route -verbose 1 \
    -output_drc $build/reports/route_drc.rpt
write_db $build/route.odb
