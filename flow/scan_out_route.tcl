source [file join [file dirname [info script]] setup.tcl]

# Every net but the changed ones is special wiring in this DEF, so the router routes the changed
# nets alone and leaves the rest, the clock trunks included, where they are.
read_def $::env(ECO_SCRATCH)
set output $::env(ECO_OUTPUT)

# The changed nets run far beside clock wires: in a first try the buffer's net ran 620 um on the
# track next to a clock net on Metal5 and moved that net's sinks by 8 ps. They keep four times the
# spacing on the upper layers, which costs nothing in a scratch session that routes ten nets.
create_ndr -name eco_spacing -spacing {Metal3:Metal5 *4}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        assign_ndr -ndr eco_spacing -net [$net getName]
    }
}

set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $output/congestion.rpt

file delete $output/route_drc.rpt
detailed_route -output_drc $output/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit

# The held nets' copies break rules of their own (the router's patches stand alone there), so
# only markers on a changed net or a new cell count.
set changed_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        lappend changed_nets [$net getName]
    }
}
set markers 0
set held_markers 0
if {[file exists $output/route_drc.rpt]} {
    set report [open $output/route_drc.rpt]
    foreach marker [lrange [split [string map {"violation type:" \x01} [read $report]] \x01] 1 end] {
        regexp {srcs:([^\n]*)} $marker -> sources
        set ours 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && $name in $changed_nets} {
                set ours 1
            }
            if {[string match inst:eco_* $source]} {
                set ours 1
            }
        }
        if {$ours} {
            incr markers
        } else {
            incr held_markers
        }
    }
    close $report
}
puts "eco: $markers markers on the changed nets and new cells, $held_markers among the held nets' copies"
set antennas [check_antennas]
puts "eco: $antennas antenna violations"

write_def $output/routed.def
if {$markers > 0 || $antennas > 0} {
    error "the changed nets are not routed clean"
}
