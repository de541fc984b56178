source [file join [file dirname [info script]] setup.tcl]

read_def $::env(ECO_DEF)
set output $::env(ECO_OUTPUT)
set block [ord::get_db_block]

# every changed net must be routed and connected
set opens 0
foreach name [split [string trim [read [open $::env(ECO_CHANGED)]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "eco: net $name has no wiring"
        incr opens
    }
}
puts "eco: $opens changed nets without wiring"
set antennas [check_antennas]
puts "eco: $antennas antenna violations"
check_placement
if {$opens > 0 || $antennas > 0} {
    error "the change is not complete"
}

write_db $output/bagley_chip.odb
write_def $output/bagley_chip.def
write_verilog -remove_cells [list sg13g2_Corner {*}$pad_fillers {*}$filler_cells] $output/bagley_chip.v

# functional timing after extraction
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules
foreach corner {slow fast} {
    puts [format "eco: %s corner, setup %.3f ns, hold %.3f ns" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
