# ----------------------------------------------------------------------
# top_views.tcl         Top abstract and timing view of one corner
# ----------------------------------------------------------------------

set level  $::env(LEVEL)
set corner $::env(CORNER)
set out    $::env(OUT)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
            RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

array set cell_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}
array set sram_corner {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}

# ======================================================================
# Design
# ======================================================================

# One corner is loaded a session, because with several every view gets
# the slow clock-to-output.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
read_liberty $::env(LANE_VIEWS)/tracking_lane_$corner.lib
read_db $::env(ODB)

# ======================================================================
# Constraints and parasitics
# ======================================================================

# The ports count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ======================================================================
# Views
# ======================================================================

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# ======================================================================
# Abstract
# ======================================================================

# Every TopMetal1 shape of the grid lies on a supply pin, so those shapes
# are taken out of this session's copy before the abstract is written.
# Left in, they would cover TopMetal1 with an obstruction over the pins
# that the chip's grid drops onto.
proc within {box pins} {
    foreach pin $pins {
        if {[$box xMin] >= [$pin xMin] && [$box xMax] <= [$pin xMax] &&
            [$box yMin] >= [$pin yMin] && [$box yMax] <= [$pin yMax]} {
            return 1
        }
    }
    return 0
}

proc top_layer {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [[$via getTopLayer] getName]
}

proc supply_pins_only {} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                        lappend pins $box
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[top_layer $box] ne "TopMetal1"} continue
                if {![within $box $pins]} {
                    utl::error FLW 921 "[$net getName] has TopMetal1 metal off its pins at\
                        ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])."
                }
                odb::dbSBox_destroy $box
                incr taken
            }
        }
    }
    utl::info FLW 923 "$taken TopMetal1 grid shapes stand as supply pins in the abstract."
}

# The top is filled on TopMetal1 between the supply straps, so the chip
# must not route there. TopMetal1 is obstructed over the whole outline
# but for the supply pins and their spacing, slab by slab between the
# pins' edges, and the obstruction is added to the written abstract.
proc fill_obstruction {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set space [$layer getSpacing]
    set pins  {}
    set edges [list [$die xMin] [$die xMax]]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                set left  [expr {max([$die xMin], [$box xMin] - $space)}]
                set right [expr {min([$die xMax], [$box xMax] + $space)}]
                lappend pins [list $left [expr {[$box yMin] - $space}] $right [expr {[$box yMax] + $space}]]
                lappend edges $left $right
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    set rectangles {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set low [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $low} {
                lappend rectangles [list $left $low $right [expr {min($y0, [$die yMax])}]]
            }
            set low [expr {max($low, $y1)}]
        }
        if {$low < [$die yMax]} {
            lappend rectangles [list $left $low $right [$die yMax]]
        }
    }
    return $rectangles
}

proc add_obstruction {lef layer rectangles} {
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set die [[ord::get_db_block] getDieArea]
    set lines [list "    LAYER $layer ;"]
    foreach rectangle $rectangles {
        set corners {}
        foreach {x y} $rectangle {
            lappend corners [ord::dbu_to_microns [expr {$x - [$die xMin]}]] [ord::dbu_to_microns [expr {$y - [$die yMin]}]]
        }
        lappend lines "     RECT  [join $corners] ;"
    }
    if {[regsub {\n  OBS\n} $text "\n  OBS\n[join $lines \n]\n" text] != 1} {
        utl::error FLW 924 "No obstruction section in $lef."
    }
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
    utl::info FLW 925 "[llength $rectangles] $layer obstructions keep the chip off the top's fill."
}

if {$corner eq "slow"} {
    supply_pins_only
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    add_obstruction $out/$level.lef TopMetal1 [fill_obstruction]
}
