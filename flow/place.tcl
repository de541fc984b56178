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

# The output pads' views give their inputs no antenna gate area, so neither the router's repair nor
# the sign-off sees them. Each such input gets a diode on the core edge in front of its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_IOPadOut30mA sg13g2_IOPadTriOut30mA}} {
        continue
    }
    foreach pin {c2p c2p_en} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
        set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
        set diode [odb::dbInst_create $block $diode_master pad_diode_[$inst getName]_$pin]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        incr diodes
    }
}
puts "place: $diodes diodes at output pad inputs"
detailed_placement
foreach inst [$block getInsts] {
    if {[string match pad_diode_* [$inst getName]]} {
        set iterm [$inst findITerm A]
        set pad_pin ""
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] isPad]} {
                set pad_pin $other
            }
        }
        set distance [expr {(abs([[$inst getBBox] xCenter] - [[$pad_pin getBBox] xCenter])
            + abs([[$inst getBBox] yCenter] - [[$pad_pin getBBox] yCenter])) / double([$block getDbUnitsPerMicron])}]
        puts [format "place: %s %.1f um from its pad pin" [$inst getName] $distance]
    }
}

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
