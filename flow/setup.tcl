source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
read_lef $kit_views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_views/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macro_cells {
    read_lef $kit_views/sg13g2_sram/lef/$macro.lef
}

# corners
define_corners slow fast
read_liberty -corner slow $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_views/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit_views/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_views/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macro_cells {
    read_liberty -corner slow $kit_views/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_views/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# cells that repairs must not choose
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# wire values of the kit's correlation
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}
