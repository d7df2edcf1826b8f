# axi_clk aligned with clk

# The two clocks come from one source outside the block with rising edges
# aligned, and every path between them is synchronous. The tree builder
# balances each clock alone, so the small axi_clk tree comes out about 300 ps
# ahead of clk. A chain of buffers at the axi_clk pin brings its registers to
# the mean arrival of the clk registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/xbar_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_clock_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set axi_pin [[ord::get_db_block] findBTerm axi_clk]
lassign [$axi_pin getFirstPinLocation] found pin_x pin_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_top [[[ord::get_db_block] getCoreArea] yMax]

set target [mean_clock_arrival clk]
for {set stage 0} {$stage < 40} {incr stage} {
    set arrival [mean_clock_arrival axi_clk]
    puts [format "axi_clk alignment: stage %d, axi_clk %.1f ps, clk %.1f ps" $stage $arrival $target]
    if {$arrival > $target - 12.0} {
        break
    }
    set x [expr {$pin_x / double($dbu)}]
    set y [expr {($core_top - ($stage % 4 + 1) * 1080) / double($dbu)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net axi_clk -location [list $x $y] \
        -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay_net
    estimate_parasitics -placement
}
