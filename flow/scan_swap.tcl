# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_en port or its net is missing"
}
set scan_enable [$scan_enable_port getNet]

# DFFHQNx1 to SDFHx1, and the larger plain flops that the floorplan repair may
# have picked to their own scan twins. The reset synchronizer flops
# (DFFASRHQNx1) have no scan twin and stay out of the chains.
set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set swapped 0
set left [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            dict incr left $master_name
        }
        continue
    }
    set scan_master [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops replaced by SDFH cells"
dict for {master_name count} $left {
    utl::info FLW 903 "Scan swap: $count $master_name left without scan"
}
