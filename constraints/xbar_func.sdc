# Functional mode of xbar, in ps and fF

if {[info exists ::env(XBAR_REV)] && $::env(XBAR_REV) ne ""} {
    set revision $::env(XBAR_REV)
} else {
    set revision a
}
switch -- $revision {
    a {set clk_period 1219.5}
    b {set clk_period 1176.4}
    c {set clk_period 1136.3}
    default {error "XBAR_REV must be a, b or c, not '$revision'"}
}
set axi_period [expr {2 * $clk_period}]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# axi_clk is made outside the block from the core clock source, half its rate
# with rising edges aligned, so it is declared as generated from clk and the
# crossings between the two are timed as ordinary synchronous paths.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry a 10% derate
# in place of the 5% that covers the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan off
# scan_en only selects the scan input of every flop and opens every clock
# gate for shift, so it is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Receive ports, west edge
set rx_inputs [get_ports {rx?_valid rx?_flit}]
set rx_outputs [get_ports {rx?_credit_valid rx?_credit_vc}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $rx_inputs
set_input_delay {*}$core_clock -min 0 $rx_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $rx_outputs
set_output_delay {*}$core_clock -min 0 $rx_outputs

# Transmit ports, east edge
set tx_inputs [get_ports {tx?_credit_valid tx?_credit_vc}]
set tx_outputs [get_ports {tx?_valid tx?_flit}]
set_input_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $tx_inputs
set_input_delay {*}$core_clock -min 0 $tx_inputs
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $tx_outputs
set_output_delay {*}$core_clock -min 0 $tx_outputs

# AXI4-Lite slave, north edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_arprot axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$axi_clock -max [expr {0.45 * $axi_period}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [expr {0.45 * $axi_period}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max [expr {0.45 * $axi_period}] [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# Scan ports
# Chains 0 to 6 hold clk registers. Chain 7 starts with the axi_clk registers
# and ends, behind a lockup latch, with clk registers.
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $core_scan
set_input_delay {*}$core_clock -min 0 $core_scan
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$axi_clock -max [expr {0.40 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
