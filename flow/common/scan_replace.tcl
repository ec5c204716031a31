# ----------------------------------------------------------------------
# scan_replace.tcl      Registers to scan flops, clock gates to scan_en
# ----------------------------------------------------------------------

# The swap runs on the floorplan, before the power grid, because the
# library's own scan replacement fails on IHP once the grid exists. The
# scan data pins are joined by the stitching step after placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_replace: no scan_en net"
}

# First stages of synchronizers stay plain flops, outside every chain
set ::scan_skip_patterns [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {*.meta*}}]

proc scan_skipped {name} {
    foreach pattern $::scan_skip_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Flip-flops
# ======================================================================

array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set swapped 0
set skipped 0
set gates   0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    if {[scan_skipped $name]} {
        incr skipped
        continue
    }

    # The twin has extra pins, so a new instance takes the old one's nets and name
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] "scan_swap_$swapped"]
    foreach pin {CLK D Q RESET_B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# ======================================================================
# Clock gates
# ======================================================================

# Synthesis ties the test enable of every gate it infers low. Those
# gates take scan_en instead, so that gated registers shift.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    if {[tie_driven [$test_pin getNet]]} {
        $test_pin disconnect
        $test_pin connect $scan_enable
        incr gates
    }
}

# Tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr ties
    }
}

puts "scan replace: $swapped flops swapped, $skipped left plain, $gates clock gates on scan_en, $ties ties removed"
