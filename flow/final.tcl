# Final database and DEF, then checks and extracted timing at both corners
source $::env(FLOW_DIR)/libs.tcl
read_db $build/eco10.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# Database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# Checks
check_placement
check_antennas -report_file $build/reports/antennas.txt
set violations 0
if {[file exists $build/reports/eco10_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $build/reports/eco10_drc.rpt]]]
}
puts "router violations: $violations"

# Extracted timing
extract_routed $build/final.spef
report_units $build/reports/units_final.txt
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew
report_paths_by_unit $build/reports/final_paths.txt
