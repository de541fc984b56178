source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(CHECK_ODB)
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION)] ? $::env(CHECK_INSERTION) : 3.5}]
set spread_limit [expr {[info exists ::env(CHECK_SPREAD)] ? $::env(CHECK_SPREAD) : 0.6}]
set hold_share_limit [expr {[info exists ::env(CHECK_HOLD_SHARE)] ? $::env(CHECK_HOLD_SHARE) : 8.0}]
set failures 0
proc result {name ok text} {
    puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# clock pins of the clk flops and of the memories
set pins {}
foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend pins $pin
    }
}
set flops [llength $pins]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/$name]
        }
    }
}
result pins [expr {$flops > 0 && [llength $pins] > $flops}] "$flops flops and [expr {[llength $pins] - $flops}] memory clock pins on clk"

# insertion from the CLK_IN port and its spread, late at the slow corner and early at the fast one
foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
    set latest -1e9
    set earliest 1e9
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {$arrival > $latest} {
            set latest $arrival
            set last_pin [get_full_name $pin]
        }
        set earliest [expr {min($earliest, $arrival)}]
    }
    result insertion [expr {$latest <= $insertion_limit}] \
        [format "%s corner, %.3f ns at most (%s), limit %.2f ns" $corner $latest $last_pin $insertion_limit]
    result spread [expr {$latest - $earliest <= $spread_limit}] \
        [format "%s corner, %.3f ns, from %.3f to %.3f ns, limit %.2f ns" $corner [expr {$latest - $earliest}] \
            $earliest $latest $spread_limit]
}

# CK_OUT runs free: its path from the CLK_IN pad holds only buffers and inverters, no clock gate
set net [[[$block findInst u_pad_CK_OUT] findITerm c2p] getNet]
set stages 0
while {$net ne "NULL"} {
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    if {$source eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
        break
    }
    incr stages
    set net [[$source findITerm A] getNet]
}
set origin [expr {$source eq "" ? "no driver" : "[$source getName] ([[$source getMaster] getName])"}]
result ck_out [expr {$source ne "" && [$source getName] eq "u_pad_CLK_IN"}] \
    "CK_OUT reaches back through $stages buffers and inverters to $origin"

# delay cells and hold buffers in the standard-cell area, fill cells left out
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getName] in $filler_cells} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]] || [regexp {^(sram_)?hold} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_cells [expr {$share < $hold_share_limit}] \
    [format "%d hold cells, %.0f um2, %.2f %% of %.0f um2, limit %.1f %%" $hold_cells $hold_area $share $cell_area $hold_share_limit]

if {$failures} {
    error "clock checks: $failures failed"
}
puts "clock checks: all pass"
