# Diversity synchronizer top, functional mode

# Core clock and the AXI clock divided from the same source
create_clock -name clk_core -period 8.566 [get_ports clk_core]
create_clock -name clk_axi -period 17.132 [get_ports clk_axi]
set_clock_uncertainty -setup 0.26 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi}]

# Hold the scan controls at their functional values
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Stop the shift clock, which the tester runs only in shift mode
set_case_analysis 0 [get_ports scan_clk]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Model the chip's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Antenna branch samples, west edge
set_input_delay {*}$core -max 3.4 [get_ports smp*]
set_input_delay {*}$core -min 0.0 [get_ports smp*]

# Soft-bit stream, east edge
set_output_delay {*}$core -max 4.3 [get_ports {sb_data* sb_valid sym_strobe}]
set_output_delay {*}$core -min 0.0 [get_ports {sb_data* sb_valid sym_strobe}]
set_input_delay {*}$core -max 4.3 [get_ports sb_ready]
set_input_delay {*}$core -min 0.0 [get_ports sb_ready]

# AXI4-Lite slave, south edge
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 7.7 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.7 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan chain ends, which meet functional registers in this mode
set_input_delay {*}$core -max 4.3 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# The reset pins are asynchronous and enter only the two-flop synchronizers
# of their own clock. Bound the pin-to-synchronizer delay to half a core
# cycle and leave hold unchecked, because the synchronizer absorbs any
# phase. The zero input delay only gives the bound its start.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$axi 0.0 [get_ports rst_axi_n]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
