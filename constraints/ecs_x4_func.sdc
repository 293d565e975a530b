# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name core_clk -period 851 [get_ports clk]

# The AXI clock comes from the core clock's source outside the design, so
# both are one group and every aclk rise is timed against the clk rise beside
# it.
create_clock -name axi_clk -period 1702 -waveform {0 851} [get_ports aclk]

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
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# STATUS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 340 [get_ports {status_valid* status_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {status_valid* status_data*}]
set_output_delay {*}$core_outside -max 340 [get_ports status_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports status_ready*]

# CREDIT
set_input_delay {*}$core_outside -max 425 [get_ports credit_slot*]
set_input_delay {*}$core_outside -min 0 [get_ports credit_slot*]
set_output_delay {*}$core_outside -max 380 [get_ports {credit_valid* credit_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {credit_valid* credit_data*}]

# AXI4-LITE AND INTERRUPT
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 850 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 850 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS
# rst_n and aresetn are asynchronous at the pins and reach only the first
# stage of their two-flop synchronizers. Their delay is bounded to one core
# period so that assertion is seen at the next edge, and removal is left to
# the second stage, so the hold check goes.
set reset_ports [get_ports {rst_n aresetn}]
set_max_delay 851 -ignore_clock_latency -from $reset_ports -to [get_cells *u_sync*]
set_false_path -hold -from $reset_ports

# SCAN
# The scan ports only shift, with scan_en high, which this mode never has.
# Chains 0 to 31 are the slices' (eight each, on the core clock), chain 32 is
# the top's core-clock chain and chain 33 its AXI-clock chain. Every scan
# port gets a zero delay on the clock of its chain, so that every port is
# known, and their paths are excluded.
set core_chains {}
for {set chain 0} {$chain < 33} {incr chain} { lappend core_chains $chain }
set_input_delay {*}$core_outside 0 [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set_output_delay {*}$core_outside 0 [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$axi_outside 0 [get_ports {scan_in[33]}]
set_output_delay {*}$axi_outside 0 [get_ports {scan_out[33]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
