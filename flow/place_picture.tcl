# Picture of the placed design for the README, about 800 pixels wide
source $::env(FLOW_DIR)/libs.tcl
read_db $build/place.odb
set die [ord::get_die_area]
set width_um [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width_um / 800.0}] $build/place.png
