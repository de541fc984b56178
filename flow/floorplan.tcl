source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# area at scan size, from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# square core on the grid of both sites and rows
set site [[$db findMaster sg13g2_inv_1] getSite]
set grid_step [$site getWidth]
while {$grid_step % [$site getHeight]} {
    incr grid_step [$site getWidth]
}
set grid_step [um $grid_step]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set site [$site getName]
set pad [$db findMaster sg13g2_IOPadIn]
set pad_width [um [$pad getWidth]]
set pad_depth [um [$pad getHeight]]

# The outline is frozen, so the core keeps its size and the utilization is only reported here, for
# the cells as the tree, repair and hold buffers leave them after routing.
set routed_area [expr {$cell_area * (1 + $cell_growth)}]
set core_margin [expr {ceil(($pad_ring_offset + $pad_depth + $core_ring_space) / $grid_step) * $grid_step}]
set die_size [expr {$core_size + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_size}]
set utilization [expr {($routed_area + $macro_area) / ($core_size * $core_size - $keepout_size * $keepout_size)}]
puts [format "floorplan: cells %.0f um2 (flops at scan size), %.0f um2 once routed, macros %.0f um2" \
    $cell_area $routed_area $macro_area]
puts [format "floorplan: core %.2f um square, die %.2f um square, utilization %.2f %%" \
    $core_size $die_size [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_margin $core_right $core_right] -site $site

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
    -offset $pad_ring_offset
set ring_start [expr {$pad_ring_offset + $pad_depth}]
set ring_length [expr {$die_size - 2 * $ring_start}]
set used [dict create]
foreach {side slots} $pad_sides {
    set pitch [expr {$ring_length / [llength $slots]}]
    set index 0
    foreach slot $slots {
        if {[string index $slot 0] eq "@"} {
            set kind [string range $slot 1 end]
            set cell [dict get $supply_pad_cells $kind]
            set pads [lsort -dictionary [lmap inst [$block getInsts] {
                expr {[[$inst getMaster] getName] eq $cell && ![dict exists $used [$inst getName]] ? [$inst getName] : [continue]}
            }]]
            set pad [lindex $pads 0]
            dict set used $pad 1
        } else {
            set net [[$block findBTerm $slot] getNet]
            set pad ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "pad"} { set pad [[$iterm getInst] getName] }
            }
        }
        set centre [expr {$ring_start + ($index + 0.5) * $pitch}]
        if {$side ne "south"} {
            set centre [expr {$die_size - $centre}]
        }
        place_pad -row IO_[string toupper $side] -location [expr {round($centre - $pad_width / 2)}] $pad
        incr index
    }
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$pad_fillers
}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_io_terminals */pad
remove_io_rows

# Each signal port stands on the Metal5 shape of its pad's pin, the highest signal layer, where the
# pad's own stack reaches up to the bond opening. The router then finds no signal pin above Metal5.
set tech [$db getTech]
set port_layer [$tech findLayer [lindex $signal_layers 1]]
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$term getBPins] {
        set boxes [lmap box [$pin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach box $boxes {
            odb::dbBox_create $pin $port_layer {*}$box
        }
        $pin setPlacementStatus FIRM
    }
}

# I/O supply ports on the bond pins of their pads; the ring inside the pad cells carries them
foreach {name pin_name use cell} {IOVDD iovdd POWER sg13g2_IOPadIOVdd IOVSS iovss GROUND sg13g2_IOPadIOVss} {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $use
    $term setIoType INOUT
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} {
            continue
        }
        foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal2" || [$box dy] > 3 * $dbu} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $rect
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
    puts "floorplan: $name port on [llength [$term getBPins]] pads"
}

# macro rows
proc find_macro {path} {
    set pattern "[string map {/ {[./]}} $path]\[./\]u_sram$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro $path"
}
proc macro_width {inst} { um [[$inst getMaster] getWidth] }
proc macro_height {inst} { um [[$inst getMaster] getHeight] }
proc place_on_grid {inst x y orientation} {
    set x [expr {$::core_margin + floor(($x - $::core_margin) / $::site_width) * $::site_width}]
    set y [expr {$::core_margin + floor(($y - $::core_margin) / $::row_height) * $::row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
foreach {row paths} $macro_rows {
    set $row [lmap path $paths {find_macro $path}]
}
set keepout_left [expr {$core_right - $keepout_size}]

# inner rows centred, with a channel between neighbours
set inner_width [expr {2 * $inner_channel}]
foreach inst $north_inner {
    set inner_width [expr {$inner_width + [macro_width $inst]}]
}
set inner_left [expr {$core_margin + ($core_size - $inner_width) / 2}]
set outer_height [tcl::mathfunc::max {*}[lmap inst $north_outer {macro_height $inst}]]
set inner_height [tcl::mathfunc::max {*}[lmap inst $north_inner {macro_height $inst}]]
set north_inner_pins [expr {$core_right - $macro_margin - $outer_height - $register_channel - $inner_height}]
set south_outer_pins [expr {$core_margin + $macro_margin + [tcl::mathfunc::max {*}[lmap inst $south_outer {macro_height $inst}]]}]
set south_inner_pins [expr {$south_outer_pins + $register_channel \
    + [tcl::mathfunc::max {*}[lmap inst $south_inner {macro_height $inst}]]}]
set channel_centres {}
foreach north $north_inner south $south_inner {
    set x $inner_left
    place_on_grid $north $x $north_inner_pins R0
    place_on_grid $south $x [expr {$south_inner_pins - [macro_height $south]}] MX
    set inner_left [expr {$inner_left + [macro_width $north] + $inner_channel}]
    lappend channel_centres [expr {$inner_left - $inner_channel / 2}]
}
set channel_centres [lrange $channel_centres 0 1]

# outer north row centred on the channels, west of the keep-out
set outer_width [expr {$macro_spacing + [macro_width [lindex $north_outer 0]] + [macro_width [lindex $north_outer 1]]}]
set outer_left [expr {([lindex $channel_centres 0] + [lindex $channel_centres 1]) / 2 - $outer_width / 2}]
set outer_limit [expr {$keepout_left - $macro_margin - $outer_width}]
if {$outer_left > $outer_limit} {
    set outer_left $outer_limit
}
foreach inst $north_outer centre $channel_centres {
    place_on_grid $inst $outer_left [expr {$core_right - $macro_margin - [macro_height $inst]}] R0
    set pin_centre [expr {[um [lindex [$inst getLocation] 0]] + [macro_width $inst] / 2}]
    puts [format "floorplan: %s pin centre %.1f um from its channel centre" [$inst getName] [expr {$pin_centre - $centre}]]
    set outer_left [expr {$outer_left + [macro_width $inst] + $macro_spacing}]
}

# outer south row from the south-west corner
set x [expr {$core_margin + $macro_margin}]
foreach inst $south_outer {
    place_on_grid $inst $x [expr {$south_outer_pins - [macro_height $inst]}] MX
    set x [expr {$x + [macro_width $inst] + $macro_spacing}]
}

# word-link store at the east end of the band, pins to the west
set records [lindex $band_east 0]
set band_middle [expr {($south_inner_pins + $north_inner_pins) / 2}]
place_on_grid $records [expr {$core_right - $macro_margin - [macro_height $records]}] \
    [expr {$band_middle - [macro_width $records] / 2}] R270
puts [format "floorplan: band %.1f um high between the inner rows" [expr {$north_inner_pins - $south_inner_pins}]]

# process monitor keep-out: no rows, cells, wires, straps or vias on any layer. The grid stops its
# straps at the obstructions, and the monitor takes its supplies from the core ring beside it.
set keepout [lmap value [list $keepout_left $keepout_left $core_right $core_right] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
# slivers of rows between a halo and the core edge would hold rails that no strap reaches
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30.0

# rows end a micron short of the keep-out, since a cell's well and implant reach past its outline
set row_end [expr {[lindex $keepout 0] - round(1.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [lindex $keepout 1] && [$box xMax] > $row_end} {
        set sites [expr {($row_end - [$box xMin]) / [[$row getSite] getWidth]}]
        set origin [$row getOrigin]
        set name [$row getName]
        set orientation [$row getOrient]
        set site [$row getSite]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
        }
    }
}

scan_swap

source [file join [file dirname [info script]] pdn.tcl]

write_db $::env(FLOW_BUILD)/floorplan/bagley_chip.odb
write_def $::env(FLOW_BUILD)/floorplan/bagley_chip.def
