# Picture of the routed database for the README, about 800 pixels wide
# Usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/route_picture.tcl (writes $build/route.png)
source $::env(FLOW_DIR)/libs.tcl
read_db $build/route.odb
set die [ord::get_die_area]
set width_um [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width_um / 800.0}] $build/route.png
