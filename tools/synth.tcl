lassign $argv source_list constraints output_dir threads

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}

set_thread_count $threads

# slow corner views, macros last
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wire estimate from the technology instead of the wire load model, from the technology LEF that
# sign-off reads
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# pads only where instantiated, scan flops only from the scan step
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_layout_estimate -no_port_buffers

# registers pair by name with the source, so the sign-off rtl check can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources [split [string trim [read [open $source_list]]] "\n"]
read_rtl -top bagley_chip {*}$sources
read_sdc -read_dir [file dirname $constraints] $constraints

# pads whose input nothing reads yet (SCAN_IN) and always-enabled clock gates would otherwise go
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize
report_results
report_results > $output_dir/results.txt
report_cell_usage -flat > $output_dir/cells.txt
report_checks -path_count 20 > $output_dir/paths.txt
write_netlist $output_dir/bagley_chip.v
