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

# Shared tie cells in the fit cluster
# Every scan flop has a reset pin, so each flop without a reset came with a tie cell of its own,
# 4,951 of them in the fit cluster of run r2, whose register file overflowed at global route.
# Once the flops have places, each group of up to eight nearby pins there gets one tie cell at
# their center. Elsewhere routing has room, and the ties stay one a pin.
set block [ord::get_db_block]
set tie_grid [dbu 25]
set shared_ties 0
set old_ties 0
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set master [[ord::get_db] findMaster $master_name]
    array unset buckets
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap pin [$net getITerms] { expr {[$pin getInst] eq $inst ? [continue] : $pin} }]
        if {[lsearch -exact [lmap pin $loads { expr {[[$pin getInst] getGroup] eq "NULL"} }] 1] >= 0} continue
        foreach pin $loads {
            set load [$pin getInst]
            lassign [$load getLocation] x y
            set group [$load getGroup]
            set key [list [expr {$group eq "NULL" ? "" : [$group getName]}] [expr {$x / $tie_grid}] [expr {$y / $tie_grid}]]
            lappend buckets($key) [list $y $x $pin]
            $pin disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr old_ties
    }
    foreach key [array names buckets] {
        set pins [lsort -integer -index 1 [lsort -integer -index 0 $buckets($key)]]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set members [lrange $pins $first [expr {$first + 7}]]
            set net [odb::dbNet_create $block "shared_tie_$shared_ties"]
            set tie [odb::dbInst_create $block $master "shared_tie_$shared_ties"]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member y x pin
                $pin connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$tie findITerm $port] connect $net
            $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $tie setPlacementStatus PLACED
            set group_name [lindex $key 0]
            if {$group_name ne ""} { [$block findGroup $group_name] addInst $tie }
            incr shared_ties
        }
    }
}
global_connect
puts "tie cells: $old_ties replaced by $shared_ties shared ones"

# Placement again, routability driven
# With the ties shared, the placer runs once more from these positions and inflates cells where
# its own routing estimate overflows, which spreads the register file's read logic.
global_placement -density 0.60 -skip_io -max_phi_coef 1.03 -routability_driven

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
