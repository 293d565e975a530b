# Times in ps, capacitances in fF.

# CLOCKS
# The tester's 100 MHz clock reaches clk through the top.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# PORTS AND SCAN CHAINS
# Every other input and output, the eight chains' ends among them, gets the
# tester's budget through the top.
set shift_inputs [get_ports {rst quiesce sweep sweep_addr* phase* enable delta_v* reg_req reg_write reg_addr* reg_wdata*
  strobe status_valid status_data* scan_in*}]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 $shift_outputs
set_output_delay {*}$scan_outside -min 0 $shift_outputs
