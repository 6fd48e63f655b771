# Branch partition, scan shift mode

# Shift clock on the partition's clock port
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Hold the scan controls at their shift values
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The top holds rst_n inactive while scan_mode is high
set_case_analysis 1 [get_ports rst_n]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Model the top's drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Count port budgets from the mean clock arrival at this partition's registers
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# Scan chains from and to the top's segments
set_input_delay {*}$shift -max 20.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.1 [get_ports scan_in*]
set_output_delay {*}$shift -max 20.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# Functional ports, which the top's scan flops also drive and load in shift
set_input_delay {*}$shift -max 20.0 [get_ports {smp_* ctl_* cir_rd_en cir_rd_addr*}]
set_input_delay {*}$shift -min 0.1 [get_ports {smp_* ctl_* cir_rd_en cir_rd_addr*}]
set_output_delay {*}$shift -max 20.0 [get_ports {wc_* cir_peak_* cir_f2f_* cir_done cir_gi_* cir_rd_data* sts_*}]
set_output_delay {*}$shift -min 0.0 [get_ports {wc_* cir_peak_* cir_f2f_* cir_done cir_gi_* cir_rd_data* sts_*}]
