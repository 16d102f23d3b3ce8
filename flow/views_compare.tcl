# Port timing of the Liberty models against the block's own, one corner, side and case a session
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set views $build/views
set corner $::env(FLOW_CORNER)
set side $::env(FLOW_SIDE)
set case [expr {[info exists ::env(FLOW_COMPARE_CASE)] ? $::env(FLOW_COMPARE_CASE) : "budgets"}]
if {$case ni {budgets mean ideal nominal}} { error "FLOW_COMPARE_CASE is budgets, mean, ideal or nominal, not $case" }
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set folder $build/views_compare
set name ${corner}_$case
if {[info exists ::env(FLOW_COMPARE_LOAD)]} { append name _load$::env(FLOW_COMPARE_LOAD) }
file mkdir $folder

# Timing views of the corner alone, as the models were written
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib

switch $side {
    block {
        read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
        read_liberty -corner $corner $sram_views/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
        read_db $build/final.odb
        read_spef $build/final.spef.$corner
    }

    model {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $views/popa_fdp.lef
        read_liberty -corner $corner $views/popa_fdp_$suffix.lib

        # Wrapper
        # One instance of the macro whose pins are the chip's ports of the same names, so that the
        # block's SDC applies unchanged.
        set widths {}
        set directions {}
        foreach term [[[ord::get_db] findMaster popa_fdp] getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set port [$term getName]
            set bit -1
            regexp {^(.+)\[(\d+)\]$} $port -> port bit
            dict set directions $port [string tolower [$term getIoType]]
            dict set widths $port [expr {max($bit + 1, [dict exists $widths $port] ? [dict get $widths $port] : 0)}]
        }
        set lines [list "module popa_fdp_chip ([join [dict keys $widths] {, }]);"]
        dict for {port width} $widths {
            set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
            lappend lines "  [dict get $directions $port] $range$port;"
        }
        set connections [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }]
        lappend lines "  popa_fdp u_block ([join $connections {, }]);" "endmodule"
        set out [open $folder/chip_$name.v w]
        puts $out [join $lines \n]
        close $out
        read_verilog $folder/chip_$name.v
        link_design popa_fdp_chip
    }

    default { error "FLOW_SIDE is block or model, not $side" }
}

# Cases
# budgets: the SDC as it is. mean: every budget counts from the clock's edge moved by the mean
# arrival, instead of from one register near the mean. ideal: as mean, without driving cells, as
# the models were written. nominal: as ideal, without derates. Each case differs from the one
# before in one respect, so the steps between them split the model's difference by cause.
set sdc $::env(FLOW_ROOT)/constraints/popa_fdp.func.sdc
if {$case ne "budgets"} {
    set in [open $sdc]
    set text [read $in]
    close $in
    if {![regsub -all {\[at_mean_arrival (\S+)\]} $text {[list -clock \1]} text]} { error "the SDC has no at_mean_arrival" }
    set sdc $folder/func_${side}_$name.sdc
    set out [open $sdc w]
    puts -nonewline $out $text
    close $out
}
if {$case in {ideal nominal}} {
    proc set_driving_cell {args} {}
}

# Constraints of the functional mode, stopping on any warning as the flow does
set ::clock_tree_built 1
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} { error $message }
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $log line]} { error "constraints: $line" }

# Output loads
# FLOW_COMPARE_LOAD (pF) replaces the SDC's loads on every output, to see how the models follow the load.
if {[info exists ::env(FLOW_COMPARE_LOAD)]} {
    set_load $::env(FLOW_COMPARE_LOAD) [all_outputs]
}

# Derates off in the nominal case
if {$case eq "nominal"} {
    foreach edge {-early -late} {
        set_timing_derate $edge -cell_delay 1.0
        set_timing_derate $edge -net_delay 1.0
    }
}

# Budgets at the macro's clock pins
# The model cannot see the block's registers, so its session moves every port delay by the
# block's mean clock arrival: inputs later, outputs earlier. The block's session does the same in
# every case but budgets.
set block {}
if {$side eq "block"} {
    set means [dict create clk [mean_clock_arrival clk] cmd_clk [mean_clock_arrival cmd_clk]]
} else {
    set in [open $folder/block_$name.txt]
    set means {}
    foreach line [split [read $in] \n] {
        if {[regexp {^mean (\S+) (\S+)$} $line -> clock value]} { dict set means $clock $value }
        if {[regexp {^(\S+ \S+ \S+) (\S+) (\S+)$} $line -> key slack port]} { dict set block $key [list $slack $port] }
    }
    close $in
    if {[dict size $means] != 2} { error "block_$name.txt gives no mean arrival of both clocks" }
}
if {$side eq "model" || $case ne "budgets"} {
    write_sdc -no_timestamp $folder/moved_${side}_$name.sdc
    set in [open $folder/moved_${side}_$name.sdc]
    set moved 0
    foreach line [split [read $in] \n] {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> kind value clock rest]} continue
        if {[string match *-reference_pin* $rest]} { error "a port delay still counts from a register: $line" }
        set mean [dict get $means $clock]
        set value [expr {$kind eq "input" ? $value + $mean : $value - $mean}]
        eval [list set_${kind}_delay $value -clock $clock] [string map {-add_delay {}} $rest]
        incr moved
    }
    close $in
    if {!$moved} { error "no port delay to move" }
    puts "$side: $moved port delays moved by the mean arrival"
}

# Worst slack of each group's inputs and outputs
set groups {
    detector {det_data[*] det_valid det_last} {det_ready}
    result {res_ready} {res_data[*] res_valid res_last}
    command {cmd_rx_data[*] cmd_rx_first cmd_rx_valid cmd_tx_ready} {cmd_rx_ready cmd_tx_data[*] cmd_tx_first cmd_tx_valid}
}

proc worst {delay direction ports} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from [get_ports $ports] -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path $from $ports" }
    set path [lindex $paths 0]
    set port [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    list [get_property $path slack] [get_full_name $port]
}

set lines {}
dict for {clock mean} $means {
    lappend lines [format "mean %s %.4f" $clock $mean]
}
foreach {group inputs outputs} $groups {
    foreach direction {input output} ports [list $inputs $outputs] {
        foreach {check delay} {setup max hold min} {
            lassign [worst $delay $direction $ports] slack port
            lappend lines [format "%s %s %s %.4f %s" $group $direction $check $slack $port]
        }
    }
}
set out [open $folder/${side}_$name.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

# Table against the block
# Differences under 1 ps are rounding: the kit's SRAM views give their tables to 0.1 ps and the
# models theirs to 0.01 ps. Larger ones are marked and explained in doc/integration.rst.
if {$side eq "model"} {
    set table {}
    foreach line $lines {
        if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group direction check slack port]} continue
        set key "$group $direction $check"
        if {![dict exists $block $key]} { error "block_$name.txt has no $key" }
        lassign [dict get $block $key] block_slack block_port
        set difference [expr {$slack - $block_slack}]
        lappend table [format "%-5s %-8s %-9s %-7s %-6s %9.3f %9.3f %+8.3f  %-7s %s" $corner $case $group $direction \
            $check $block_slack $slack $difference [expr {abs($difference) > 0.001 ? "differs" : "agrees"}] \
            [expr {$block_port eq $port ? $port : "$block_port / $port"}]]
    }
    set out [open $folder/table_$name.txt w]
    puts $out [join $table \n]
    close $out
    puts [join $table \n]
}
