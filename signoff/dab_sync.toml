include = "signoff/dab_sync.limits.toml"
design = "design.json"
patience = 6
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/dab_sync/synth/dab_sync.v"
def = "build/dab_sync/results/ihp-sg13g2/dab_sync/base/6_final.def"
gds = "build/dab_sync/results/ihp-sg13g2/dab_sync/base/6_final.gds"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
