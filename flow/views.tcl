source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)
set output $::env(HANDOFF)
set liberty_files [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]

read_lef $tech_lef
read_lef $kit_views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_views/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macro_cells {
    read_lef $kit_views/sg13g2_sram/lef/$macro.lef
}
lassign $liberty_files cells pads memories
read_liberty $kit_views/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit_views/sg13g2_io/lib/$pads.lib
foreach macro $macro_cells {
    read_liberty $kit_views/sg13g2_sram/lib/${macro}_$memories.lib
}

read_db $::env(FINAL_ODB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/bagley_chip.lef
}
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name bagley_chip_$corner $output/bagley_chip_$corner.lib
