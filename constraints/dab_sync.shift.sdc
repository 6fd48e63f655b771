# Diversity synchronizer top, scan shift mode

# Shift clock, which both root clock muxes select while scan_mode is high
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Hold the scan controls at their shift values
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Stop the functional clocks, which the tester holds while it shifts
set_case_analysis 0 [get_ports {clk_core clk_axi}]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Model the chip's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan chains, a quarter of the shift period to the tester each way
set_input_delay {*}$shift -max 10.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift -max 10.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# Functional ports, whose port registers shift too
set functional_inputs [get_ports {smp* sb_ready s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {sb_data* sb_valid sym_strobe s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$shift -max 10.0 $functional_inputs
set_input_delay {*}$shift -min 0.0 $functional_inputs
set_output_delay {*}$shift -max 10.0 $functional_outputs
set_output_delay {*}$shift -min 0.0 $functional_outputs

# The reset pins are asynchronous and enter only the two-flop synchronizers,
# whose outputs scan_mode bypasses. Bound the pin-to-synchronizer delay as in
# functional mode and leave hold unchecked. The zero input delay only gives
# the bound its start.
set_input_delay {*}$shift 0.0 [get_ports rst_core_n]
set_input_delay {*}$shift 0.0 [get_ports rst_axi_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
