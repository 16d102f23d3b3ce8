# Kit views, corners and parasitics estimates shared by every stage
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build $::env(FLOW_BUILD)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Corners
# Cells take the platform's Liberty and SRAMs the kit's, as sign-off does. The kit's cell views
# are a newer release, and timed with them the extracted setup slack of run r2 read 0.54 ns
# better than sign-off's. The platform's copy of the 256x64 view gives DOUT a capacitance limit
# of 6.4e-14 pF, which stops repair_design.
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
    read_liberty -corner $corner $sram_views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
    read_liberty -corner $corner $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
}

proc read_views {} {
    global platform sram_views
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
    read_lef $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
}

# Parasitics estimates
# Sign-off times the slow corner with 12% more wire capacitance than nominal and the fast corner
# with 12% less, so each corner's estimates are scaled the same way.
set capacitance_scale {slow 1.12 fast 0.88}

proc set_parasitics_estimates {} {
    dict for {corner scale} $::capacitance_scale {
        # Per-layer figures from the kit's platform correlation
        foreach {layer resistance capacitance} {
            Metal1 8.54576E-03 1e-10
            Metal2 2.53519E-03 1.69121E-04
            Metal3 1.54329E-03 1.82832E-04
            Metal4 6.31424E-04 1.66454E-04
            Metal5 6.84051E-04 8.57431E-05
        } {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }

        # The platform gives cuts a tenth of the technology's resistance, which sign-off's
        # extraction uses, so the cuts take the technology's figures (kilohm per cut)
        foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

set signal_layers Metal2-Metal5

# Extraction of the routed wires
# Each cut layer gets its resistance in ohms before extraction, the figures that sign-off's
# extraction uses.
proc extract_routed {spef} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef
    read_corner_spefs $spef
}

# Nominal SPEF read at both corners, its capacitance unit scaled for each
proc read_corner_spefs {spef} {
    dict for {corner scale} $::capacitance_scale {
        set input [open $spef]
        set output [open $spef.$corner w]
        set scaled 0
        while {[gets $input line] >= 0} {
            if {$line eq "*C_UNIT 1 PF"} {
                set line "*C_UNIT $scale PF"
                set scaled 1
            }
            puts $output $line
            if {[string match *NAME_MAP* $line]} break
        }
        if {!$scaled} { error "$spef has no *C_UNIT 1 PF line in its header" }
        fcopy $input $output
        close $input
        close $output
        read_spef -corner $corner $spef.$corner
    }
}

# SDC reading that stops on any warning, such as a name that matches nothing
proc read_constraints {mode} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(FLOW_ROOT)/constraints/popa_fdp.$mode.sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} { error $message }
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $log line]} { error "constraints: $line" }
}

proc snap {value grid {method round}} {
    expr {double([tcl::mathfunc::$method [expr {$value / $grid}]]) * $grid}
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# SRAM instances by the names of the floorplan. The accumulator SRAMs are the even and odd
# SRAMs of the two banks (u_acc0 and u_acc1 hold buffer A).
set sram_instances {
    u_acc0 u_bank_a/u_sram_even/*
    u_acc1 u_bank_a/u_sram_odd/*
    u_acc2 u_bank_b/u_sram_even/*
    u_acc3 u_bank_b/u_sram_odd/*
    u_res */u_res/*
    u_tbl */u_tbl/*
}

proc find_macro {name} {
    set pattern [dict get $::sram_instances $name]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one SRAM for $name ($pattern), found [llength $found]" }
    return [lindex $found 0]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Boxes of the fit-cluster region in database units
proc cluster_boxes {} {
    lmap box [[[ord::get_db_block] findRegion fit_cluster] getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc inside {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return 1 }
    }
    return 0
}

# Buffer chains from timing repair
# repair_timing can string a dozen or more rebuffer cells one after another on one net and then
# fail on that path (16 of them cost 1.7 ns in one run). A rebuffer cell whose only load is
# another rebuffer cell is a pure delay, so we remove it. remove_buffers with
# no names would strip every buffer, the clock tree too, so it runs only on a list, and the
# cells go in as objects because names with escaped brackets match nothing as patterns.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
        set loads [lmap pin [[[$inst findITerm X] getNet] getITerms] { expr {[$pin isOutputSignal] ? [continue] : $pin} }]
        if {[llength $loads] == 1 && [string match rebuffer* [lindex [split [[[lindex $loads 0] getInst] getName] /] end]]} {
            lappend chained [$inst getName]
        }
    }
    puts "buffer chains: [llength $chained] rebuffer cells removed"
    if {[llength $chained]} { remove_buffers {*}[lmap name $chained { sta::find_instance $name }] }
}

proc is_buffer {master} {
    regexp {^sg13g2_(buf|tie|antenna|fill|decap)} [$master getName]
}

# Standard-cell count and area for each top-level unit, and for each unit of the fit engine
proc report_units {file} {
    array set cells {}
    array set area {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_buffer $master]} continue
        set path [split [$inst getName] /]
        set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
        if {$unit eq "u_fit" && [llength $path] > 2} { set unit u_fit/[lindex $path 1] }
        if {![info exists cells($unit)]} { set cells($unit) 0; set area($unit) 0.0 }
        incr cells($unit)
        set area($unit) [expr {$area($unit) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set out [open $file w]
    puts $out [format "%-24s %8s %12s" unit cells area_um2]
    set total_cells 0
    set total_area 0.0
    foreach unit [lsort [array names cells]] {
        puts $out [format "%-24s %8d %12.0f" $unit $cells($unit) $area($unit)]
        incr total_cells $cells($unit)
        set total_area [expr {$total_area + $area($unit)}]
    }
    puts $out [format "%-24s %8d %12.0f" total $total_cells $total_area]
    close $out
    puts [exec cat $file]
}

# Scan twin of each flop that synthesis may use
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc polygon_area {points} {
    set area 0.0
    set count [expr {[llength $points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]]
                        - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
    }
    expr {abs($area) / 2}
}

# Unit of a pin: its top-level instance, or the fit engine's sub-unit
proc unit_of {name} {
    set path [split $name /]
    if {[llength $path] < 3 && [lindex $path 0] ne "u_fit"} {
        return [expr {[llength $path] == 1 ? "(port)" : "(top)"}]
    }
    if {[lindex $path 0] eq "u_fit" && [llength $path] > 2} { return u_fit/[lindex $path 1] }
    return [lindex $path 0]
}

# Failing setup endpoints at the slow corner, grouped by unit, with each unit's worst path
proc report_paths_by_unit {file} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
    array set count {}
    array set total {}
    array set worst {}
    foreach end $ends {
        set unit [unit_of [get_full_name [get_property $end endpoint]]]
        if {![info exists count($unit)]} {
            set count($unit) 0
            set total($unit) 0.0
            set worst($unit) $end
        }
        incr count($unit)
        set total($unit) [expr {$total($unit) + [get_property $end slack]}]
    }
    set ranked [lsort -real -index 0 [lmap unit [array names worst] { list [get_property $worst($unit) slack] $unit }]]
    set out [open $file w]
    puts $out [format "%-20s %9s %10s %12s  %s" unit endpoints worst_ns total_ns "worst path"]
    foreach item $ranked {
        lassign $item slack unit
        set end $worst($unit)
        puts $out [format "%-20s %9d %10.3f %12.3f  %s -> %s" $unit $count($unit) $slack $total($unit) \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $out
    puts [exec cat $file]
    utl::redirectFileAppendBegin $file
    foreach item $ranked { sta::report_path_end $worst([lindex $item 1]) }
    utl::redirectFileEnd
}

# Electrical repair with the test controls free
# Both modes hold scan_mode constant by case analysis, and repair_design leaves constant nets
# alone. On run r5 the port then drove the SCE pins of all 384 clock gates unbuffered, with
# 10.2 ns of slew on the extracted wires, which sign-off's electrical check counts in every mode.
# The case analysis is lifted for the repair and set again before timing repair.
proc repair_design_all {} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -verbose
    set_case_analysis 0 [get_ports scan_mode]
}
