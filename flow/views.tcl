# Hand-off views of the final database, one view per session as FLOW_VIEW names it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set views $build/views
set view $::env(FLOW_VIEW)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
file mkdir $views

# Kit timing views
# The flow's Liberty files (flow/libs.tcl), loaded here only for the corners a view asks for. With
# slow and fast both loaded, write_timing_model gave the fast model the slow clock-to-output and
# lost the hold arcs, so each model comes from a session with its corner alone.
set corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc load_corners {corners} {
    set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
    set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::corner_files $corner] suffix sram_suffix
        read_liberty -corner $corner $cells/sg13g2_stdcell_$suffix.lib
        read_liberty -corner $corner $srams/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_suffix.lib
        read_liberty -corner $corner $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
    }
}

# SDC reading that stops on any warning, as the flow's stages read it
proc read_constraints {mode} {
    set ::clock_tree_built 1
    utl::redirectStringBegin
    set failed [catch {read_sdc $::env(FLOW_ROOT)/constraints/popa_fdp.$mode.sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} { error $message }
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $log line]} { error "constraints: $line" }
}

# Extraction
# The kit has one rule set, its nominal interconnect (the kit's own flow applies it to its nominal
# corners), so the SPEF and both timing models carry nominal wires. write_spef writes nothing when
# no wire was extracted, and an unrouted database is an error. FLOW_UNROUTED=1 lets the timing
# models of a placed copy go out without wires, which we use only to try the views early.
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    file delete $spef
    write_spef $spef
    if {[file exists $spef] && [file size $spef] > 0} { return 1 }
    if {[info exists ::env(FLOW_UNROUTED)] && $::env(FLOW_UNROUTED)} {
        puts "views: no routed wires, FLOW_UNROUTED set, timing without wire parasitics"
        return 0
    }
    error "no routed wire was extracted from final.odb"
}

# A view is written beside its name and takes the name only when it has content.
proc publish {file} {
    if {![file exists $file.partial] || [file size $file.partial] == 0} { error "[file tail $file] came out empty" }
    file rename -force $file.partial $file
    puts "views: wrote $file"
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Edges of the die outline as {x1 y1 x2 y2} in database units
proc die_edges {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [list [[$points get $i] getX] [[$points get $i] getY]]
        if {$point ne [lindex $outline 0]} { lappend outline $point }
    }
    lmap from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] { concat $from $to }
}

switch $view {
    lef {
        read_db $build/final.odb
        set file $views/popa_fdp.lef
        write_abstract_lef -bloat_occupied_layers $file.partial

        # Obstructions
        # The writer obstructs every layer over the whole bounding box, TopMetal2 and the notch
        # included, because the outline's cut-out counts as a shape on each layer. We replace its
        # obstructions with the L itself on Metal1 to Metal5, and an OVERLAP outline so that the
        # chip can put the readout block in the notch. TopMetal1 keeps only the supply pins, and
        # TopMetal2 stays free for the chip.
        set edges [die_edges]
        set heights [lsort -integer -unique [lmap edge $edges { lindex $edge 1 }]]
        set rects {}
        foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
            set crossings {}
            foreach edge $edges {
                lassign $edge x1 y1 x2 y2
                if {$x1 == $x2 && min($y1, $y2) <= $bottom && max($y1, $y2) >= $top} { lappend crossings $x1 }
            }
            foreach {left right} [lsort -integer $crossings] {
                lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" \
                    [microns $left] [microns $bottom] [microns $right] [microns $top]]
            }
        }
        set obstructions [list "  OBS"]
        foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5} {
            lappend obstructions "    LAYER $layer ;" {*}$rects
        }
        lappend obstructions "  END" "END popa_fdp" "END LIBRARY"

        set in [open $file.partial]
        set text [read $in]
        close $in
        set cut [string first "\n  OBS\n" $text]
        if {$cut < 0} { error "write_abstract_lef wrote no obstructions section" }
        set text "[string range $text 0 $cut][join $obstructions \n]\n"

        # Supply pins on TopMetal1 alone
        foreach supply {VDD VSS} {
            if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body]} { error "the LEF has no $supply pin" }
            set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
            if {$layers ne {{LAYER TopMetal1}}} { error "$supply pins are on $layers, not TopMetal1 alone" }
        }

        set out [open $file.partial w]
        puts -nonewline $out $text
        close $out
        publish $file
    }

    lib {
        set corner $::env(FLOW_CORNER)
        load_corners $corner
        read_db $build/final.odb

        # Constraints without the driving cell
        # write_timing_model adds the SDC's input driver to every arc from a port, clk's too, and
        # neither set_input_transition nor set_drive afterwards takes it out. We skip
        # set_driving_cell while the SDC is read, so the ports see an ideal edge.
        proc set_driving_cell {args} {}
        read_constraints func

        # Extracted wires
        # Each model extracts for itself, so that the views can be made side by side.
        set spef $views/popa_fdp_$corner.spef.partial
        if {[extract_wires $spef]} {
            read_spef $spef
            file delete $spef
        }

        set name popa_fdp_[lindex [dict get $corner_files $corner] 0]
        set file $views/$name.lib
        write_timing_model -library_name $name -cell_name popa_fdp $file.partial

        # Supply pins
        # The model lists VDD and VSS as plain inputs. We make them supply pins at the corner's
        # voltage, so that the model's signal pins are the LEF's.
        set in [open $file.partial]
        set text [read $in]
        close $in
        if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text line voltage]} { error "$name.lib has no nom_voltage" }
        set text [string map [list $line "$line\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $text]
        foreach {supply type} {VDD primary_power VSS primary_ground} {
            set pin "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : \"$supply\";\n    \}"
            if {![regsub [format {pin\("%s"\) \{[^\}]*\}} $supply] $text $pin text]} { error "$name.lib has no $supply pin" }
        }
        set out [open $file.partial w]
        puts -nonewline $out $text
        close $out
        publish $file
    }

    netlist {
        read_db $build/final.odb

        # Cells without a signal pin (filler) stay out of the logic netlist and in the one with
        # supplies, which matches the layout.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] in {POWER GROUND} ? [continue] : $pin} }]
                if {![llength $signals]} { lappend physical [$master getName] }
            }
        }
        puts "views: left out of popa_fdp.v: $physical"
        write_verilog -remove_cells $physical $views/popa_fdp.v.partial
        write_verilog -include_pwr_gnd $views/popa_fdp_pwr.v.partial
        publish $views/popa_fdp.v
        publish $views/popa_fdp_pwr.v
    }

    spef {
        read_db $build/final.odb
        extract_wires $views/popa_fdp.spef.partial
        publish $views/popa_fdp.spef
    }

    sdc {
        # Written rather than copied: the SDC files source a script of this machine to place the
        # port budgets, and write_sdc gives the customer the resolved commands.
        set mode $::env(FLOW_MODE)
        load_corners {slow fast}
        read_db $build/final.odb
        read_constraints $mode
        write_sdc -no_timestamp -digits 4 $views/popa_fdp.$mode.sdc.partial
        publish $views/popa_fdp.$mode.sdc
    }

    pins {
        read_db $build/final.odb
        set block [ord::get_db_block]

        # Edges
        # The notch edge is the outline's one vertical edge inside the bounding box, the top edge
        # its highest horizontal one.
        set die [$block getDieArea]
        set notch {}
        foreach edge [die_edges] {
            lassign $edge x1 y1 x2 y2
            if {$x1 == $x2 && $x1 > [$die xMin] && $x1 < [$die xMax]} { lappend notch [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] }
        }
        if {[llength $notch] != 1} { error "expected one notch edge in the outline, found [llength $notch]" }
        lassign [lindex $notch 0] notch_x notch_bottom notch_top

        # Pins on each edge
        set found {notch {} top {}}
        foreach term [$block getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set place [list [$term getName] [[$box getTechLayer] getName] $center_x $center_y]
                    if {[$box xMax] == $notch_x && $center_y > $notch_bottom && $center_y < $notch_top} {
                        dict lappend found notch [linsert $place 0 $center_y]
                    } elseif {[$box yMax] == [$die yMax]} {
                        dict lappend found top [linsert $place 0 $center_x]
                    }
                }
            }
        }

        # Order as the floorplan gives it
        set expected [dict create \
            notch [concat [bus det_data 32] det_valid det_last det_ready] \
            top [concat clk rst_n res_ready res_valid res_last [bus res_data 32]]]
        set lines [list "# edge pin layer x_um y_um"]
        foreach edge {notch top} {
            set placed [lsort -integer -index 0 [dict get $found $edge]]
            set names [lmap place $placed { lindex $place 1 }]
            set missing [lmap name [dict get $expected $edge] { expr {$name in $names ? [continue] : $name} }]
            set extra [lmap name $names { expr {$name in [dict get $expected $edge] ? [continue] : $name} }]
            if {[llength $missing]} { error "not on the $edge edge: $missing" }
            if {[llength $extra]} { error "on the $edge edge but not expected there: $extra" }
            if {$names ne [dict get $expected $edge]} { error "the $edge edge's pins are out of order: $names" }
            foreach place $placed {
                lassign $place along name layer x y
                lappend lines [format "%-6s %-16s %s %9.2f %9.2f" $edge $name $layer [microns $x] [microns $y]]
            }
        }

        set file $views/popa_fdp_pin_order.txt
        set out [open $file.partial w]
        puts $out [join $lines \n]
        close $out
        publish $file
    }

    default { error "unknown view $view" }
}
