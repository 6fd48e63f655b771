# Branch partition, functional mode

# Core clock on the partition's clock port
create_clock -name clk_core -period 8.566 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Hold the scan controls at their functional values
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Model the top's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival at this partition's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Samples, control, impulse-history reads and scan data from top registers
set_input_delay {*}$core -max 4.3 [get_ports {smp_* ctl_* cir_rd_en cir_rd_addr* scan_in*}]
set_input_delay {*}$core -min 0.1 [get_ports {smp_* ctl_* cir_rd_en cir_rd_addr* scan_in*}]

# Weighted carriers, impulse results, status and scan data to top registers
set_output_delay {*}$core -max 4.3 [get_ports {wc_* cir_peak_* cir_f2f_* cir_done cir_gi_* cir_rd_data* sts_* scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {wc_* cir_peak_* cir_f2f_* cir_done cir_gi_* cir_rd_data* sts_* scan_out*}]

# Reset from the top's core synchronizer, timed by recovery and removal
set_input_delay {*}$core -max 3.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.1 [get_ports rst_n]
