# Constraint checks on the stitched design, in the mode named by FLOW_MODE
source $::env(FLOW_DIR)/libs.tcl
read_db $build/stitch.odb
set mode $::env(FLOW_MODE)
read_constraints $mode
set_parasitics_estimates
estimate_parasitics -placement

# Unclocked registers, unconstrained endpoints, loops and missing port delays all stop CI.
# A set_max_delay bounds the asynchronous resets, and the scan ports in functional mode, in
# place of a port delay. The scan input of each chain's first flop then has no arrival in
# functional mode, and shift mode times it.
set bounded {cmd_rst_n rst_n}
if {$mode eq "func"} {
    foreach bit {0 1 2 3 4 5 6 7} { lappend bounded "scan_in\[$bit\]" "scan_out\[$bit\]" }
}
utl::redirectStringBegin
check_setup -verbose
set log [utl::redirectStringEnd]
puts $log
set problems {}
set finding ""
foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
        lappend problems $finding
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [string match "*missing set_*_delay*" $finding] && $name in $bounded} {
        continue
    } elseif {[regexp {^\s+(\S+)/SCD$} $line] && [string match "*unconstrained endpoints*" $finding] && $mode eq "func"} {
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend problems "  $name"
    }
}
set problems [lsearch -all -inline -not $problems "*missing set_*_delay*"]
if {$mode eq "func"} { set problems [lsearch -all -inline -not $problems "*unconstrained endpoints*"] }
if {[llength $problems]} { error "$mode: [join [lrange $problems 0 5] { }]" }
puts "$mode constraints: clean"
