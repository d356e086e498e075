# Slice partition
include = "signoff/irc_slice.limits.toml"
design = "designs/irc_slice.json"

[files]
synth = "build/irc_slice/synth.v"
def = "build/irc_slice/7_eco.def"
gds = "build/irc_slice/7_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_slice_shift.sdc"]

# Memories, with the project's models in place of the kit's, which OR the write data into the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Port budgets, shared with the top: every input is taken by the slice's input register and
# every output comes from its output register, and the top keeps the time outside the pins
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.620]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Output loads of the top's routed nets, with margin, in every mode
[[timing.port]]
name = ["out_*"]
load_ff = 50

[[timing.port]]
name = ["scan_out*"]
load_ff = 36

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
