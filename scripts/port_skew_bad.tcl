# Copy of a clock-tree database with a delay line in front of one port register's clock pin

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stages 8

# The first receive input register found
set register NULL
foreach inst [$block getInsts] {
    if {[string match *u_rx.in_flit_q* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    error "no receive input register found"
}

# Buffers placed on the register, each driving the next
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$register getLocation]
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master "skew_delay_$stage"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "skew_delay_net_$stage"]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "$stages buffers in front of [$register getName]/CLK"

write_db $::env(BAD_ODB)
