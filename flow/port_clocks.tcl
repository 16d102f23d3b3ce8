# Clock arrival at the port registers, against every register of the same clock
# Usage: FLOW_PORT_DB=<odb> [FLOW_PORT_SPEF=<spef>] openroad -no_init -exit flow/port_clocks.tcl
# Writes $build/reports/port_clocks.txt and stops with an error when a figure cannot be measured.
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(FLOW_PORT_DB)
if {[info exists ::env(FLOW_PORT_SPEF)]} {
    read_corner_spefs $::env(FLOW_PORT_SPEF)
} else {
    set_parasitics_estimates
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func

# Interfaces and their clocks
set interfaces {
    detector clk {det_data[*] det_valid det_last det_ready}
    result clk {res_data[*] res_valid res_last res_ready}
    command cmd_clk {cmd_rx_data[*] cmd_rx_first cmd_rx_valid cmd_rx_ready cmd_tx_data[*] cmd_tx_first cmd_tx_valid cmd_tx_ready}
}

proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

# The SRAMs' tied BIST clock pins carry no clock
proc clocked {pin} {
    expr {[llength [get_property $pin clocks]] > 0}
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# A built tree drives at most eight loads from each clock port, the kit's fanout limit
foreach clock {clk cmd_clk} {
    set loads [llength [[[ord::get_db_block] findNet $clock] getITerms]]
    if {$loads > 8} { error "no clock tree at $clock: the port drives $loads pins" }
}

# Registers of each clock
array set all_arrivals {}
foreach clock {clk cmd_clk} {
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input && is_clock"]
    if {![llength $pins]} { error "no register of $clock" }
    set all_arrivals($clock) [lmap pin $pins { expr {[clocked $pin] ? [clock_arrival $pin] : [continue]} }]
}

# Port registers
set out [open $build/reports/port_clocks.txt w]
puts $out [format "%-10s %-8s %9s %9s %9s %9s %9s" interface clock registers min_ns mean_ns max_ns spread_ns]
foreach {interface clock ports} $interfaces {
    set registers {}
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
            lappend registers [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} { error "no register at the $interface ports" }
    set arrivals {}
    foreach name $registers {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock"] {
            if {[clocked $pin]} { lappend arrivals [clock_arrival $pin] }
        }
    }
    lassign [spread $arrivals] low mean high
    if {$high <= 0.0} { error "clocks at the $interface registers are ideal" }
    puts $out [format "%-10s %-8s %9d %9.3f %9.3f %9.3f %9.3f" $interface $clock [llength $registers] $low $mean $high [expr {$high - $low}]]
}
foreach clock {clk cmd_clk} {
    lassign [spread $all_arrivals($clock)] low mean high
    puts $out [format "%-10s %-8s %9d %9.3f %9.3f %9.3f %9.3f" (all) $clock [llength $all_arrivals($clock)] $low $mean $high [expr {$high - $low}]]
}

# Groups of clk sinks
# SRAM clock pins, the register file, the execution units and the rest, each against the mean
# of every clk register
set groups {sram regfile execution rest}
foreach group $groups { set group_arrivals($group) {} }
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend group_arrivals(sram) [clock_arrival [get_pins [$inst getName]/A_CLK]] }
}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input && is_clock"] {
    if {![clocked $pin]} continue
    set name [get_full_name $pin]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    } elseif {[string match u_fit/u_regfile/* $name]} {
        set group regfile
    } elseif {[regexp {^u_fit/u_(fma|mul|operand)/} $name]} {
        set group execution
    } else {
        set group rest
    }
    lappend group_arrivals($group) [clock_arrival $pin]
}
lassign [spread $all_arrivals(clk)] low clk_mean high
puts $out ""
puts $out [format "%-10s %-8s %9s %9s %9s %9s %9s %9s" group clock pins min_ns mean_ns max_ns spread_ns offset_ns]
foreach group $groups {
    if {![llength $group_arrivals($group)]} { error "no clk sink in the group $group" }
    lassign [spread $group_arrivals($group)] low mean high
    set offset [expr {abs($low - $clk_mean) > abs($high - $clk_mean) ? $low - $clk_mean : $high - $clk_mean}]
    puts $out [format "%-10s %-8s %9d %9.3f %9.3f %9.3f %9.3f %9.3f" $group clk [llength $group_arrivals($group)] $low $mean $high [expr {$high - $low}] $offset]
}
close $out
puts [exec cat $build/reports/port_clocks.txt]
