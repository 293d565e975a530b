# Port budgets of the slice, from the top's timing (specification, Four-pipeline
# derivative). Each input comes from a register of the top, each output goes
# to one, so a budget is the top's share of the period: clock to output and the
# channel wire for inputs, the channel wire and the top's setup for outputs.
# Times in ns from the mean clock arrival at the slice's registers.

# Global control and the register bus come from the top's registers in the
# lower-left strip, whose clock the top's tree balances against the slice's
# insertion delay. In the first flat timing of the derivative (x4-be-5 with
# slice-be-2) they reached the slice pins at most 162 ps (control) and 218 ps
# (register write data and requests) after the slices' mean register clock,
# the strobe 294 ps and the status inputs 375 ps.
[[timing.port]]
name = ["rst", "quiesce", "sweep", "sweep_addr*", "phase*", "enable", "delta_v*", "reg_addr*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["strobe"]
modes = ["func"]
input_ns = [0.0, 0.350]

# Status from the die pins at the notch: the pin's 340 ps and the channel to
# the slice's corner.
[[timing.port]]
name = ["status_valid", "status_data*"]
modes = ["func"]
input_ns = [0.0, 0.420]

# status_ready to the reset gate beside its die pin and the pin's 340 ps.
[[timing.port]]
name = ["status_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Credits to the top's credit port register beside the die pins.
[[timing.port]]
name = ["credit_valid", "credit_data*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# Register read data and events to global control in the strip.
[[timing.port]]
name = ["reg_rdata*", "parity_event", "overrun_event", "heap_parity*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]              # tester budget through the top, 40% of the shift period
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
