source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/cts/bagley_chip.odb
read_constraints
set_propagated_clock [all_clocks]

set output $::env(FLOW_BUILD)/route
proc report_figures {stage} {
    foreach corner {slow fast} {
        puts [format "route: %s, %s corner, setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $stage $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# global route
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $output/congestion.rpt
estimate_parasitics -global_routing
report_figures "global route"

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $output/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_figures "repaired"

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# fill
filler_placement $filler_cells
global_connect

file delete $output/route_drc.rpt
detailed_route -output_drc $output/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit
set markers 0
if {[file exists $output/route_drc.rpt]} {
    set report [open $output/route_drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
}
puts "route: $markers markers left by the router"

# antennas left by the router
set antenna_nets [check_antennas]
puts "route: $antenna_nets antenna violations after routing"
if {$antenna_nets > 0} {
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $output/route_drc.rpt -droute_time_limit $route_time_limit
    puts "route: [check_antennas] antenna violations after their repair"
}

write_db $output/bagley_chip.odb
write_def $output/bagley_chip.def
write_verilog -remove_cells [list sg13g2_Corner {*}$pad_fillers {*}$filler_cells] $output/bagley_chip.v

# Extraction drops the router's patches, so it comes after the database is written. The port nets
# reach their pads by pin overlap alone, which the extraction reports as opens (warnings only here).
extract_parasitics -for_timing -ext_model_file $rc_rules
report_figures "routed"
