# Times in ps, capacitances in fF.

# CLOCKS
# The tester drives both clock pins at 100 MHz with aligned edges.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
# The SRAM macros stand inside the slices, whose timing models carry their
# derate, so the top derates every cell and net alike.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core_outside [at_mean_arrival scan_clk]
set core_inputs [get_ports {status_valid* status_data* credit_slot*}]
set core_outputs [get_ports {status_ready* credit_valid* credit_data*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-LITE AND INTERRUPT
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set axi_outside [at_mean_arrival scan_aclk]
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN CHAINS
# Chains 0 to 31 pass to the slices (chain 8p + c is chain c of u_slice[p]),
# chain 32 holds the top's core-clock flops and chain 33 its AXI-clock flops.
# Only chain 33 shifts on aclk.
set core_chains {}
for {set chain 0} {$chain < 33} {incr chain} { lappend core_chains $chain }
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$axi_outside -max 4000 [get_ports {scan_in[33]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$axi_outside -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[33]}]

# RESETS
# rst_n and aresetn are asynchronous at the pins and reach only the first
# stage of their two-flop synchronizers. Their delay is bounded to one core
# period, as in functional mode, and removal is left to the second stage, so
# the hold check goes.
set reset_ports [get_ports {rst_n aresetn}]
set_max_delay 851 -ignore_clock_latency -from $reset_ports -to [get_cells *u_sync*]
set_false_path -hold -from $reset_ports
