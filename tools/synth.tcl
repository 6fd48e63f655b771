# Synthesis of one level
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC THREADS [NAME=VALUE ..] -- RTL_FILES ..

lassign $argv level out_dir sdc threads
set rest [lrange $argv 4 end]
set split [lsearch -exact $rest --]
set parameters [lrange $rest 0 [expr {$split - 1}]]
set rtl_files [lrange $rest [expr {$split + 1}] end]
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $threads

# Read the slow corner, macros last so that the cells set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Leave out scan flops, latches and the platform's barred cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the text under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate register enables with the gate that has a test enable, which the
# layout flow ties to scan_en
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# Name the resets, and read the level with the partition as a black box at the top
if {$level eq "dab_sync"} {
    set_reset_inputs {rst_core_n rst_axi_n}
} else {
    set_reset_inputs rst_n
}
set options [list -top $level]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
if {$level eq "dab_sync"} {
    lappend options -blackbox dab_branch
}
read_rtl {*}$options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Write the netlist and the figures
write_netlist $out_dir/$level.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
