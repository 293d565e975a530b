kind = "block"
kit = "asap7"
cells = 82000                    # ceiling: twice the 41,000-cell estimate of one pipeline with its leaf parity and boundary registers

[limits]
ir_drop_pct = 2

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 2.0, fakeram_256x64 = 1.0, fakeram_32x46 = 0.4 }
