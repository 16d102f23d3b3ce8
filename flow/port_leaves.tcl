# Port registers of clk moved onto buffers of their own near the mean clock arrival

proc balance_port_registers {limit {stages 0} {stage_master_name sg13g2_buf_2} {stage_delay 0.12}} {
    set started [clock milliseconds]
    set block [ord::get_db_block]

    # Port registers
    set interfaces {
        detector {det_data[*] det_valid det_last det_ready}
        result {res_data[*] res_valid res_last res_ready}
    }
    set port_pins {}
    foreach {interface ports} $interfaces {
        set pins {}
        foreach port [get_ports $ports] {
            if {[get_property $port direction] eq "input"} {
                set paths [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
                set ends [lmap path $paths { get_property $path endpoint }]
            } else {
                set paths [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint]
                set ends [lmap path $paths { get_property $path startpoint }]
            }
            foreach pin $ends {
                if {[get_property $pin is_port]} continue
                foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock"] {
                    lappend pins [sta::sta_to_db_pin $clock_pin]
                }
            }
        }
        if {![llength $pins]} { error "no register at the $interface ports" }
        dict set port_pins $interface [lsort -unique $pins]
    }

    # Arrivals at the slow corner
    # arrival_max_rise is the late arrival at the slow corner. The mean is taken over every clk
    # register as in the ECO's log.
    set arrival {{pin} {
        set value [get_property [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no clock arrival at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
        return $value
    }}
    set mean_arrival {{} {
        set arrivals {}
        foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
            set value [get_property $pin arrival_max_rise]
            if {[string is double -strict $value] && abs($value) < 1e6} { lappend arrivals $value }
        }
        if {![llength $arrivals]} { error "no clock arrival at any register of clk" }
        expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}
    }}

    # Spread of each interface against the mean
    set spread {{arrival port_pins mean window} {
        set rows {}
        dict for {interface pins} $port_pins {
            set values [lmap pin $pins { apply $arrival $pin }]
            set outside [llength [lmap value $values { expr {abs($value - $mean) > $window ? $value : [continue]} }]]
            set sorted [lsort -real $values]
            lappend rows $interface [list [llength $values] [lindex $sorted 0] \
                [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] [lindex $sorted end] $outside]
        }
        return $rows
    }}
    set mean [apply $mean_arrival]
    set before [apply $spread $arrival $port_pins $mean 0.5]

    # Nets of the ungated clk tree
    set tree [list [$block findNet clk]]
    set leaf_buffers {}
    for {set index 0} {$index < [llength $tree]} {incr index} {
        set buffers 0
        foreach pin [[lindex $tree $index] getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output_net [[$inst findITerm X] getNet]
            if {$output_net eq "NULL"} continue
            lappend tree $output_net
            incr buffers
        }
        set driver [[lindex $tree $index] getFirstOutput]
        if {!$buffers && $driver ne "NULL"} { lappend leaf_buffers [$driver getInst] }
    }

    # Delay of a leaf buffer and its net
    # We take the median over the leaves of the most common master, from the buffer's input to
    # the mean of its sinks. A new buffer with up to eight nearby registers will see about the same.
    set counts {}
    foreach inst $leaf_buffers { dict incr counts [[$inst getMaster] getName] }
    set master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set master [[ord::get_db] findMaster $master_name]
    set stage_master [[ord::get_db] findMaster $stage_master_name]
    set delays {}
    foreach inst $leaf_buffers {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set sinks [lmap pin [[[$inst findITerm X] getNet] getITerms] { expr {[$pin isOutputSignal] ? [continue] : [apply $arrival $pin]} }]
        lappend delays [expr {[tcl::mathop::+ 0.0 {*}$sinks] / [llength $sinks] - [apply $arrival [$inst findITerm A]]}]
    }
    set delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    puts [format "clk: mean arrival %.3f ns, %d tree nets, %s with its net %.3f ns" $mean [llength $tree] $master_name $delay]

    # Registers that stray
    # Only registers on the ungated tree can move, because a gated clock carries its enable.
    set strays {}
    set stray_sets {}
    set gated 0
    dict for {interface pins} $port_pins {
        set interface_strays {}
        foreach pin $pins {
            if {abs([apply $arrival $pin] - $mean) <= $limit} continue
            if {[$pin getNet] in $tree} { lappend interface_strays $pin } else { incr gated }
        }
        lappend strays {*}$interface_strays
        if {[llength $interface_strays]} { lappend stray_sets $interface_strays }
    }
    if {$gated} { puts "$gated stray port registers are behind a clock gate and stay" }

    # New buffers
    # The buffer taps the tree net whose nearest pin, plus the delay above, comes closest to the
    # mean. Nets higher up arrive earlier, so every level is tried. The tap must lie within 150 um
    # of the group's center, and the net must keep a fanout of eight at most, the kit's limit.
    set index 0
    while {[$block findInst port_clock_$index] ne "NULL"} { incr index }
    set changed {}
    set moved 0
    set arrivals [dict create]
    # Groups are made for each interface apart. Made over all strays at once, the third ECO pass on
    # r12 put six result registers at y = 1397 um and two detector registers at y = 577 um, 900 um
    # away, on one buffer (port_clock_0 of r12z: 943 ps of clock slew and 0.79 ns of port skew in
    # signoff s7), since the halving along the longer side leaves a remainder group across both.
    set groups {}
    foreach interface_strays $stray_sets { lappend groups {*}[location_groups $interface_strays 8] }
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [$pin getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]

        set best ""
        foreach net $tree {
            set pins [$net getITerms]
            set loads [llength [lmap pin $pins { expr {[$pin isOutputSignal] ? [continue] : $pin} }]]
            if {$loads >= 8} continue
            set nearest ""
            foreach pin $pins {
                if {$pin in $group} continue
                lassign [$pin getAvgXY] found pin_x pin_y
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $pin
                    set nearest_distance $distance
                }
            }
            if {$nearest eq "" || $nearest_distance > [dbu 150]} continue
            if {![dict exists $arrivals $nearest]} { dict set arrivals $nearest [apply $arrival $nearest] }
            set error [expr {abs([dict get $arrivals $nearest] + $delay - $mean)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
                set best_distance $nearest_distance
                set best_nearest $nearest
            }
        }
        if {$best eq ""} {
            puts "[llength $group] port registers stay: no tree net with room lies within 150 um"
            continue
        }
        # A group that arrives early on every tree net within reach gets delay stages ahead of its
        # buffer (below). One that arrives late stays.
        set early [expr {[dict get $arrivals $best_nearest] + $delay < $mean}]
        if {$best_error > $limit && !($early && $stages)} {
            puts [format "%d port registers stay: the best tree net within 150 um, %s, would put them %.3f ns from the mean" \
                [llength $group] [$best getName] $best_error]
            continue
        }

        # A later ECO pass finds the names of earlier passes' buffers taken, some of them freed again.
        while {[$block findInst port_clock_$index] ne "NULL"} { incr index }
        set name port_clock_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $best
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lappend changed $best $net
        foreach pin $group {
            lappend changed [$pin getNet]
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "%s: %d registers, taps %s %.0f um away, %.3f ns expected from the mean" \
            $name [llength $group] [$best getName] [microns $best_distance] $best_error]
        incr moved [llength $group]

        # Delay stages
        # On the extracted wires of run r12 the detector port registers on the west edge arrived
        # 0.42 to 0.61 ns before the mean on every tree net within 150 um, since the tree is
        # balanced to the registers' mean and not to the ports'. Buffers of the smallest clock size
        # in use go one at a time between the tap and the group's buffer, until the group's mean
        # arrival comes within half a stage of the clock's mean. The new nets are timed without
        # wires here: the stages stand together at the group's center.
        if {$best_error > $limit || $early} {
            set group_arrival {{group} {
                expr {[tcl::mathop::+ 0.0 {*}[lmap pin $group { apply $::port_arrival $pin }]] / [llength $group]}
            }}
            set ::port_arrival $arrival
            set added 0
            while {$added < $stages} {
                set now [apply $group_arrival $group]
                if {$now >= $mean - $stage_delay / 2.0} break
                set stage [odb::dbInst_create $block $stage_master ${name}_delay_$added]
                set stage_net [odb::dbNet_create $block ${name}_delay_${added}_net]
                $stage_net setSigType CLOCK
                set input [[$buffer findITerm A] getNet]
                [$buffer findITerm A] disconnect
                [$stage findITerm A] connect $input
                [$stage findITerm X] connect $stage_net
                [$buffer findITerm A] connect $stage_net
                $stage setLocation $x $y
                $stage setPlacementStatus PLACED
                lappend changed $stage_net
                incr added
            }
            puts [format "%s: %d delay stages, group at %.3f ns against a mean of %.3f ns" \
                $name $added [apply $group_arrival $group] $mean]
        }
    }

    # Emptied leaves
    # A leaf whose every register has moved would leave a buffer that drives nothing, so the
    # buffer and its net go.
    set kept {}
    foreach net [lsort -unique $changed] {
        if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [[$net getFirstOutput] getInst]
            puts "[$driver getName] drives nothing and is removed"
            lappend kept [[[$driver findITerm A] getNet] getName]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        } else {
            lappend kept [$net getName]
        }
    }

    # Parasitics of the changed nets
    # Only these nets are estimated, so extracted wires elsewhere stay as read. OpenROAD 26Q2
    # crashes when it estimates one net in a session that has not run estimate_parasitics, so on
    # extracted wires the changed nets are timed without wires until they are extracted again.
    set kept [lsort -unique $kept]
    if {[est::have_estimated_parasitics]} {
        foreach name $kept {
            set net [sta::find_net $name]
            if {$net ne "NULL"} { est::estimate_parasitic_net $net }
        }
    } else {
        puts "[llength $kept] changed clock nets are timed without wires: no estimates in this session"
    }

    # Spread after the move
    set mean [apply $mean_arrival]
    set after [apply $spread $arrival $port_pins $mean 0.5]
    puts [format "clk: mean arrival %.3f ns after %d port registers moved" $mean $moved]
    puts [format "%-10s %-7s %9s %8s %8s %8s %9s" interface when registers min_ns mean_ns max_ns "> 0.5 ns"]
    foreach {interface row} $before {
        foreach when {before after} rows [list $before $after] {
            lassign [dict get $rows $interface] count low average high outside
            puts [format "%-10s %-7s %9d %8.3f %8.3f %8.3f %9d" $interface $when $count $low $average $high $outside]
        }
    }

    # Registers still outside the limit
    set remaining 0
    dict for {interface pins} $port_pins {
        foreach pin $pins {
            if {abs([apply $arrival $pin] - $mean) > $limit} { incr remaining }
        }
    }
    puts [format "port registers: %d still more than %.3f ns from the mean (%.1f s)" \
        $remaining $limit [expr {([clock milliseconds] - $started) / 1000.0}]]
    return $remaining
}
