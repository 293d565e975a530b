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

# CONTROL
# The top's control registers in the lower-left strip, up to about 400 um of
# channel away. The first flat timing of the derivative measured at most
# 162 ps.
set control_inputs [get_ports {rst quiesce sweep sweep_addr* phase* enable delta_v* reg_addr*}]
set_input_delay {*}$core_outside -max 200 $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs

# REGISTER BUS
# The top's register bus registers in the same strip (flat timing: 218 ps).
set register_inputs [get_ports {reg_req reg_write reg_wdata*}]
set_input_delay {*}$core_outside -max 250 $register_inputs
set_input_delay {*}$core_outside -min 0 $register_inputs

# STROBE
# The strobe port register at the top's left edge (flat timing: 294 ps).
set_input_delay {*}$core_outside -max 350 [get_ports strobe]
set_input_delay {*}$core_outside -min 0 [get_ports strobe]

# STATUS
# The die pins at the notch (340 ps) and the channel to the slice's corner
# (flat timing: 375 ps).
set_input_delay {*}$core_outside -max 420 [get_ports {status_valid status_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {status_valid status_data*}]
# The reset gate beside the die pin and the pin's 340 ps.
set_output_delay {*}$core_outside -max 400 [get_ports status_ready]
set_output_delay {*}$core_outside -min 0 [get_ports status_ready]

# CREDIT
# The top's credit port register beside the die pins.
set_output_delay {*}$core_outside -max 400 [get_ports {credit_valid credit_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {credit_valid credit_data*}]

# READ DATA AND EVENTS
# Global control in the lower-left strip.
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
