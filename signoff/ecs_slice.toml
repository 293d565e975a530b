# One pipeline of the four-pipeline derivative, hardened. The port budgets
# follow the top's timing.
# The IR feed points are those of the R0 copy, the worst at sign-off's power,
# generated from both levels' final layouts by scripts/power_sources.py (make
# levels-sources).
include = ["signoff/ecs_slice.limits.toml", "signoff/ecs_slice.budgets.toml", "signoff/ecs_slice.sources.toml"]
design = "signoff/ecs_slice.json"
patience = 3

[files]
synth = "build/slice/synth/ecs_slice.v"
def = "build/slice/final/ecs_slice_final.def"
gds = "build/slice/final/ecs_slice_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ecs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecs_slice_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# The leaf macros' model carries the parity bench's fault hooks (the ECO's
# bench patch); its ports and behaviour without a fault are the block's.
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

[power]
mode = "func"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register bus carries byte addresses of word registers, so the slice decodes only bits 7:2 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field of a pipeline reaches above bit 19 (interface, Registers)"
