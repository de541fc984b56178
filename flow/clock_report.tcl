source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FINAL_ODB)
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rc_rules
set block [ord::get_db_block]

# late arrivals at the slow corner, early ones at the fast corner, from the CLK_IN port
proc insertion {pin corner} {
    get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
}
proc span {values} {
    if {![llength $values]} {
        return [format "%-22s" none]
    }
    format "%3d, %5.3f to %5.3f ns" [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
proc worst {values} {
    if {![llength $values]} {
        return -
    }
    format "%6.3f" [tcl::mathfunc::min {*}$values]
}
proc clock_pin {pin} {
    get_pins -quiet [get_full_name [get_property $pin instance]]/CLK
}

set memory_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach clock_pin $sram_clock_pins {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend memory_pins $inst $clock_pin
        }
    }
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Insertion delay from the CLK_IN port at each memory clock pin and at the flops that launch into"
puts $report "its port and capture from it, with the worst hold slack of those paths (extracted parasitics)."
foreach corner {slow fast} {
    puts $report ""
    puts $report "$corner corner"
    puts $report [format "%-46s %9s  %-23s %9s  %-23s %9s" "memory clock pin" insertion "launching flops" "hold (ns)" "capturing flops" "hold (ns)"]
    foreach {inst clock_pin} $memory_pins {
        set name [$inst getName]
        set port [string index $clock_pin 0]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || $pin_name eq $clock_pin || ![string match "${port}_*" $pin_name]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [get_pins $name/$pin_name]
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs [get_pins $name/$pin_name]
            }
        }

        # launching flops and hold at the memory inputs
        set launch_insertions {}
        set launch_slacks {}
        set launch_flops {}
        if {[llength $inputs]} {
            foreach path [find_timing_paths -to $inputs -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
                lappend launch_slacks [get_property $path slack]
                set clock [clock_pin [get_property $path startpoint]]
                if {[llength $clock] && [get_full_name $clock] ni $launch_flops} {
                    lappend launch_flops [get_full_name $clock]
                    lappend launch_insertions [insertion $clock $corner]
                }
            }
        }

        # capturing flops and hold at their data pins
        set capture_insertions {}
        set capture_slacks {}
        set capture_flops {}
        if {[llength $outputs]} {
            foreach path [find_timing_paths -through $outputs -path_delay min -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
                lappend capture_slacks [get_property $path slack]
                set clock [clock_pin [get_property $path endpoint]]
                if {[llength $clock] && [get_full_name $clock] ni $capture_flops} {
                    lappend capture_flops [get_full_name $clock]
                    lappend capture_insertions [insertion $clock $corner]
                }
            }
        }

        puts $report [format "%-46s %6.3f ns  %-23s %9s  %-23s %9s" $name/$clock_pin \
            [insertion [get_pins $name/$clock_pin] $corner] [span $launch_insertions] [worst $launch_slacks] \
            [span $capture_insertions] [worst $capture_slacks]]
    }
}

# the memories' lead over the flops takes setup from the paths into a memory and gives it to its
# read paths
puts $report ""
puts $report "slow corner setup"
puts $report [format "%-46s %9s  %-23s %9s" "memory clock pin" lead "paths into the memory" "read paths"]
set flop_insertions {}
foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock] && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend flop_insertions [insertion $pin slow]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_insertions] / [llength $flop_insertions]}]
foreach {inst clock_pin} $memory_pins {
    set name [$inst getName]
    set port [string index $clock_pin 0]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || $pin_name eq $clock_pin || ![string match "${port}_*" $pin_name]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [get_pins $name/$pin_name]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [get_pins $name/$pin_name]
        }
    }
    set into {}
    set read {}
    if {[llength $inputs]} {
        foreach path [find_timing_paths -to $inputs -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1] {
            lappend into [get_property $path slack]
        }
    }
    if {[llength $outputs]} {
        foreach path [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1] {
            lappend read [get_property $path slack]
        }
    }
    puts $report [format "%-46s %6.3f ns  %23s %9s" $name/$clock_pin \
        [expr {$flop_mean - [insertion [get_pins $name/$clock_pin] slow]}] [worst $into] [worst $read]]
}
puts $report [format "lead against the mean clk flop insertion of %.3f ns" $flop_mean]

# clock gates as nodes of the tree: each gate's registers, their insertion against the gate's own
# clock pin, and the setup slack of its enable at the slow corner
proc clock_source {iterm} {
    set net [$iterm getNet]
    set buffers 0
    while {$net ne "NULL"} {
        set source ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set source $candidate
            }
        }
        if {$source eq ""} {
            return [list [$net getName] $buffers]
        }
        set inst [$source getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [list [$inst getName] $buffers]
        }
        incr buffers
        set net [[$inst findITerm A] getNet]
    }
    return [list none $buffers]
}
set gates {}
set sinks [open $::env(CLOCK_SINKS) w]
puts $sinks "instance\tcell\tsource\tbuffers"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [clock_source $clock] source buffers
    puts $sinks "[$inst getName]\t[[$inst getMaster] getName]\t$source\t$buffers"
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        dict set gates [$inst getName] source $source
    }
    dict lappend registers $source [$inst getName]
}
close $sinks
puts $report ""
puts $report "clock gates, slow corner"
puts $report [format "%-52s %9s %9s  %-23s %7s %9s" "gate" "fed from" "gate clk" "registers" "lead" "enable"]
foreach gate [dict keys $gates] {
    set loads [expr {[dict exists $registers $gate] ? [dict get $registers $gate] : {}}]
    set gate_insertion [insertion [get_pins $gate/CLK] slow]
    set load_insertions [lmap load $loads {insertion [get_pins $load/CLK] slow}]
    set lead [expr {[llength $load_insertions] ? [tcl::mathop::+ {*}$load_insertions] / [llength $load_insertions] - $gate_insertion : 0.0}]
    set source [dict get $gates $gate source]
    puts $report [format "%-52s %9s %6.3f ns  %-23s %4.3f %9s" $gate \
        [expr {[dict exists $gates $source] ? "gate" : "clk"}] $gate_insertion [span $load_insertions] $lead \
        [format "%6.3f" [get_property [get_pins $gate/GATE] slack_max]]]
}
close $report
puts "clock report: [expr {[llength $memory_pins] / 2}] memory clock pins written to $::env(CLOCK_REPORT)"
