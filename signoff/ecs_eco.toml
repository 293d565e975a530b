# Heap parity ECO on the signed-off routed database. Limits and feed points
# are the block's own.
include = ["signoff/ecs.limits.toml", "signoff/ecs.sources.toml"]
design = "signoff/ecs_eco.json"
patience = 3

# aclk rises with every second clk rise from one source outside the block. In
# shift both pins carry the tester's clock, aligned in the same way.
related_clocks = [["core_clk", "axi_clk"], ["scan_clk", "scan_aclk"]]

[files]
synth = "build/eco/synth/ecs.v"
def = "build/eco/final/ecs_final.def"
gds = "build/eco/final/ecs_final.gds"

# FROZEN
# The start is the block's final layout. Fill is placed anew around the new
# cells, so base layers and wires are not kept. Dead gates stay placed and
# start cells are put back after repair, so placement lists no exception.
[frozen]
start = "build/final/ecs_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ecs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# The leaf macros' model carries the parity bench's fault hooks (bench
# patch); its ports and behaviour without a fault are the block's.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/macros/fakeram_256x128.sv"]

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

[[allow]]
what = "unread_input"
names = ["axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register field reaches above bit 19 (interface, register map), so the top twelve write-data bits are not stored"

# ECO GOALS
# Bounds of the change against the signed-off layout.
[[goal]]
figure = "cells_added"
max = 1500

# Sign-off counts every new net with wires and every start net whose wires
# differ. The patch alone needs more than this bound, which is listed as a
# miss in signoff/pending (make eco-net-count gives the count by cause).
[[goal]]
figure = "nets_rerouted"
max = 2000
