# ----------------------------------------------------------------------
# stage_timing.tcl      Worst slack of one flow stage by corner
# ----------------------------------------------------------------------

proc fail {text} {
    puts "FAIL stage_timing $::level $::stage $::mode: $text"
    exit 1
}

# A step that stops with an error fails the run with its message
proc step {label body} {
    if {[catch {uplevel 1 $body} message]} {
        fail "$label: [lindex [split $message \n] 0]"
    }
}

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unnamed"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "unnamed"}]
set mode  [expr {[info exists ::env(MODE)] ? $::env(MODE) : "unnamed"}]

if {$stage ni {place cts grt route flow}} {
    fail "unknown stage, not one of place cts grt route flow"
}

# The routed stage is read from its DEF, as sign-off reads it, and is
# extracted with sign-off's rules, so it needs no RC file
set inputs {SDC}
if {$stage eq "route"} {
    lappend inputs DEF
} else {
    lappend inputs ODB RC
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "no readable $name"
    }
}
if {![string match "*.$mode.sdc" [file tail $::env(SDC)]]} {
    fail "constraints $::env(SDC) are not those of mode $mode"
}

# ======================================================================
# Libraries by corner
# ======================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
           RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# The lane's views are given for a top, one file a corner, and each goes
# to the corner that its name ends in
set lane_libs [expr {[info exists ::env(LIBS)] ? $::env(LIBS) : ""}]

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
if {[llength $corners] == 0 || [llength [lsearch -all -inline -not -regexp $corners {^(slow|fast)$}]]} {
    fail "corners '$corners' are not among slow and fast"
}
define_corners {*}$corners
foreach corner $corners {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    if {![string match tracking_lane* $level]} {
        foreach sram $srams {
            lappend libs $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
        }
        set views [lsearch -all -inline $lane_libs *_$corner.lib]
        if {[llength $views] != 1} {
            fail "expected one lane view for corner $corner in LIBS, found [llength $views]"
        }
        lappend libs {*}$views
    }
    foreach lib $libs {
        if {![file readable $lib]} {
            fail "no Liberty $lib"
        }
        step "read_liberty $lib" {read_liberty -corner $corner $lib}
    }
}

if {$stage eq "route"} {
    if {![info exists ::env(LEFS)] || [llength $::env(LEFS)] == 0} {
        fail "no LEFS for the routed DEF"
    }
    foreach lef $::env(LEFS) {
        if {![file readable $lef]} {
            fail "no LEF $lef"
        }
        step "read_lef $lef" {read_lef $lef}
    }
    step "read_def" {read_def $::env(DEF)}
} else {
    step "read_db" {read_db $::env(ODB)}
}

# ======================================================================
# Parasitics
# ======================================================================

# A session of one corner takes the RC file's lines of that corner
if {$stage ne "route"} {
    set stream [open $::env(RC)]
    set rc_lines [split [read $stream] \n]
    close $stream
    foreach line $rc_lines {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {\-corner\s+(\S+)} $line -> rc_corner] && $rc_corner ni $corners} {
            continue
        }
        step "RC file: $line" $line
    }
}

# Per-cut resistance of sign-off's extraction, in ohms
array set cut_resistance {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
if {![info exists ::env(WORK)]} {
    fail "no WORK folder for the parasitics"
}
file mkdir $::env(WORK)
set spef $::env(WORK)/${level}_${stage}_${mode}_[join $corners _]

# Each corner's SPEF is the one extraction with its capacitance unit
# scaled, which is how sign-off derives its slow and fast parasitics.
proc scaled_spef {source target factor} {
    set input [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {!$found && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $factor}] $unit"
            set found 1
        }
        puts $output $line
    }
    close $input
    close $output
    if {!$found} {
        fail "no *C_UNIT line in $source"
    }
}

proc extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
}

proc estimate {} {
    switch $::stage {
        place - cts { estimate_parasitics -placement }
        grt         { estimate_parasitics -global_routing }
    }
}

# Sign-off reads the wires before the constraints, because the port
# budgets refer to the register nearest the mean clock arrival. The
# estimates are taken again once the constraints name the clock nets,
# which get wire values of their own.
switch $stage {
    place - cts - grt {
        step "estimate_parasitics" estimate
    }
    route {
        set tech [ord::get_db_tech]
        foreach {layer ohms} [array get cut_resistance] {
            step "cut resistance of $layer" {[$tech findLayer $layer] setResistance $ohms}
        }
        step "extract_parasitics" {extract $spef.spef}
        array set scale {slow 1.12 fast 0.88}
        foreach corner $corners {
            step "scaled SPEF $corner" {scaled_spef $spef.spef ${spef}_$corner.spef $scale($corner)}
            step "read_spef $corner" {read_spef -corner $corner ${spef}_$corner.spef}
            file delete ${spef}_$corner.spef
        }
    }
    flow {
        # The stock flow's final report: the database's own cut
        # resistance, as the RC file left it, and one SPEF for both corners
        step "extract_parasitics" {extract $spef.spef}
        step "read_spef" {read_spef $spef.spef}
    }
}

foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    puts [format "stage_timing_cut %-7s %8.4f ohm" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# ======================================================================
# Constraints
# ======================================================================

set tree_built [expr {$stage ne "place"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
step "read_sdc" {read_sdc $::env(SDC)}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage in {place cts grt}} {
    step "estimate_parasitics" estimate
}

# ======================================================================
# Worst slack
# ======================================================================

foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set slack ""
        step "worst_slack $check $corner" {set slack [worst_slack -$side -corner $corner]}
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "no constrained $check path at corner $corner"
        }
        puts [format "stage_timing %s %s %s %s %s %.4f" $level $stage $mode $corner $check $slack]
    }
}

# The routed stage also gives the pin with the least transition slack
# against the constraints' and the cells' limits
if {$stage eq "route"} {
    foreach corner $corners {
        sta::redirect_string_begin
        report_check_types -max_slew -corner $corner -digits 3
        set report [sta::redirect_string_end]
        if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $report -> pin limit slew slack state]} {
            fail "no max slew figure at corner $corner"
        }
        puts [format "stage_timing_transition %s %s %s %s %.4f %.4f %s" $level $mode $corner $pin $slew $limit $state]
    }
}

puts "PASS stage_timing $level $stage $mode"
