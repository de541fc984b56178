source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set output $::env(ECO_OUTPUT)

set and_master [$db findMaster sg13g2_and2_2]
set buffer_master [$db findMaster sg13g2_buf_8]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# filler runs of the rows near the pads
set eco_rows_from [expr {[[$block getCoreArea] yMax] - 40000}]
set filler_masters [lmap name $filler_cells { $db findMaster $name }]
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [$inst getMaster]] < 0} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $eco_rows_from} {
        continue
    }
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# A new cell takes the nearest run of filler wide enough for it, in the rows near its target. The
# fillers under it are removed, and the sites that they leave on either side get fillers of their
# own, so the rest of the row keeps its start cells.
set removed_fillers {}
set eco_fillers 0
proc place_in_filler {name master target_x target_y} {
    upvar #0 block block fillers fillers removed_fillers removed_fillers eco_fillers eco_fillers
    upvar #0 filler_masters filler_masters vdd vdd vss vss
    set width [$master getWidth]
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {![dict exists $fillers $row_y] || [$row_box xMin] > $target_x + 200000 || [$row_box xMax] < $target_x - 200000} {
            continue
        }
        set site [[$row getSite] getWidth]
        set run_start -1
        set run_end -1
        foreach filler [lsort -integer -index 0 [dict get $fillers $row_y]] {
            lassign $filler x_min x_max
            if {$x_min < [$row_box xMin] || $x_max > [$row_box xMax]} {
                continue
            }
            if {$x_min != $run_end} {
                set run_start $x_min
            }
            set run_end $x_max
            if {$run_end - $run_start < $width} {
                continue
            }
            set x [expr {min(max($target_x - $width / 2, $run_start), $run_end - $width)}]
            set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
            if {$x < $run_start} {
                incr x $site
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $row]
            }
        }
    }
    lassign $best cost x row
    set row_y [[$row getBBox] yMin]

    set left {}
    set right {}
    set kept {}
    foreach filler [dict get $fillers $row_y] {
        lassign $filler x_min x_max inst
        if {$x_max <= $x || $x_min >= $x + $width} {
            lappend kept $filler
            continue
        }
        lappend removed_fillers [$inst getName]
        if {$x_min < $x} {
            set left [list $x_min $x]
        }
        if {$x_max > $x + $width} {
            set right [list [expr {$x + $width}] $x_max]
        }
        odb::dbInst_destroy $inst
    }
    dict set fillers $row_y $kept

    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss

    foreach gap [list $left $right] {
        if {$gap eq {}} {
            continue
        }
        lassign $gap gap_start gap_end
        foreach filler_master $filler_masters {
            while {$gap_end - $gap_start >= [$filler_master getWidth]} {
                set filler [odb::dbInst_create $block $filler_master eco_fill_$eco_fillers]
                incr eco_fillers
                $filler setOrient [$row getOrient]
                $filler setLocation $gap_start $row_y
                $filler setPlacementStatus PLACED
                [$filler findITerm VDD] connect $vdd
                [$filler findITerm VSS] connect $vss
                incr gap_start [$filler_master getWidth]
            }
        }
    }
    puts [format "eco: %s %s at (%.2f, %.2f) %s" $name [$master getName] [expr {$x / 1000.0}] [expr {$row_y / 1000.0}] \
        [$row getOrient]]
    return $inst
}

# test mode buffer below the TEST_MODE pad's core pin
set test_mode_pad [$block findInst u_pad_TEST_MODE]
set test_mode_pin [$test_mode_pad findITerm p2c]
set test_mode_net [$test_mode_pin getNet]
set pin_box [$test_mode_pin getBBox]
set buffer [place_in_filler eco_test_mode_buffer $buffer_master [$pin_box xCenter] [$pin_box yMin]]
set buffer_net [odb::dbNet_create $block eco_test_mode]
[$buffer findITerm A] connect $test_mode_net
[$buffer findITerm X] connect $buffer_net
set changed_nets [list $test_mode_net $buffer_net]

# Each chain end reaches its SCAN_OUT pad through an AND with test mode. The pad's diode moves with
# the pad input to the new net, and the chain end keeps its driver.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [$block findInst u_pad_SCAN_OUT_$chain]
    set pad_pin [$pad findITerm c2p]
    set chain_net [$pad_pin getNet]
    set diode [$block findInst pad_diode_u_pad_SCAN_OUT_${chain}_c2p]
    set diode_box [$diode getBBox]
    set gate [place_in_filler eco_scan_out_and_$chain $and_master [$diode_box xCenter] [$diode_box yMin]]
    set pad_net [odb::dbNet_create $block eco_scan_out_$chain]
    $pad_pin disconnect
    [$diode findITerm A] disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $buffer_net
    [$gate findITerm X] connect $pad_net
    $pad_pin connect $pad_net
    [$diode findITerm A] connect $pad_net
    lappend changed_nets $chain_net $pad_net
}

# the changed nets lose their wiring, to be routed alone
set names {}
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setWireOrdered 0
    lappend names [$net getName]
}
puts "eco: [llength $changed_nets] nets to route: [join $names { }]"
puts "eco: [llength $removed_fillers] fillers removed, $eco_fillers fillers added"

set file [open $output/changed_nets.txt w]
puts $file [join $names \n]
close $file
set file [open $output/removed_fillers.txt w]
puts $file [join $removed_fillers \n]
close $file

check_placement
write_db $output/bagley_chip.odb
write_def $output/bagley_chip.def
