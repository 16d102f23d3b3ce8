# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 grids over the SRAMs
source $::env(FLOW_DIR)/libs.tcl
read_db $build/scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# Metal1 rails are fed by via stacks from vertical TopMetal1 straps, which are also the block's
# supply pins. Metal5 stays free over the logic because it runs the same way as Metal1.
set strap_width 3.2
set strap_pitch 100.32
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Horizontal Metal5 stripes cross the vertical Metal4 supply pins (VDD!, VDDARRAY!, VSS!) of
# every SRAM in R0 or MX, and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -voltage_domains Core -orient {R0 MX} -grid_over_boundary \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on its net
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$pin getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} { error "unconnected supply pins: [lrange $unconnected 0 9]" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/pdn.odb
