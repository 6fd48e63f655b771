include = ["signoff/dab_sync_eco1.limits.toml", "signoff/dab_sync.sources.toml"]
# the patched copy's sources, bench and cases, with paths from the root
design = "build/eco1/design.json"
patience = 6
related_clocks = [["clk_core", "clk_axi"]]

[files]
# synthesis of the patched RTL, which equiv proves the changed layout against
synth = "build/eco1/synth/dab_sync.v"
def = "build/dab_sync/results/ihp-sg13g2/dab_sync/eco1/6_final.def"
gds = "build/dab_sync/results/ihp-sg13g2/dab_sync/eco1/6_final.gds"

# The change may add cells, wires and fill, and nothing else may move
[frozen]
start = "build/dab_sync/results/ihp-sg13g2/dab_sync/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Bounds from the change list: its 382 new cells and no other, no start
# cell removed, resized or moved, and its 382 new and 167 changed nets
# rerouted with at most 301 more that the route releases, whose wires
# block a new cell or its pins, lie where the strobes enter the arm, or
# take the Metal4 track over a clock buffer's input
[[goal]]
figure = "cells_added"
min = 382
max = 382

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 850

[[mode]]
name = "func"
sdc = ["constraints/dab_sync.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dab_sync.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "dab_branch"
lef = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/dab_branch.lef"
gds = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/6_final.gds"
lib = { slow = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/dab_branch_slow.lib", typical = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/dab_branch_typ.lib", fast = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/dab_branch_fast.lib" }

# scan ports in the functional mode take the soft-bit budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

# every other port in shift, against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# the reset pins pass both edges through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "reset pins, asserted and released through a two-flop synchronizer of their own clock"

[[inserted]]
hold = { scan_en = 0, "u_branch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow, which also feeds each partition's scan inputs from the top's chain segments; with scan_en low nothing reads them"

# registers are 32-bit words, and no register holds a bit above 23
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 select bytes of a 32-bit register and are ignored, and no register has a writable bit in 31:24, as the interface specification's register map states"
