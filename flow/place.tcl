# Placement: electrical repair, legalization and timing at the slow corner
source $::env(FLOW_DIR)/libs.tcl
read_db $build/stitch.odb
set ::scan_enable_free 1
read_constraints func
set_parasitics_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Electrical repair
# New buffers join no group, so legalization moves those that land in the fit region to its
# edge. Adding them to the group made legalization ten times slower.
estimate_parasitics -placement
repair_design

# Legalization
# Repair buffers that land deep in the fit fence must leave it, so the search reaches across it.
detailed_placement -max_displacement {1600 700}
optimize_mirroring
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner
estimate_parasitics -placement
report_units $build/reports/units_place.txt
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_paths_by_unit $build/reports/place_paths.txt

write_db $build/place.odb
write_def $build/place.def
