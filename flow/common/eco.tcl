# ----------------------------------------------------------------------
# eco.tcl               Timing and load repair on a routed top
# ----------------------------------------------------------------------

# Runs in the stock flow's environment of the ECO variant, on a copy of
# the routed database (eco_start.*) timed with sign-off's own parasitics
# of that layout (ECO_SPEF_SLOW, ECO_SPEF_FAST), and writes 6_1_fill.odb
# for the final report and GDS steps.

source $::env(SCRIPTS_DIR)/load.tcl

proc fail {message} {
    puts "FAIL eco: $message"
    exit 1
}

load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
        fail "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}

# Sign-off derates cells and wires by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set block [ord::get_db_block]
puts [format "eco_before setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# ======================================================================
# Repair
# ======================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# An SRAM clock pin that stands more than 0.05 ns after its earliest read
# flip-flop on these parasitics gets a leaf buffer of the strongest size.
# The tree's estimate had put the 6-channel top's bank 3 0.07 ns ahead of
# its readers, and sign-off's parasitics put it 0.21 ns behind them, at
# the end of a long wire from a sg13g2_buf_1.
source [file join [file dirname [info script]] macro_readers.tcl]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
    if {![get_property $pin is_clock] || ![::macro_clock_on_core $pin]} {
        continue
    }
    set readers [::macro_clock_readers $pin]
    if {[llength $readers] == 0} {
        continue
    }
    set earliest 1e9
    foreach reader $readers {
        set earliest [expr {min($earliest, [get_property [get_pins $reader] arrival_max_rise])}]
    }
    set offset [expr {[get_property $pin arrival_max_rise] - $earliest}]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_cells -of_objects $driver]
    if {$offset > 0.05 && [string match "sg13g2_buf_*" [get_property $leaf ref_name]]} {
        replace_cell $leaf sg13g2_buf_16
        puts [format "eco_macro_clock %s %+.3f ns, leaf %s now sg13g2_buf_16, %+.3f ns" [get_full_name $pin] $offset \
            [get_full_name $leaf] [expr {[get_property $pin arrival_max_rise] - $earliest}]]
    }

    # A pin still late stands behind a weak tree cell that drives its
    # leaf: on release 3.0's 6-channel top, banks 0 and 1 shared a
    # sg13g2_inv_2 at 0.19 ns of slew and bank 3 had a sg13g2_inv_1, and
    # flat clock read the pins 0.151 to 0.163 ns after their readers at
    # the slow corner. That cell takes the smallest size of its kind that
    # brings the pin level with its earliest reader, or else the one that
    # brings it nearest; the routed layout read up to 0.015 ns later than
    # this estimate, which the aim of zero leaves room for.
    set offset [expr {[get_property $pin arrival_max_rise] - $earliest}]
    set parent_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/A]] \
        -filter "direction == output"]
    if {$offset <= 0.02 || [llength $parent_pin] == 0} {
        continue
    }
    set parent [get_cells -of_objects $parent_pin]
    set kind   [get_property $parent ref_name]
    if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $kind -> family size]} {
        continue
    }
    set best_master $kind
    set best_offset $offset
    foreach larger {2 4 8 16} {
        if {$larger <= $size} {
            continue
        }
        replace_cell $parent ${family}_$larger
        set trial [expr {[get_property $pin arrival_max_rise] - $earliest}]
        if {$trial < $best_offset} {
            set best_master ${family}_$larger
            set best_offset $trial
        }
        if {$trial <= 0.0} {
            break
        }
    }
    replace_cell $parent $best_master
    puts [format "eco_macro_clock %s %+.3f ns, tree cell %s %s now %s, %+.3f ns" [get_full_name $pin] $offset \
        [get_full_name $parent] $kind $best_master [expr {[get_property $pin arrival_max_rise] - $earliest}]]
}

# The margins cover the fill, which these parasitics leave out and which
# cost flat timing up to 80 ps, and the nets that are routed again, which
# repair times on estimates: at 0.10 ns a slew buffer that the stage put
# on an acquisition path read +0.12 ns here and +0.091 ns once routed.
repair_design -cap_margin 10 -slew_margin 10

# Case analysis holds the test ports constant, so design repair passes
# over their trees. Where one of their pins stands over the transition
# limit on these parasitics, the ports are freed for a second design
# repair: the derivative's test_mode tree, loaded by the lanes' antenna
# diodes after its repair in the flow, reached 1.053 ns.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set test_over [sta::max_slew_violation_count]
if {$test_over > 0} {
    repair_design -cap_margin 10 -slew_margin 10
}
set_case_analysis 0 $test_ports
puts "eco_test_port_slews $test_over pins over the limit before repair, [sta::max_slew_violation_count] after"
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.03

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco_changed_cells [llength $changed]"

# Nets of new, resized or moved cells are routed anew
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_rerouted_nets [dict size $touched]"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# ======================================================================
# Checks and result
# ======================================================================

if {![file exists $drc_report]} {
    fail "no router report at $drc_report"
}
set channel [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "eco_router_violations $violations"
if {$violations > 0} {
    fail "$violations router violations, listed in $drc_report"
}
if {![design_is_routed]} {
    fail "nets are left unrouted"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco_antenna_violations $antennas"
if {$antennas > 0} {
    fail "$antennas antenna violations"
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_final.sdc
puts "PASS eco: [llength $changed] cells changed, [dict size $touched] nets routed again"
