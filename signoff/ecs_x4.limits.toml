kind = "block"
kit = "asap7"
cells = 4000                     # ceiling: twice the 2,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 0.851             # reset pins into their synchronizers

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["credit_slot*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]              # tester budget, 40% of the shift period
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 2.0, fakeram_256x64 = 1.0, fakeram_32x46 = 0.4 }

[[goal]]
figure = "bench_credit_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_status_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_credit_latency_cycles"
max = 5
