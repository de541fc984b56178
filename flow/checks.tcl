set faults {}
set block [ord::get_db_block]

# constraints: every warning while reading them, such as a name that matches nothing
foreach line [split $constraint_messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} {
        lappend faults "constraints: $line"
    }
}

# unconstrained endpoints
# A port on which a clock is defined (CK_OUT) passes, because check_setup counts it as an endpoint
# without a check although its paths are timed as that clock's latency.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints}
set expected 0
set listed 0
set listing 0
foreach line [split $setup_report "\n"] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> expected]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        incr listed
        if {$endpoint in $clock_sources} {
            puts "check: $endpoint is the source of a clock and carries no data check"
        } else {
            lappend faults "unconstrained endpoint $endpoint"
        }
    } else {
        set listing 0
    }
}
if {$listed != $expected} {
    lappend faults "check_setup names $listed of $expected unconstrained endpoints"
}

# placement, with macros inside the core and on the site grid
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
set core [$block getCoreArea]
set site [[[ord::get_db] findMaster sg13g2_inv_1] getSite]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend faults "macro [$inst getName] is off the site grid"
    }
}

# supplies: connected grids, and no supply pin left off them
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} connected] || !$connected} {
        lappend faults "power grid: $net is not connected ($connected)"
    }
}
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins]} {
    lappend faults "[llength $open_pins] supply pins off their supply, first [lrange $open_pins 0 4]"
}

foreach fault $faults {
    puts "check: FAIL $fault"
}
if {[llength $faults]} {
    error "placement checks: [llength $faults] failed"
}
puts "check: constraints, endpoints, placement and supplies pass"
