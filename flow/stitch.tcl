# Scan chains, stitched by location after global placement
source $::env(FLOW_DIR)/libs.tcl
read_db $build/global_place.odb
set block [ord::get_db_block]

# Clock domain of each scan flop
# We follow the clock pin back through buffers, inverters and clock gates to a clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [$inst getName]"
}

set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
}
array set domain {}
foreach flop $flops {
    set port [clock_port $flop]
    if {$port ni {clk cmd_clk}} { error "[$flop getName] is clocked from $port" }
    set domain($flop) $port
}

# Segments
# A flop whose Q feeds only the D pin of another flop of its domain keeps that flop as its
# successor in the chain. Synchronizer stages then drive nothing but their next stage, so no
# chain ends on a first stage.
array set successor {}
array set predecessor {}
foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [continue] : $pin }}]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![info exists domain($next)] || $domain($next) ne $domain($flop)} continue
    if {[info exists predecessor($next)]} continue
    set successor($flop) $next
    set predecessor($next) $flop
}
set segments {}
array set taken {}
foreach flop $flops {
    if {[info exists predecessor($flop)] || [info exists taken($flop)]} continue
    set segment {}
    for {set cell $flop} {1} {set cell $successor($cell)} {
        lappend segment $cell
        set taken($cell) 1
        if {![info exists successor($cell)] || [info exists taken($successor($cell))]} break
    }
    lappend segments $segment
}
foreach flop $flops {
    if {![info exists taken($flop)]} { error "[$flop getName] sits in a loop of direct flop connections" }
}

# Ordering
# The core domain is cut into seven horizontal bands of equal flop count, one chain each. A
# chain snakes through an even number of sub-rows about 25 um tall, so it starts and ends on
# the west side, where its scan ports are.
proc snake {segments} {
    set keyed [lmap segment $segments { list {*}[center [lindex $segment 0]] $segment }]
    set keyed [lsort -integer -index 1 $keyed]
    set bottom [lindex $keyed 0 1]
    set top [lindex $keyed end 1]
    set rows [expr {max(2, 2 * int(round(($top - $bottom) / [dbu 50.0])))}]
    set height [expr {max(1, ($top - $bottom + 1) / double($rows))}]
    set ordered {}
    for {set row 0} {$row < $rows} {incr row} {
        set members {}
        foreach item $keyed {
            if {min($rows - 1, int(([lindex $item 1] - $bottom) / $height)) == $row} { lappend members $item }
        }
        set members [lsort -integer -index 0 [expr {$row % 2 ? "-decreasing" : "-increasing"}] $members]
        foreach item $members { lappend ordered {*}[lindex $item 2] }
    }
    return $ordered
}

set core_segments {}
set link_segments {}
foreach segment $segments {
    if {$domain([lindex $segment 0]) eq "clk"} { lappend core_segments $segment } else { lappend link_segments $segment }
}
set keyed [lsort -integer -index 0 [lmap segment $core_segments { list [lindex [center [lindex $segment 0]] 1] $segment }]]
set core_flops [llength [join $core_segments]]
set chains {}
set band {}
set count 0
foreach item $keyed {
    lappend band [lindex $item 1]
    incr count [llength [lindex $item 1]]
    if {$count >= $core_flops * ([llength $chains] + 1) / 7.0 && [llength $chains] < 6} {
        lappend chains [snake $band]
        set band {}
    }
}
lappend chains [snake $band]
lappend chains [snake $link_segments]

# Stitching
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {flop} {
    set pin [$flop findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

set report [open $build/reports/scan_chains.txt w]
puts $report "chain clock flops first last"
for {set chain 0} {$chain < 8} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties scan_out low, and the last flop takes over the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }
    }
    $port connect $previous
    puts $report "$chain $domain([lindex $order 0]) [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

# Utilization and cluster density at first placement
# Utilization is the placed cell area, after scan and before the tree and repair, over the rows,
# which stop at the SRAM halos. The cluster density counts every cell whose center lies in the
# fit region against the rows there.
proc cell_area {{boxes {}}} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ([llength $boxes] && ![inside [center $inst] $boxes])} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc row_area {{boxes {}}} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set rect [$row getBBox]
        foreach box [expr {[llength $boxes] ? $boxes : [list {-1e12 -1e12 1e12 1e12}]}] {
            set width [expr {min([$rect xMax], [lindex $box 2]) - max([$rect xMin], [lindex $box 0])}]
            set height [expr {min([$rect yMax], [lindex $box 3]) - max([$rect yMin], [lindex $box 1])}]
            if {$width > 0 && $height > 0} {
                set area [expr {$area + [microns $width] * [microns $height]}]
            }
        }
    }
    return $area
}

set boxes [cluster_boxes]
set cell_area [cell_area]
set utilization [expr {100 * $cell_area / [row_area]}]
set cluster_density [expr {100 * [cell_area $boxes] / [row_area $boxes]}]
set core_outline [[odb::dbStringProperty_find $block core_outline] getValue]
set core_area [polygon_area $core_outline]
set cluster_width [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] - [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]}]
set cluster_height [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] - [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]}]
set cluster_share [expr {100 * [microns $cluster_width] * [microns $cluster_height] / $core_area}]
puts [format "first placement: utilization %.1f%%, fit cluster density %.1f%%, cluster box %.1f%% of the core" \
    $utilization $cluster_density $cluster_share]

# Figures for the floorplan check
set figures [list \
    "\"core_outline_um\": \[[join $core_outline {, }]\]" \
    "\"core_area_um2\": [format %.0f $core_area]" \
    "\"halo_um\": [[odb::dbDoubleProperty_find $block halo] getValue]" \
    "\"cell_area_um2\": [format %.0f $cell_area]" \
    "\"utilization_pct\": [format %.2f $utilization]" \
    "\"cluster_region\": \"fit_cluster\"" \
    "\"cluster_density_pct\": [format %.2f $cluster_density]" \
    "\"cluster_share_pct\": [format %.2f $cluster_share]" \
    "\"signal_layers\": \"$signal_layers\"" \
    "\"supply_pin_layer\": \"TopMetal1\""]
set file [open $build/first_placement.json w]
puts $file "\{\n  [join $figures ",\n  "]\n\}"
close $file

write_db $build/stitch.odb
write_def $build/stitch.def
