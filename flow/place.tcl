source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(FLOW_BUILD)/floorplan/bagley_chip.odb
tee -variable constraint_messages read_constraints

# a first placement orders the scan chains by location
global_placement -density $place_density
scan_stitch

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# lockup latches, their ties and repair buffers join the supplies
global_connect
source [file join [file dirname [info script]] checks.tcl]

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
set timing $::env(FLOW_BUILD)/place/timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $timing
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} >> $timing

write_db $::env(FLOW_BUILD)/place/bagley_chip.odb
write_def $::env(FLOW_BUILD)/place/bagley_chip.def
write_verilog -remove_cells [list sg13g2_Corner {*}$pad_fillers] $::env(FLOW_BUILD)/place/bagley_chip.v

# a global route over the placement shows where the floorplan crowds wires; it is not kept
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/place/congestion.rpt
