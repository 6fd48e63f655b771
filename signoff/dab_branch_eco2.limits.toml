# DAB diversity synchronizer, branch partition after ECO 2 (functional repairs): the partition's limits from the specification, unchanged
kind = "block"
kit = "ihp-sg13g2"

# twice the partition's estimate of 18,000 cells
cells = 36000

[limits]
# 2% static drop shared between the levels, half in the partition
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock on the partition's clock port in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.566
uncertainty_ns = [0.05, 0.26]

# scan shift clock on the same port in shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# phase-reference symbol processed within the next guard interval
[[goal]]
figure = "bench_prs_cycles"
max = 28728

# outline fixed at RTL freeze: 1,266.24 x 1,141.56 um, 52% utilization of
# the synthesized partition
[[goal]]
figure = "die_area_um2"
min = 1445488
max = 1445490
