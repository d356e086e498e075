# Top level of release 1.4, the erase alarm ECO on the routed release 1.3 top
# The patches in eco/ apply to a copy of the sources in build/eco/copy (make eco-copy), whose
# design file this configuration reads.
include = ["signoff/irc_top.limits.toml", "signoff/irc_top.power.toml"]
design = "build/eco/copy/design.json"
patience = 4

[vars]
slice = "build/irc_slice"
top = "build/irc_top"
eco = "build/irc_top_eco"

# The patched copy's synthesis is the reference; the layout is the ECO on release 1.3's routed top
[files]
synth = "build/eco/synth/synth.v"
def = "$eco/8_eco.def"
gds = "$eco/8_eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/irc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_top_shift.sdc"]

# Hardened slice, with the views that its layout writes, one session a corner
[[macro]]
name = "irc_slice"
lef = "$slice/irc_slice.lef"
gds = "$slice/7_eco.gds"
lib = { slow = "$slice/irc_slice_SS.lib", typical = "$slice/irc_slice_TT.lib", fast = "$slice/irc_slice_FF.lib" }

# Memories inside the slices, with the project's models in place of the kit's, which OR the
# write data into the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Ports that the specification gives no budget in mode func
[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous to both clocks and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fabric.request"]
reason = "the configuration request, a four-phase level, crosses into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.held_address", "u_bridge_fabric.held_write", "u_bridge_fabric.held_data"]
reason = "the held access stays still while the request is high, and the core side takes it only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge", "u_bridge_core.ready", "u_cfg_regs.irq"]
reason = "the acknowledge, the core ready level and the interrupt cross into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.read_data"]
reason = "the read data stays still from the access until the acknowledge falls, and the slave takes it once the synchronized acknowledge is seen"

# Inputs of the AHB port that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave serves alike, and no register field lies in write data bits 30 to 20"

# Lockup latch between the fabric-clock flops and the core-clock flops of scan chain 8
[[allow]]
what = "latch"
names = ["scan_lockup_latch_8"]
reason = "the chain crosses from hclk to core_clk behind a lockup latch, which holds the data for half a cycle so that shift meets hold between the clocks"

# Scan
[[inserted]]
hold = { scan_en = 0, "irc_slice/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement; the slices' scan inputs, tied low by synthesis, then carry the chains, and the slices read them only while scan_en is high"

# Mutants are drawn from the module that the patches change, irc_cfg_regs, and from the top's own
# logic, since the top cannot be kept. The top's other modules are as in release 1.3, whose own
# sign-off draws their mutants, and the slice's modules stand behind the kept slice.

[[mutants.keep]]
module = "irc_ahb_slave"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_cfg_bridge_core"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_cfg_bridge_fabric"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_clock_gate"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_egress"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_event_counter"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_event_decode"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_event_stage"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_ingress"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_slice"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_spine_tap"
reason = "unchanged since release 1.3"

[[mutants.keep]]
module = "irc_sync2"
reason = "unchanged since release 1.3"

# Frozen release 1.3 top
# Release 1.4 makes again only the masks of the wires and vias from V1 to M5, so the cells,
# fill, pins and outline stay those of release 1.3, and so do M1 and every layer from V5 up.
[frozen]
start = "$top/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Targets of the ECO
# The change rewires spares alone, so no cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
