set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set build_dir $::env(BUILD_DIR)

source $flow_dir/libraries.tcl
read_db $build_dir/1_floorplan.odb

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name, with the enable on scan_en.
# The scan inputs stay open until the chains are stitched after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $name]} continue
    set scan_master [$db findMaster [dict get $scan_flop_map $name]]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
