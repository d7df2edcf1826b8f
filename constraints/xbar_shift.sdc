# Scan shift mode of xbar, in ps and fF

set shift_period 10000.0

# Shift clocks
# The tester drives clk and axi_clk at the same 100 MHz with aligned edges,
# so in shift both are plain clocks on their own ports. Chain 7 passes from
# axi_clk to clk registers through a lockup latch.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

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

# Scan on
# scan_en is held high for the whole shift, which selects the scan input of
# every flop and keeps every clock gate open. The case analysis goes on the
# scan flops' SE pins and not on the port. In the platform Liberty of ICGx1,
# SE=1 makes a conditional CLK to GCLK arc true, and the timer then disables
# the unconditional arc that carries the rising edge, so every register behind
# a clock gate would have no clock. The gates still see scan_en on their SE pin.
set scan_flops [get_cells -hierarchical -filter "ref_name=~SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name==SE"]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]
set budget [expr {0.40 * $shift_period}]

# Ports on clk
set core_inputs [get_ports {rx?_valid rx?_flit tx?_credit_valid tx?_credit_vc rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rx?_credit_valid rx?_credit_vc tx?_valid tx?_flit scan_out[*]}]
set_input_delay {*}$core_clock -max $budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports on axi_clk
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_arprot axi_rready axi_rst_n scan_in[7]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay {*}$axi_clock -max $budget $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $budget $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
