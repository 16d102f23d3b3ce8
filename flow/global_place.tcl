# Global placement and legalization
source $::env(FLOW_DIR)/libs.tcl
read_db $build/pdn.odb
set ::scan_enable_free 1
read_constraints func
set_parasitics_estimates
set_routing_layers -signal $signal_layers -clock $signal_layers

# The placer counts every placement blockage against the fit region, wherever it lies. The
# notch's blockage only repeats the rows that the L outline already left out, so we drop it.
foreach blockage [[ord::get_db_block] getBlockages] {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
}

global_placement -density 0.60 -skip_io -max_phi_coef 1.03

# One placement pass
# Tie cells stay one a flop. Shared between up to eight nearby reset pins (runs r5 and r6), they
# traded cell area for routed wires in the register file, and global routing overflowed 488 to 492
# times against 222 with a tie a flop (runs r7a to r7c). A second, routability-driven pass did not
# lower the count either.
set block [ord::get_db_block]

# Legal positions before the chains are stitched by location
# The default search of 240 um left single cells unplaced beside the fence and the SRAM strips.
detailed_placement -max_displacement {600 400}
check_placement

# Utilization
# Placed cell area after scan and before the tree and repair, over the rows, which stop at the
# SRAM halos.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" \
    [expr {100 * $cell_area / $row_area}] $cell_area $row_area]

write_db $build/global_place.odb
