source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(FLOW_BUILD)/place/bagley_chip.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc find_macro {path} {
    set pattern "[string map {/ {[./]}} $path]\[./\]u_sram$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "cts: no macro $path"
}

# CK_OUT inverter off the clock until the tree stands
set clock_net [[scan_pad_pin CLK_IN p2c] getNet]
set ck_out_inverter [[driver [[scan_pad_pin CK_OUT c2p] getNet]] getInst]
set ck_out_input [$ck_out_inverter findITerm A]
$ck_out_input disconnect

# trunk: west of the keep-out, down to the channel above the north inner row, west to the eastern
# inner channel, down it to the middle of the band and west to the middle of the core
foreach {row paths} $macro_rows {
    set boxes [lmap path $paths {[find_macro $path] getBBox}]
    dict set row_low $row [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
    dict set row_high $row [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    dict set row_boxes $row [lsort -integer -index 0 [lmap box $boxes {list [$box xMin] [$box xMax]}]]
}
set keepout_left [expr {[um [$core xMax]] - $keepout_size}]
set trunk_x [expr {$keepout_left - $trunk_clearance}]
set channel_y [expr {([dict get $row_low north_outer] + [dict get $row_high north_inner]) / 2}]
set inner [dict get $row_boxes north_inner]
set channel_x [um [expr {([lindex $inner 1 1] + [lindex $inner 2 0]) / 2}]]
set band_y [expr {([dict get $row_low north_inner] + [dict get $row_high south_inner]) / 2}]
set centre_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set waypoints [list $trunk_x [expr {[um [$core yMax]] - 5.0}] $trunk_x $channel_y $channel_x $channel_y \
    $channel_x $band_y $centre_x $band_y]

set points [lrange $waypoints 0 1]
foreach {x1 y1} [lrange $waypoints 0 end-2] {x2 y2} [lrange $waypoints 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {max(1, round($length / $trunk_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
        lappend points [expr {$x1 + ($x2 - $x1) * $step / $steps}] [expr {$y1 + ($y2 - $y1) * $step / $steps}]
    }
}

set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads {
    $iterm disconnect
}
set master [$db findMaster $trunk_buffer]
set net $clock_net
set index 0
set trunk_cells {}
set trunk_nets [list [$clock_net getName]]
foreach {x y} $points {
    set buffer [odb::dbInst_create $block $master "clock_trunk_$index"]
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_trunk_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend trunk_cells "clock_trunk_$index"
    lappend trunk_nets "clock_trunk_net_$index"
    incr index
}
foreach iterm $loads {
    $iterm connect $net
}
set trunk_end $net
global_connect
detailed_placement
puts [format "cts: trunk of %d %s over %.0f um, ending at (%.0f, %.0f) um" $index $trunk_buffer \
    [tcl::mathop::+ {*}[lmap {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {expr {abs($x2 - $x1) + abs($y2 - $y1)}}]] \
    $centre_x $band_y]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]

# the layout tool's own limits on the tree come from CTS_OPTIONS
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
    {*}[expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

foreach name $trunk_cells {
    if {[$block findInst $name] eq "NULL"} {
        error "cts: the tree builder took out $name"
    }
}

# clock pins of the memories and of the clk flops
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
                lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
set flop_pins {}
foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend flop_pins $pin
    }
}
proc arrivals {pins kind} { lmap pin $pins {get_property $pin arrival_${kind}_rise} }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
proc report_arrivals {label} {
    foreach kind {max min} corner {slow fast} {
        set flops [arrivals $::flop_pins $kind]
        set srams [arrivals $::sram_pins $kind]
        set all [concat $flops $srams]
        puts [format "cts: %s, %s corner: flops %.3f to %.3f ns (mean %.3f), memories %.3f to %.3f ns, spread %.3f ns" \
            $label $corner [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}
report_arrivals "tree"

# memories ahead of the flops: each memory clock pin gets a buffer of its own, fed from the net on
# its branch of the tree that brings it closest to the target, never past a clock gate or from the
# trunk. The buffer stands beside the net's driver, so the branch carries only its input.
set sram_target [expr {[mean [arrivals $flop_pins max]] - $sram_lead}]
set sram_buffer [$db findMaster $sram_clock_buffer]
set sram_feeds {}
set index 0
foreach pin $sram_pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set branch [list $net]
    while {[set source [driver $net]] ne "" && [string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]
        && [[$source getInst] getName] ni $trunk_cells} {
        set net [[[$source getInst] findITerm A] getNet]
        lappend branch $net
    }
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_$index"]
    set feed [odb::dbNet_create $block "sram_clock_net_$index"]
    $feed setSigType CLOCK
    $iterm disconnect
    $iterm connect $feed
    [$buffer findITerm X] connect $feed
    dict set sram_feeds $pin [list $buffer $branch 0]
    incr index
}
proc feed_branch {pin level} {
    lassign [dict get $::sram_feeds $pin] buffer branch
    set level [expr {max(0, min($level, [llength $branch] - 1))}]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set net [lindex $branch $level]
    $input connect $net
    $buffer setLocation {*}[[[driver $net] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set ::sram_feeds $pin [list $buffer $branch $level]
}
foreach pin $sram_pins {
    feed_branch $pin 0
}
global_connect
detailed_placement
estimate_parasitics -placement

# each round moves a feed one level up where the memory is late and one down where it is early
for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach pin $sram_pins {
        lassign [dict get $sram_feeds $pin] buffer branch level
        set error [expr {[get_property $pin arrival_max_rise] - $sram_target}]
        if {$error > 0.06 && $level < [llength $branch] - 1} {
            feed_branch $pin [expr {$level + 1}]
            incr moved
        } elseif {$error < -0.06 && $level > 0} {
            feed_branch $pin [expr {$level - 1}]
            incr moved
        }
    }
    if {!$moved} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
report_arrivals "memories ahead"

# CK_OUT inverter on the clock net of the CMD flops, so that CK_OUT leaves with their latency
set cmd_clocks [dict create]
foreach term [$block getBTerms] {
    if {![string match CMD* [$term getName]]} {
        continue
    }
    set net [[scan_pad_pin [$term getName] c2p] getNet]
    while {[set source [driver $net]] ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL"} {
        dict incr cmd_clocks [[[[$source getInst] findITerm CLK] getNet] getName]
    }
}
set cmd_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $cmd_clocks] 0]
set net [$block findNet $cmd_net]
while {[set source [driver $net]] ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
    set net [[[$source getInst] findITerm A] getNet]
}
if {$source ne "" && [string match sg13g2_slgcp_* [[[$source getInst] getMaster] getName]]} {
    error "cts: the CMD flops are clocked behind [[$source getInst] getName], so CK_OUT would stop with it"
}
$ck_out_input connect [$block findNet $cmd_net]
$ck_out_inverter setLocation {*}[[[driver [$block findNet $cmd_net]] getInst] getLocation]
detailed_placement
set_dont_touch [get_cells [$ck_out_inverter getName]]
estimate_parasitics -placement
set cmd_flop_pins [lmap iterm [[$block findNet $cmd_net] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "CLK" ? [get_pins [[$iterm getInst] getName]/CLK] : [continue]}
}]
set inverter_pin [get_pins [$ck_out_inverter getName]/A]
puts [format "cts: CK_OUT inverter on %s, %.3f ns slow and %.3f ns fast against %.3f and %.3f at the CMD flops" \
    $cmd_net [get_property $inverter_pin arrival_max_rise] [get_property $inverter_pin arrival_min_rise] \
    [mean [arrivals $cmd_flop_pins max]] [mean [arrivals $cmd_flop_pins min]]]

# test clock muxes and the taps that feed them
foreach pin [get_pins *.u_mux/A1] {
    set iterm [$block findITerm [get_full_name $pin]]
    set tap [[driver [$iterm getNet]] getInst]
    set distance [expr {abs([[$tap getBBox] xCenter] - [[[$iterm getInst] getBBox] xCenter]) + abs([[$tap getBBox] yCenter] - [[[$iterm getInst] getBBox] yCenter])}]
    puts [format "cts: %s fed by %s, %.0f um away, at %.3f ns slow" [get_full_name $pin] [$tap getName] [um $distance] \
        [get_property $pin arrival_max_rise]]
}

# hold into the memories: a delay cell on each input pin short of the margin
proc short_memory_inputs {} {
    set short {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $::sram_clock_pins} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $::sram_hold_margin} {
                lappend short $pin
            }
        }
    }
    return $short
}
proc pad_memory_inputs {} {
    for {set round 0} {$round < 3} {incr round} {
        set short [short_memory_inputs]
        puts "cts: [llength $short] memory inputs short of $::sram_hold_margin ns of hold"
        if {![llength $short]} {
            break
        }
        foreach pin $short {
            insert_buffer -buffer_cell $::hold_cell -load_pins $pin -buffer_name sram_hold -net_name sram_hold
        }
        global_connect
        detailed_placement
        estimate_parasitics -placement
    }
}
pad_memory_inputs

# setup and hold at both corners
repair_timing -setup
repair_timing -hold
global_connect
detailed_placement
estimate_parasitics -placement
pad_memory_inputs

# figures
report_arrivals "repaired"
puts "cts: [llength [short_memory_inputs]] memory inputs short of $sram_hold_margin ns of hold after repair"
foreach pin $sram_pins {
    puts [format "cts: %s %.3f ns slow, %.3f ns fast" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set pad_output [get_pins [[[scan_pad_pin CLK_IN p2c] getInst] getName]/p2c]
puts [format "cts: the CLK_IN pad takes %.3f ns slow, %.3f ns fast" [get_property $pad_output arrival_max_rise] [get_property $pad_output arrival_min_rise]]
proc worst_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
foreach corner {slow fast} {
    puts [format "cts: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [worst_slack max $corner] [worst_slack min $corner]]
}
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]] || [string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
puts [format "cts: %d hold cells, %.0f um2, %.2f %% of %.0f um2 of standard cells" $hold_cells $hold_area \
    [expr {100 * $hold_area / $cell_area}] $cell_area]
set intruders 0
set keepout_box [list [expr {[$core xMax] - round($keepout_size * $dbu)}] [expr {[$core yMax] - round($keepout_size * $dbu)}]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isPad] && [$box xMax] > [lindex $keepout_box 0] && [$box yMax] > [lindex $keepout_box 1]} {
        incr intruders
    }
}
puts "cts: $intruders cells over the keep-out"
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency -corner slow
report_clock_latency -corner fast

write_db $::env(FLOW_BUILD)/cts/bagley_chip.odb
write_def $::env(FLOW_BUILD)/cts/bagley_chip.def
write_verilog -remove_cells [list sg13g2_Corner {*}$pad_fillers] $::env(FLOW_BUILD)/cts/bagley_chip.v
