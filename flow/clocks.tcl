# Clock routing layers and clone helpers, shared by the stages from the tree on

# Clock routing
# Clock nets take the signal layers. Held to Metal3 to Metal5 (run r5), every clock pin needed a via
# stack through Metal2, and global routing in the register file overflowed 543 times, 130 of them
# vertical, against 174 and 8 in r2.
set clock_layers $signal_layers
proc set_clock_routing {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    dict for {corner scale} $::capacitance_scale {
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

# Pins split into groups of at most $size by location, halving along the longer side
proc location_groups {pins size} {
    if {[llength $pins] <= $size} { return [list $pins] }
    set points [lmap pin $pins { lassign [$pin getAvgXY] found x y; list $x $y $pin }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
    set half [expr {int(ceil([llength $pins] / 2.0 / $size)) * $size}]
    concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [location_groups [lrange $sorted $half end] $size]
}

# Clones of a driver, one for each group of up to eight loads
# The first group stays on the driver. Each clone copies the driver's input connections and
# stands at the center of its loads; legalization follows.
proc split_driver {driver output size} {
    set block [ord::get_db_block]
    set net [[$driver findITerm $output] getNet]
    set loads [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [continue] : $pin} }]
    set groups [location_groups $loads $size]
    set index 0
    foreach group [lrange $groups 1 end] {
        # A second ECO pass finds the first pass's clones: their names are skipped.
        incr index
        while {[$block findInst "[$driver getName]_split_$index"] ne "NULL"} { incr index }
        set name "[$driver getName]_split_$index"
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
            [$clone findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
        set clone_net [odb::dbNet_create $block "${name}_net"]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm $output] connect $clone_net
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [$pin getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            $pin disconnect
            $pin connect $clone_net
        }
        $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $clone setPlacementStatus PLACED
    }
    return [llength $groups]
}
