source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $kit_views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_views/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macro_cells {
    read_lef $kit_views/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc result {name ok text} {
    puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} { expr {double($value) / $::dbu} }
proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# utilization
set core [$block getCoreArea]
set keepout_dbu [expr {round($keepout_size * $dbu)}]
set keepout [list [expr {[$core xMax] - $keepout_dbu}] [expr {[$core yMax] - $keepout_dbu}] [$core xMax] [$core yMax]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_size * $keepout_size}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
    [format "%.2f %% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
result square [expr {[$core dx] == [$core dy]}] [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

# keep-out
set intruders {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] && [overlaps [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
        lappend intruders [$row getName]
    }
}
set top_level [[[[ord::get_db] getTech] findLayer TopMetal1] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level < $top_level && [overlaps $box $keepout]} {
                lappend intruders "[$net getName] strap"
                break
            }
        }
    }
}
set routed_layers {}
set source [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $source line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {!$in_nets || ![regexp {(ROUTED|FIXED|COVER|NEW) +(\S+) +(.*)$} $line -> kind layer rest]} {
        continue
    }
    dict set routed_layers $layer 1
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest]
    set xs {}
    set ys {}
    foreach {whole x y} $points {
        lappend xs [expr {$x eq "*" ? [lindex $xs end] : $x}]
        lappend ys [expr {$y eq "*" ? [lindex $ys end] : $y}]
    }
    set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
    if {[llength $xs] && $level < $top_level} {
        set box [odb::Rect x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        if {[overlaps $box $keepout]} {
            lappend intruders "wire on $layer"
        }
    }
}
close $source
result keep-out [expr {![llength $intruders]}] \
    "[format {%.0f x %.0f um at the core's north-east corner} $keepout_size $keepout_size][expr {[llength $intruders] ? ", holds [lrange $intruders 0 4]" : ""}]"

# routing layers
lassign $signal_layers lowest highest
set allowed {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $lowest} { set inside 1 }
    if {$inside && [$layer getType] eq "ROUTING"} { lappend allowed [$layer getName] }
    if {[$layer getName] eq $highest} { set inside 0 }
}
set stray [lmap layer [dict keys $routed_layers] {expr {$layer in $allowed ? [continue] : $layer}}]
result layers [expr {$signal_layers eq {Metal1 Metal5} && ![llength $stray]}] \
    "signals on [join $signal_layers ..][expr {[llength $stray] ? ", wires on $stray" : ""}]"

# pads: side, order and supplies
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match sg13g2_Corner [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
        continue
    }
    set label ""
    foreach {kind cell} $supply_pad_cells {
        if {[$master getName] eq $cell} { set label @$kind }
    }
    if {$label eq ""} {
        set net [[$inst findITerm pad] getNet]
        set label [expr {$net eq "NULL" ? "?" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict lappend pads $side [list $label $x $y [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
foreach {side expected} $pad_sides {
    set members [expr {[dict exists $pads $side] ? [dict get $pads $side] : {}}]
    switch $side {
        north { set members [lsort -real -decreasing -index 1 $members] }
        south { set members [lsort -real -increasing -index 1 $members] }
        default { set members [lsort -real -decreasing -index 2 $members] }
    }
    set found [lmap pad $members {lindex $pad 0}]
    set in_order [expr {$found eq [lrange $expected 0 end]}]
    result "pads $side" $in_order [expr {$in_order ? "[llength $found] pads in order" : "found $found"}]
    set abutting {}
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
        if {[string index [lindex $a 0] 0] ne "@" && [string index [lindex $b 0] 0] ne "@"} {
            continue
        }
        if {$side in {north south}} {
            set gap [expr {max([lindex $a 3], [lindex $b 3]) - min([lindex $a 4], [lindex $b 4])}]
        } else {
            set gap [expr {max([lindex $a 5], [lindex $b 5]) - min([lindex $a 6], [lindex $b 6])}]
        }
        if {$gap <= 0} {
            lappend abutting "[lindex $a 0]/[lindex $b 0]"
        }
    }
    result "gaps $side" [expr {![llength $abutting]}] [expr {[llength $abutting] ? "supply pads abut: $abutting" : "a filler beside every supply pad"}]
}

# macros: pins toward the logic, inner channels
proc find_macro {path} {
    set pattern "[string map {/ {[./]}} $path]\[./\]u_sram$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
foreach {row paths} $macro_rows {
    set edge [dict get $macro_pin_edges $row]
    set placed {}
    foreach path $paths {
        set inst [find_macro $path]
        if {$inst eq ""} {
            result macro 0 "$path missing"
            continue
        }
        set box [$inst getBBox]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set pin [$iterm getBBox]
                lappend xs [$pin xMin] [$pin xMax]
                lappend ys [$pin yMin] [$pin yMax]
            }
        }
        set pins [odb::Rect x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        set reach [expr {$dbu}]
        switch $edge {
            south { set ok [expr {[$pins yMax] <= [$box yMin] + $reach}] }
            north { set ok [expr {[$pins yMin] >= [$box yMax] - $reach}] }
            west { set ok [expr {[$pins xMax] <= [$box xMin] + $reach}] }
            east { set ok [expr {[$pins xMin] >= [$box xMax] - $reach}] }
        }
        result macro $ok "$path [$inst getOrient], pins [expr {$ok ? "on the" : "not on the"}] $edge edge"
        lappend placed [list [$box xMin] [$box xMax]]
    }
    if {[string match *inner $row]} {
        set placed [lsort -integer -index 0 $placed]
        foreach a [lrange $placed 0 end-1] b [lrange $placed 1 end] {
            set channel [um [expr {[lindex $b 0] - [lindex $a 1]}]]
            result channel [expr {$channel >= 60.0 && $channel <= 80.0}] [format "%s channel %.1f um" $row $channel]
        }
    }
}

# scan chains
set twins [dict values $scan_twins]
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $twins} {
        incr flops
    } elseif {[dict exists $scan_twins $name]} {
        lappend plain [$inst getName]
    }
}
result "scan flops" [expr {$flops > 0 && ![llength $plain]}] "$flops scan flops, [llength $plain] plain flops"
proc pad_pin {port pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] findITerm $pin]
        }
    }
    return ""
}
proc next_in_chain {net} {
    set pending [list $net]
    set seen {}
    set output ""
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($master eq $::scan_lockup && $pin eq "D")} {
                return $iterm
            }
            if {$pin eq "c2p" && [string match SCAN_OUT* [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]]} {
                set output $iterm
            }
            # buffers, and the AND with TEST_MODE in front of each scan output pad
            if {([regexp {^sg13g2_(buf|inv)_} $master] && [$iterm isInputSignal]) || ([regexp {^sg13g2_and2_} $master] && $pin eq "A")} {
                foreach next [$inst getITerms] {
                    if {[$next isOutputSignal]} { lappend pending [$next getNet] }
                }
            }
        }
    }
    return $output
}
set lengths {}
set ends {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [pad_pin "SCAN_IN\[$chain\]" p2c]
    set length 0
    set lockups 0
    set last ""
    set end ""
    set net [expr {$start eq "" ? "NULL" : [$start getNet]}]
    while {1} {
        set iterm [next_in_chain $net]
        if {$iterm eq ""} {
            break
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            set end [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
            break
        }
        if {[[$inst getMaster] getName] eq $scan_lockup} {
            incr lockups
        } else {
            incr length
            set last [$inst getName]
        }
        set net [[$inst findITerm Q] getNet]
        if {$length > $flops} {
            break
        }
    }
    lappend lengths $length
    lappend ends $end
    incr chained $length
    set on_first [regexp {(^|[./])first(\$|\[|$)} $last]
    result "scan chain" [expr {[string match SCAN_OUT* $end] && !$on_first}] \
        "SCAN_IN\[$chain\] to [expr {$end eq "" ? "nowhere" : $end}], $length flops, $lockups lockup latches, last [expr {$on_first ? "a synchronizer's first stage" : "[lindex [split $last .] end]"}]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result "scan balance" [expr {[llength [lsort -unique $ends]] == $scan_chains && $spread <= 4 && $chained == $flops}] \
    "$scan_chains chains of $lengths flops, $chained of $flops flops chained"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
