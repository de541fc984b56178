proc scan_pad_pin {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] findITerm $pin]
        }
    }
    error "scan: no pad on $port"
}

proc scan_pad_net {port pin} {
    set pad_pin [scan_pad_pin $port $pin]
    set net [$pad_pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {[ _ ] {}} [string tolower $port]]"]
        $pad_pin connect $net
    }
    return $net
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set enable [scan_pad_net SCAN_EN p2c]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} {
            continue
        }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::scan_twins $master]] $name]
        foreach {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped for scan flops"
}

# domain and edge of a flop: back through buffers, inverters, clock gates and the functional side
# of the test clock muxes to a clock pad
proc scan_clock {inst} {
    set iterm [$inst findITerm CLK]
    set falling 0
    while {1} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list unknown $falling]
        }
        set master [[$driver getMaster] getName]
        if {[[$driver getMaster] isPad]} {
            set port [[lindex [[[$driver findITerm pad] getNet] getBTerms] 0] getName]
            foreach {domain clock_port} $::scan_domains {
                if {$clock_port eq $port} {
                    return [list $domain $falling]
                }
            }
            return [list unknown $falling]
        } elseif {[string match sg13g2_inv_* $master]} {
            set falling [expr {!$falling}]
            set iterm [$driver findITerm A]
        } elseif {[string match sg13g2_buf_* $master]} {
            set iterm [$driver findITerm A]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set iterm [$driver findITerm A0]
        } else {
            return [list unknown $falling]
        }
    }
}

# down the west half of a strip and back up its east half, in rows of the given height
proc scan_route {units row} {
    set xs [lsort -real [lmap unit $units {dict get $unit x}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set order {}
    foreach half {west east} rows_order {-decreasing -increasing} {
        set rows [dict create]
        foreach unit $units {
            if {([dict get $unit x] < $middle) == ($half eq "west")} {
                dict lappend rows [expr {int([dict get $unit y] / $row)}] $unit
            }
        }
        set across -increasing
        foreach key [lsort -integer $rows_order [dict keys $rows]] {
            set members [lmap unit [dict get $rows $key] {list [dict get $unit x] $unit}]
            lappend order {*}[lmap pair [lsort -real $across -index 0 $members] {lindex $pair 1}]
            set across [expr {$across eq "-increasing" ? "-decreasing" : "-increasing"}]
        }
    }
    return $order
}

proc scan_stitch {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set twins [dict values $::scan_twins]
    set domains [dict keys $::scan_domains]

    # a synchronizer's first stage goes with its second stage, so no chain ends on it
    set flops [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $twins ? $inst : [continue]}}]
    set partner [dict create]
    foreach inst $flops {
        if {![regexp {(^|[./])first(\$|\[|$)} [$inst getName]]} {
            continue
        }
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [regexp {(^|[./])second(\$|\[|$)} [$next getName]]} {
                dict set partner $inst $next
            }
        }
    }
    set seconds [dict values $partner]

    # units by domain, falling-edge flops apart since they open their chain
    set units [dict create]
    foreach inst $flops {
        if {$inst in $seconds} {
            continue
        }
        lassign [scan_clock $inst] domain falling
        if {$domain ni $domains} {
            puts "scan: [$inst getName] has no known clock and joins clk"
            set domain clk
        }
        set box [$inst getBBox]
        set unit [dict create domain $domain x [expr {[$box xCenter] / double($dbu)}] \
            y [expr {[$box yCenter] / double($dbu)}] flops [list $inst]]
        if {[dict exists $partner $inst]} {
            dict lappend unit flops [dict get $partner $inst]
        }
        dict set unit falling $falling
        dict lappend units [expr {$falling ? "falling" : $domain}] $unit
    }

    # strips of clk from west to east; each other domain joins the strip that holds its middle
    set chains $::scan_chains
    set clk_units [lsort -real -index 0 [lmap unit [dict get $units clk] {list [dict get $unit x] $unit}]]
    set edges {}
    for {set chain 1} {$chain < $chains} {incr chain} {
        lappend edges [lindex $clk_units [expr {$chain * [llength $clk_units] / $chains}] 0]
    }
    set extra [lrepeat $chains {}]
    foreach group [concat falling [lrange $domains 1 end]] {
        if {![dict exists $units $group]} {
            continue
        }
        set members [dict get $units $group]
        set middle [expr {[tcl::mathop::+ {*}[lmap unit $members {dict get $unit x}]] / [llength $members]}]
        foreach unit $members {
            set x [expr {$group eq "falling" ? [dict get $unit x] : $middle}]
            set strip [llength [lmap edge $edges {expr {$x >= $edge ? 1 : [continue]}}]]
            lset extra $strip [concat [lindex $extra $strip] [list [list $group $unit]]]
        }
    }

    # scan pads in the order of the strips
    foreach kind {SCAN_IN SCAN_OUT} pin {p2c c2p} {
        set pads {}
        foreach term [$block getBTerms] {
            if {[string match "$kind\\\[*" [$term getName]]} {
                lappend pads [list [$term getName] [[[[scan_pad_pin [$term getName] $pin] getInst] getBBox] xCenter]]
            }
        }
        set $kind [lsort -real -index 1 $pads]
    }

    set total [llength $flops]
    set position 0
    set test_mode [scan_pad_net TEST_MODE p2c]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
        set groups [dict create]
        foreach item [lindex $extra $chain] {
            lassign $item group unit
            dict lappend groups $group $unit
            incr size -[llength [dict get $unit flops]]
        }
        set own {}
        while {$size > 0 && $position < [llength $clk_units]} {
            set unit [lindex $clk_units $position 1]
            lappend own $unit
            incr size -[llength [dict get $unit flops]]
            incr position
        }
        dict set groups clk $own
        set order {}
        foreach group [concat falling $domains] {
            if {[dict exists $groups $group] && [llength [dict get $groups $group]]} {
                lappend order {*}[scan_route [dict get $groups $group] 40.0]
            }
        }
        lassign [lindex $SCAN_IN $chain] in_port
        lassign [lindex $SCAN_OUT $chain] out_port
        set net [scan_pad_net $in_port p2c]
        set domain falling
        set lockups 0
        set length 0
        foreach unit $order {
            # lockup latch, open while the clock of the domain behind it is low
            if {$domain ne "falling" && ![dict get $unit falling] && $domain ne [dict get $unit domain]} {
                set location [$last getLocation]
                set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup] "scan_lockup_${chain}_$lockups"]
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_${chain}_$lockups"]
                foreach inst [list $latch $tie] {
                    $inst setLocation {*}$location
                    $inst setPlacementStatus PLACED
                }
                set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block "scan_lockup_out_${chain}_$lockups"]
                [$latch findITerm Q] connect $net
                incr lockups
            }
            foreach inst [dict get $unit flops] {
                [$inst findITerm SCD] connect $net
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_[$inst getName]"]
                    [$inst findITerm Q] connect $net
                }
                set last $inst
                incr length
            }
            set domain [expr {[dict get $unit falling] ? "falling" : [dict get $unit domain]}]
        }

        # The chain reaches its scan output pad through an AND with TEST_MODE, which holds the pad
        # at 0 in func. The pad leaves its tie cell for the gate.
        set output [scan_pad_pin $out_port c2p]
        set tie_net [$output getNet]
        set gate [odb::dbInst_create $block [$db findMaster $::scan_out_gate] "scan_out_gate_$chain"]
        set pin_box [$output getBBox]
        set core [$block getCoreArea]
        $gate setLocation [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}] \
            [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $test_mode
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm X] connect $gated
        $output disconnect
        $output connect $gated
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        puts "scan: chain $chain from $in_port to $out_port, $length flops, $lockups lockup latches"
    }
}
