# Extraction of a routed database in a session of its own
# Usage: FLOW_EXTRACT_DB=<odb> FLOW_EXTRACT_SPEF=<spef> openroad -no_init -exit flow/extract.tcl
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(FLOW_EXTRACT_DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_constraints func
extract_routed $::env(FLOW_EXTRACT_SPEF)
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
