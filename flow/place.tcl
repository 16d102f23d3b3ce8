# Placement: electrical repair, legalization and timing at the slow corner
source $::env(FLOW_DIR)/libs.tcl
read_db $build/stitch.odb
set ::scan_enable_free 1
read_constraints func
set_parasitics_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Fit fence released
# The fence has given the cluster its place at the first placement, where its bounding box is
# measured. Kept through repair, it made one legalization move every cell by 52 um on average
# (wire length +123%) on an unchanged floorplan, and without it the same database legalized in
# 3 s with 0.6 um. Repair cells then take the free sites nearest to their nets, inside the old
# fence too.
odb::dbGroup_destroy [$block findGroup fit_cluster]
odb::dbRegion_destroy [$block findRegion fit_cluster]

# Electrical repair
# The fanout limit of eight makes repair_design string buffers along every wide net. With the
# weakest buffer barred, those strings cost half the negative slack at the same buffer count.
set_dont_use [get_lib_cells */sg13g2_buf_1]
estimate_parasitics -placement
set_max_transition 0.75 [current_design]
repair_design
detailed_placement -max_displacement {600 300}

# Setup repair at the slow corner
# A second pass starts from legal positions. Buffer chains go after each pass.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
remove_buffer_chains
detailed_placement -max_displacement {600 300}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
remove_buffer_chains
detailed_placement -max_displacement {600 300}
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
