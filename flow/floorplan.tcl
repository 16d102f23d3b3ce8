# Floorplan: L outline, SRAMs, pins and the fit-cluster region
source $::env(FLOW_DIR)/libs.tcl
read_views
read_verilog $build/synth.v
link_design popa_fdp
set ::scan_enable_free 1
read_constraints func
set_parasitics_estimates

# Outline
# The die height follows from the synthesized cell area (doc/floorplan.rst). Width is 1.5 times the
# height, and the lower-right notch takes 40% of each. Coordinates sit on the site grid.
set die_height [expr {[info exists ::env(FLOW_DIE_HEIGHT)] && $::env(FLOW_DIE_HEIGHT) ne "" ? $::env(FLOW_DIE_HEIGHT) : 1553.58}]
if {abs($die_height - [snap $die_height 3.78]) > 0.001} { error "the die height must be a whole number of rows" }
set die_width [snap [expr {1.5 * $die_height}] 0.48]
set notch_x [snap [expr {0.6 * $die_width}] 0.48]
set notch_y [snap [expr {0.4 * $die_height}] 3.78]
set margin_x 15.36
set margin_y 15.12
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y + $margin_y}]
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_outline [list $core_left $core_bottom $core_notch_x $core_bottom $core_notch_x $core_notch_y \
    $core_right $core_notch_y $core_right $core_top $core_left $core_top]
initialize_floorplan -site CoreSite -die_area $die_outline -core_area $core_outline
set block [ord::get_db_block]
odb::dbStringProperty_create $block core_outline $core_outline

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Notch
# The detector readout block sits in the notch. Routing obstructions on every layer keep wires
# out of it. They stand 0.5 um off the die edge, which leaves the notch pins their spacing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu [expr {$notch_x + 0.5}]] 0 [dbu $die_width] [dbu [expr {$notch_y - 0.5}]]
}

# Tie cells and synthesis buffers
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 -max_fanout 8 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 $tie_library/sg13g2_tiehi/L_HI
remove_buffers
report_units $build/reports/units_synth.txt

# SRAM column
# Four accumulator SRAMs stand along the west edge in two back-to-back pairs. u_acc0 and u_acc1
# face the lower channel, u_acc2 and u_acc3 the upper one. Each channel holds its bank's logic.
set halo 20.0
odb::dbDoubleProperty_create $block halo $halo
set sram_height [microns [[[find_macro u_acc0] getMaster] getHeight]]
set back_gap $halo
set channel [expr {($core_top - $core_bottom - 4 * $sram_height - $back_gap) / 2}]
set acc1_y [snap [expr {$core_bottom + $sram_height + $channel}] 0.42]
set acc2_y [expr {$acc1_y + $sram_height + $back_gap}]
set macro_places [list \
    u_acc0 $core_left $core_bottom MX \
    u_acc1 $core_left $acc1_y R0 \
    u_acc2 $core_left $acc2_y MX \
    u_acc3 $core_left [expr {$core_top - $sram_height}] R0]

# Result buffer and response table
# u_res takes the top-right corner with its pins toward the fit cluster and result output.
# u_tbl stands on the notch's top edge, flush right, pins up toward wind mapping.
set tbl_width [microns [[[find_macro u_tbl] getMaster] getWidth]]
set res_width [microns [[[find_macro u_res] getMaster] getWidth]]
lappend macro_places \
    u_res [expr {$core_right - $res_width}] [expr {$core_top - $sram_height}] R0 \
    u_tbl [expr {$core_right - $tbl_width}] $core_notch_y MX

foreach {name x y orientation} $macro_places {
    set inst [find_macro $name]
    set location [list [snap $x 0.48 ceil] [snap $y 0.42 ceil]]
    if {[lindex $location 0] + [microns [[$inst getMaster] getWidth]] > $core_right} { lset location 0 [snap $x 0.48 floor] }
    if {[lindex $location 1] + [microns [[$inst getMaster] getHeight]] > $core_top} { lset location 1 [snap $y 0.42 floor] }
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
}

# Halos
# Rows stop 20 um short of every SRAM edge, so no cell can be placed in a halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Macro legality
foreach {name x y orientation} $macro_places {
    set inst [find_macro $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { error "$name stands in [$inst getOrient]" }
    if {[$box xMin] < [dbu $core_left] || [$box xMax] > [dbu $core_right] ||
        [$box yMin] < [dbu $core_bottom] || [$box yMax] > [dbu $core_top]} { error "$name leaves the core" }
    if {[$box xMax] > [dbu $core_notch_x] && [$box yMin] < [dbu $core_notch_y]} { error "$name enters the notch" }
    foreach {other ox oy oo} $macro_places {
        if {$other eq $name} continue
        set other_box [[find_macro $other] getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { error "$name overlaps $other" }
    }
    $inst setPlacementStatus FIRM
}

# Pins
# Each edge takes its pins in the listed order, spread evenly over a span that stays clear of
# the SRAMs, on tracks of the layer that runs across the edge.
proc place_edge_pins {edge names from to} {
    global die_height notch_x
    set layer [expr {$edge eq "top" ? "Metal2" : "Metal3"}]
    set pitch [expr {$edge eq "top" ? 0.48 : 0.42}]
    set step [expr {($to - $from) / [llength $names]}]
    set order {}
    set index 0
    foreach name $names {
        set along [snap [expr {$from + ($index + 0.5) * $step}] $pitch]
        switch $edge {
            top { set location [list $along [expr {$die_height - 0.5}]]; set size {0.2 1.0} }
            left { set location [list 0.5 $along]; set size {1.0 0.2} }
            notch { set location [list [expr {$notch_x - 0.5}] $along]; set size {1.0 0.2} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        lappend order [format "%-6s %-16s %s %9.2f %9.2f" $edge $name $layer {*}$location]
        incr index
    }
    return $order
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

set detector_pins [concat [bus det_data 32] det_valid det_last det_ready]
set top_pins [concat clk rst_n res_ready res_valid res_last [bus res_data 32]]
set left_pins [concat cmd_clk cmd_rst_n [bus cmd_rx_data 16] cmd_rx_first cmd_rx_valid cmd_rx_ready \
    [bus cmd_tx_data 16] cmd_tx_first cmd_tx_valid cmd_tx_ready scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]

set acc3_box [[find_macro u_acc3] getBBox]
set acc2_box [[find_macro u_acc2] getBBox]
set res_box [[find_macro u_res] getBBox]
set pin_order [concat \
    [place_edge_pins notch $detector_pins [expr {$core_bottom + $halo}] [expr {$notch_y - $halo}]] \
    [place_edge_pins top $top_pins [expr {[microns [$acc3_box xMax]] + $halo}] [expr {[microns [$res_box xMin]] - $halo}]] \
    [place_edge_pins left $left_pins [expr {[microns [$acc2_box yMax]] + $halo}] [expr {[microns [$acc3_box yMin]] - $halo}]]]

set file [open $build/pin_order.txt w]
puts $file "# edge pin layer x_um y_um"
foreach pin $pin_order { puts $file $pin }
close $file

# Fit cluster
# The register file, both arithmetic units and the operand stage form one fence, sized for 52%
# density once scan flops replace the plain ones. Sized for 45% (run r3), its west edge came within
# 60 um of the SRAM column's east end, where the channels' nets pass, and the rest of the logic
# went from 47% to 54% density: global routing then overflowed 1,597 times in the middle band. It fills the band between u_tbl and u_res
# from the east edge westward. A 20 um strip stays free along the pin edges of u_res and u_tbl
# for their read registers. The placer takes a fence for its bounding box, so the fence is one
# rectangle that holds neither an SRAM nor a halo.
set cluster_units {u_fit/u_regfile u_fit/u_fma u_fit/u_mul u_fit/u_operand}
set cluster_density 0.52
set pin_strip 20.0
set cluster {}
set cluster_area 0.0
foreach inst [$block getInsts] {
    foreach unit $cluster_units {
        if {[string first $unit/ [$inst getName]] != 0} continue
        set master [$inst getMaster]
        if {[dict exists $scan_twins [$master getName]]} {
            set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        }
        lappend cluster $inst
        set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
foreach unit $cluster_units {
    if {[lsearch -glob [lmap inst $cluster {$inst getName}] $unit/*] < 0} { error "no cells under $unit" }
}

set tbl_box [[find_macro u_tbl] getBBox]
set cluster_bottom [expr {[microns [$tbl_box yMax]] + $halo + $pin_strip}]
set cluster_top [expr {[microns [$res_box yMin]] - $halo - $pin_strip}]
set cluster_width [expr {$cluster_area / $cluster_density / ($cluster_top - $cluster_bottom)}]
set cluster_left [snap [expr {$core_right - $cluster_width}] 0.48 floor]
if {$cluster_left < [microns [$acc2_box xMax]] + $halo} {
    error "the fit cluster needs [expr {$core_right - $cluster_left}] um of the band's width"
}

set region [odb::dbRegion_create $block fit_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $cluster_left] [dbu $cluster_bottom] [dbu $core_right] [dbu $cluster_top]
set group [odb::dbGroup_create $region fit_cluster]
foreach inst $cluster { $group addInst $inst }
puts [format "fit cluster: %d cells, %.0f um2 with scan, region from x = %.1f um" \
    [llength $cluster] $cluster_area $cluster_left]

write_db $build/floorplan.odb
