# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name core_clk -period 851 [get_ports clk]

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
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# CONTROL, REGISTER BUS AND STROBE
# Each comes from a register of the top in the lower-left strip, up to about
# 400 um of channel away.
set control_inputs [get_ports {rst quiesce sweep sweep_addr* phase* enable delta_v* reg_req reg_write reg_addr* reg_wdata* strobe}]
set_input_delay {*}$core_outside -max 300 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs

# STATUS
set_input_delay {*}$core_outside -max 440 [get_ports {status_valid status_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {status_valid status_data*}]
set_output_delay {*}$core_outside -max 400 [get_ports status_ready]
set_output_delay {*}$core_outside -min 0 [get_ports status_ready]

# CREDIT
set_output_delay {*}$core_outside -max 400 [get_ports {credit_valid credit_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {credit_valid credit_data*}]

# READ DATA AND EVENTS
set readback_outputs [get_ports {reg_rdata* parity_event overrun_event heap_parity*}]
set_output_delay {*}$core_outside -max 450 $readback_outputs
set_output_delay {*}$core_outside -min 0 $readback_outputs

# SCAN
# The scan ports only shift, with scan_en high, which this mode never has.
# They get a zero delay on the core clock, so that every port is known, and
# their paths are excluded.
set_input_delay {*}$core_outside 0 [get_ports scan_in*]
set_output_delay {*}$core_outside 0 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
