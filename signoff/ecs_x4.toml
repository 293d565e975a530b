# The four-pipeline derivative: four hardened slices on the L with the top's
# own logic in the lower-left strip.
# The IR feed points are generated from the final layout by
# scripts/power_sources.py (make levels-sources).
include = ["signoff/ecs_x4.limits.toml", "signoff/ecs_x4.sources.toml"]
design = "signoff/ecs_x4.json"
patience = 3

# aclk rises with every second clk rise from one source outside the block. In
# shift both pins carry the tester's clock, aligned in the same way.
related_clocks = [["core_clk", "axi_clk"], ["scan_clk", "scan_aclk"]]

[files]
synth = "build/x4/synth/ecs_x4.v"
def = "build/x4/final/ecs_x4_final.def"
gds = "build/x4/final/ecs_x4_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ecs_x4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecs_x4_shift.sdc"]

# MACROS
[[macro]]
name = "ecs_slice"
lef = "build/slice/views/ecs_slice.lef"
gds = "build/slice/final/ecs_slice_final.gds"
lib = { slow = "build/slice/views/ecs_slice_slow.lib", typical = "build/slice/views/ecs_slice_typical.lib", fast = "build/slice/views/ecs_slice_fast.lib" }
# The slice's own sign-off run, which make signoff writes before the top's.
report = "build/slice/signoff/report.json"

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/derivative/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized for assertion and release in the clk domain"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "AXI reset pin, synchronized for assertion and release in the aclk domain"

[power]
mode = "func"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb"]
reason = "only word accesses are defined: the low address bits and the write strobes are ignored (interface, AXI4-Lite slave)"
