# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring fed by the pads, TopMetal1 north-south, TopMetal2 east-west, Metal5 east-west over the rows
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# each Metal5 strap lies over a rail of its own net, so the rail stacks to TopMetal1 pass through it
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 45.36 -spacing 16.9 -offset 6.56 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 40.0 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 40.0 -offset 10.0 -extend_to_core_ring
# A strap joins its rail through short via arrays. One array along the whole overlap would be a wall
# on Metal2 to Metal4 every 22.7 um that no vertical wire could cross.
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns 8
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memories: Metal5 across the Metal4 supply pins, up to TopMetal1, sparse since Metal5 is the only
# signal layer over them
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# pad feeds: the ring takes nothing from the pads by itself. A VDD pad on the north or south side
# joins the outer loop (VDD) over the gap on TopMetal2. Every other VDD and VSS pad gets the core
# straps of its net that pass in front of it extended into its supply bus, because a wide feed
# there would cross straps or the loop of the other net.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set fed [dict create]

proc feed_box {net layer x1 y1 x2 y2} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
}

# The ring's own connections run into the supply buses of every pad, also into those of a pad of the
# other net. A feed that would cross one on its layer takes its place, and that connection (a wire
# and its vias, outside the core) is removed, since the bus has a connection at every other pad.
proc box_layers {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
set outer_shapes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] < [$core xMin] || [$box xMin] > [$core xMax] || [$box yMax] < [$core yMin] || [$box yMin] > [$core yMax]} {
                lappend outer_shapes [list $name [box_layers $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
            }
        }
    }
}
proc clear_way {net layer x1 y1 x2 y2} {
    set kept {}
    set removed 0
    foreach shape $::outer_shapes {
        lassign $shape name layers xmin ymin xmax ymax box
        if {$name ne [$net getName] && $layer in $layers && [$box getWireShapeType] ne "RING"
            && $xmin < max($x1, $x2) && $xmax > min($x1, $x2) && $ymin < max($y1, $y2) && $ymax > min($y1, $y2)} {
            odb::dbSBox_destroy $box
            incr removed
        } else {
            lappend kept $shape
        }
    }
    set ::outer_shapes $kept
    return $removed
}

foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { set net [$block findNet VDD] ; set pin vdd }
        sg13g2_IOPadVss { set net [$block findNet VSS] ; set pin vss }
        default { continue }
    }
    set pad [$inst getBBox]
    if {[$pad yMin] >= [$core yMax]} {
        set side north
    } elseif {[$pad yMax] <= [$core yMin]} {
        set side south
    } elseif {[$pad xMin] >= [$core xMax]} {
        set side east
    } else {
        set side west
    }
    dict set fed [$inst getName] 0

    # Where the ring's own connection already reaches into the pad, a feed would stack a second via
    # column onto its via array.
    set joined 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax]
                && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
                set joined 1
            }
        }
    }
    if {$joined} {
        dict incr fed [$inst getName]
        continue
    }
    set vertical [expr {$side in {north south}}]
    set middle_of_core [expr {$vertical ? [$core yCenter] : [$core xCenter]}]

    # the bus of the pad's net on the top metals, as depth from the pad's core edge and span along it
    set bus {}
    set height [[$inst getMaster] getHeight]
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
            if {$layer in {TopMetal1 TopMetal2} && [$shape yMin] > $height / 2} {
                dict set bus $layer [list [expr {$height - [$shape yMax]}] [expr {$height - [$shape yMin]}] \
                    [$shape xMin] [$shape xMax]]
            }
        }
    }
    set along_start [expr {$vertical ? [$pad xMin] : [$pad yMin]}]
    set edge [dict get [list north [$pad yMin] south [$pad yMax] east [$pad xMin] west [$pad xMax]] $side]
    set inward [expr {$side in {north east} ? 1 : -1}]

    if {$vertical && [$net getName] eq "VDD" && [dict exists $bus TopMetal2]} {
        lassign [dict get $bus TopMetal2] near far low high
        set loop ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getWireShapeType] eq "RING" && ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"
                    && abs([$box yCenter] - $edge) < abs($middle_of_core - $edge) / 2} {
                    set loop $box
                }
            }
        }
        set start [expr {$inward > 0 ? [$loop yMin] : [$loop yMax]}]
        set feed [list [expr {$along_start + $low}] $start [expr {$along_start + $high}] [expr {$edge + $inward * $far}]]
        clear_way $net TopMetal2 {*}$feed
        # The kit asks for a slit in TopMetal2 wider than 30 um (Slt.c), and the pad's bus is wider,
        # so the feed is drawn as parallel bars of 20 um at most, 5 um apart (TM2.bR for lines wider
        # than 5 um that run side by side over 50 um), centred on the bus, on the 5 nm grid.
        lassign $feed x1 y1 x2 y2
        set grid [expr {round(0.005 * $dbu)}]
        set gap [expr {round(5.0 * $dbu)}]
        set widest [expr {round(20.0 * $dbu)}]
        set span [expr {$x2 - $x1}]
        set bars [expr {int(ceil(double($span + $gap) / ($widest + $gap)))}]
        set width [expr {($span - ($bars - 1) * $gap) / $bars / $grid * $grid}]
        set x [expr {$x1 + ($span - $bars * $width - ($bars - 1) * $gap) / 2 / $grid * $grid}]
        for {set bar 0} {$bar < $bars} {incr bar} {
            feed_box $net [$tech findLayer TopMetal2] $x $y1 [expr {$x + $width}] $y2
            incr x [expr {$width + $gap}]
        }
        dict incr fed [$inst getName]
        continue
    }

    set layer [expr {$vertical ? "TopMetal1" : "TopMetal2"}]
    set bus_layer [expr {[dict exists $bus $layer] ? $layer : [lindex [dict keys $bus] 0]}]
    lassign [dict get $bus $bus_layer] near far low high
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {$vertical} {
                lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across_low across_high reach_low reach_high
            } else {
                lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across_low across_high reach_low reach_high
            }
            set strap_end [expr {$inward > 0 ? $reach_high : $reach_low}]
            if {$across_low < $along_start + $low || $across_high > $along_start + $high
                || abs($strap_end - $edge) > abs($middle_of_core - $edge) / 4} {
                continue
            }
            set tip [expr {$edge + $inward * $far}]
            if {$vertical} {
                set feed [list $across_low $strap_end $across_high $tip]
            } else {
                set feed [list $strap_end $across_low $tip $across_high]
            }
            clear_way $net $layer {*}$feed
            feed_box $net [$tech findLayer $layer] {*}$feed
            if {$bus_layer ne $layer} {
                set vias [odb::dbSWire_create $net ROUTED]
                set middle [expr {($across_low + $across_high) / 2}]
                for {set depth [expr {$near + $via_pitch / 2}]} {$depth + $via_pitch / 2 <= $far} {incr depth $via_pitch} {
                    set position [expr {$edge + $inward * $depth}]
                    if {$vertical} {
                        odb::dbSBox_create $vias $top_via $middle $position STRIPE
                    } else {
                        odb::dbSBox_create $vias $top_via $position $middle STRIPE
                    }
                }
            }
            dict incr fed [$inst getName]
        }
    }
}
dict for {pad feeds} $fed {
    if {!$feeds} {
        error "pdn: supply pad $pad has no feed to the core ring"
    }
}
puts "pdn: [tcl::mathop::+ {*}[dict values $fed]] feeds from [dict size $fed] supply pads to the core ring"

# Sign-off feeds VDD and VSS at points of their wires 10 um inside each supply pad, on the strap or
# feed bar that enters it nearest the middle of the pad; the points are printed for the sign-off configuration, which must name the same.
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { set net [$block findNet VDD] }
        sg13g2_IOPadVss { set net [$block findNet VSS] }
        default { continue }
    }
    set pad [$inst getBBox]
    set inside [expr {10 * $dbu}]
    if {[$pad yMin] >= [$core yMax]} {
        set point [list {} [expr {[$pad yMin] + $inside}]]
    } elseif {[$pad yMax] <= [$core yMin]} {
        set point [list {} [expr {[$pad yMax] - $inside}]]
    } elseif {[$pad xMin] >= [$core xMax]} {
        set point [list [expr {[$pad xMin] + $inside}] {}]
    } else {
        set point [list [expr {[$pad xMax] - $inside}] {}]
    }
    set source ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                continue
            }
            lassign $point x y
            if {$x eq ""} {
                set x [$box xCenter]
                set crosses [expr {[$box yMin] <= $y && [$box yMax] >= $y}]
            } else {
                set y [$box yCenter]
                set crosses [expr {[$box xMin] <= $x && [$box xMax] >= $x}]
            }
            set off_centre [expr {abs($x - [$pad xCenter]) + abs($y - [$pad yCenter])}]
            if {$crosses && $x > [$pad xMin] && $x < [$pad xMax] && $y > [$pad yMin] && $y < [$pad yMax]
                && ($source eq "" || $off_centre < $nearest)} {
                set nearest $off_centre
                set source [format "%s %s %.3f %.3f" [$net getName] [[$box getTechLayer] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
    }
    if {$source eq ""} {
        error "pdn: no strap of [$net getName] enters [$inst getName]"
    }
    puts "pdn: source $source"
}
