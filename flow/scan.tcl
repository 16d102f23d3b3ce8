# Scan flops and scan enable; the chains are stitched after global placement
source $::env(FLOW_DIR)/libs.tcl
read_db $build/floorplan.odb
set ::scan_enable_free 1
read_constraints func

# Scan flops
# scan_replace runs before the power grid, since on this kit it crashes once the grid exists.
scan_replace

set block [ord::get_db_block]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $name]} { incr plain }
    if {[lsearch -exact [dict values $scan_twins] $name] >= 0} { incr scan }
}
if {$plain} { error "$plain flops were not replaced" }
puts "scan flops: $scan"

# Scan enable
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { $pin connect $enable }
}

write_db $build/scan.odb
