include = "signoff/dab_branch.limits.toml"
design = "designs/dab_branch.json"
patience = 4

[files]
synth = "build/dab_branch/synth/dab_branch.v"
def = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/6_final.def"
gds = "build/dab_branch/results/ihp-sg13g2/dab_branch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dab_branch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dab_branch.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# port budgets of the partition, derived in the constraints guide
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"

# the top's previous-symbol memory, which the bench around the partition holds
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan_mode acts at the top (clock muxes, reset bypass); the partition's own
# port keeps the scan controls of every level alike
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition reaches scan mode through the top's clock mux and reset bypass, so nothing inside reads the port"
