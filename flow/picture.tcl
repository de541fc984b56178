source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $kit_views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_views/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macro_cells {
    read_lef $kit_views/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
