# DAB diversity synchronizer, top level after ECO 2 (functional repairs): the top's limits from the specification, unchanged
kind = "block"
kit = "ihp-sg13g2"

# twice the top's own estimate of 13,000 cells
cells = 26000

[limits]
# 2% static drop shared between the levels, half at the top
ir_drop_pct = 1.0

[routing]
# TopMetal2 belongs to the chip
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 57 times the sample rate of 2.048 MS/s
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.566
uncertainty_ns = [0.05, 0.26]

# AXI clock, divided by two from the same source
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 17.132
uncertainty_ns = [0.05, 0.26]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# sample inputs of the four branches
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# soft-bit stream to the channel decoder
[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

# symbol strobe, with the soft bits
[[timing.port]]
name = "sym_strobe"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite register slave
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_2"
load_ff = 20

# scan chains, a quarter of the shift period to the tester each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# sustained workload: soft-bit carriers delivered for each data symbol
[[goal]]
figure = "bench_carriers_per_symbol"
min = 1536

# phase-reference symbol: forward transform, reference multiply and
# inverse transform within the next symbol's guard interval
[[goal]]
figure = "bench_prs_cycles"
max = 28728

# outline fixed at RTL freeze: 2,652.48 x 2,653.56 um, from the partition's
# 52% utilization and a near-square block
[[goal]]
figure = "die_area_um2"
min = 7038514
max = 7038516
