# ----------------------------------------------------------------------
# check_route.tcl       Placement, supplies, wiring and constraints
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

set block [ord::get_db_block]

proc figure {name value} {
    puts [format "figure %-22s %d" $name $value]
}

# ======================================================================
# Placement and supplies
# ======================================================================

set illegal [catch {check_placement -verbose} message]
figure illegal_placement $illegal

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
figure unconnected_supply_pins $unconnected

# ======================================================================
# Wiring
# ======================================================================

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
            puts "unrouted net [$net getName]"
        }
    }
}
figure unrouted_nets $unrouted

# ======================================================================
# Constraints
# ======================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
check_setup -verbose -multiple_clock -no_clock -loops

# An endpoint that a set_max_delay alone bounds, as the reset
# synchronizers are, still counts as unconstrained in check_setup.
with_output_to_variable listing {
    check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set object [expr {[string first / $name] < 0 ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    set bounded 0
    if {$object ne ""} {
        foreach path [find_timing_paths -to $object -path_delay max] {
            if {[get_property $path slack] ne "INF"} {
                set bounded 1
            }
        }
    }
    if {!$bounded} {
        incr unconstrained
        puts "unconstrained endpoint $name"
    }
}
figure unconstrained_endpoints $unconstrained
puts "check_route done"
