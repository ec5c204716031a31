# ----------------------------------------------------------------------
# anchors.tcl           Registers moved to the pins they serve
# ----------------------------------------------------------------------

# Global placement pulls registers toward the logic that reads them, so
# right after it the registers whose paths start at a fixed pin are moved
# there, with the gates between pin and register. Legalization and setup
# repair then follow. The cells of one bit take one row each.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set site   [[lindex [$block getRows] 0] getSite]
set row_h  [expr {[$site getHeight] / double($dbu)}]
set moved  0

proc stack_cells {cells x y step} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach cell $cells {
        # A gate shared by two read paths may already be fixed by the other
        if {[$cell getPlacementStatus] eq "FIRM"} {
            continue
        }
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
        set y [expr {$y + $step}]
    }
    return [llength $cells]
}

proc pin_xy {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list $found [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ======================================================================
# SRAM read registers
# ======================================================================

# A macro's read data arrives 5.4 ns into the 6.67 ns cycle at the slow
# corner, so the first cell on each read net stands at the edge of the
# keep-out in front of its pin. Legalization once pushed such registers
# up to 380 um along a crowded row, and the read wire then ran over the
# macro past its 64 fF limit, so these cells are fixed on legal sites and
# kept from resizing. Each takes the nearest of six rows where it clears
# its neighbours, because the pins stand closer than a register is wide.

# Cells from a pin to the first register, through at most six gates
proc capture_path {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            return [list $inst]
        }
        if {$depth >= 6} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set path [capture_path [$out getNet] [expr {$depth + 1}]]
                if {$path ne {}} {
                    return [linsert $path 0 $inst]
                }
            }
        }
    }
    return {}
}

# Row piece at the row starting at y that reaches x
proc row_at {y x} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
            return $row
        }
    }
    return "NULL"
}

set halo      $::env(SRAM_KEEPOUT)
set bands     6
set row_dbu   [$site getHeight]
set site_dbu  [$site getWidth]
set core_y0   [[$block getCoreArea] yMin]
set fixed     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match "RM_IHPSG13_*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set first_y [expr {$core_y0 + int(ceil(double([$box yMax] + $halo_dbu - $core_y0) / $row_dbu)) * $row_dbu}]
        set step    $row_dbu
    } else {
        set first_y [expr {$core_y0 + int(floor(double([$box yMin] - $halo_dbu - $core_y0) / $row_dbu) - 1) * $row_dbu}]
        set step    [expr {-$row_dbu}]
    }

    # Read pins from west to east
    set reads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set path [capture_path $net 0]
        if {$found && $path ne {}} {
            lappend reads [list $pin_x $path]
        }
    }
    set reads [lsort -integer -index 0 $reads]

    array unset band_end
    for {set band 0} {$band < $bands} {incr band} {
        set band_end($band) -1
    }
    foreach read $reads {
        lassign $read pin_x path
        set cell   [lindex $path 0]
        if {[$cell getPlacementStatus] eq "FIRM"} {
            continue
        }
        set width  [[$cell getMaster] getWidth]
        set placed 0
        for {set band 0} {$band < $bands && !$placed} {incr band} {
            set y   [expr {$first_y + $band * $step}]
            set row [row_at $y $pin_x]
            if {$row eq "NULL"} {
                continue
            }
            set row_x0 [[$row getBBox] xMin]
            set row_x1 [[$row getBBox] xMax]
            set x [expr {$row_x0 + int(round(double($pin_x - $width / 2 - $row_x0) / $site_dbu)) * $site_dbu}]
            set x [expr {max($x, $band_end($band), $row_x0)}]
            set x [expr {min($x, $row_x0 + (($row_x1 - $row_x0 - $width) / $site_dbu) * $site_dbu)}]
            if {$x < $band_end($band) || $x > $pin_x || $x + $width < $pin_x} {
                continue
            }
            $cell setOrient [$row getOrient]
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            $cell setDoNotTouch 1
            set band_end($band) [expr {$x + $width}]
            set placed 1
            incr fixed
        }
        if {!$placed} {
            utl::warn FLW 922 "No free site in front of a read pin of [$inst getName] for [$cell getName]."
        }

        # The rest of the path follows the fixed cell, away from the macro
        lassign [$cell getLocation] cell_x cell_y
        set rest [lrange $path 1 end]
        if {$rest ne {}} {
            incr moved [stack_cells $rest [expr {$cell_x / double($dbu)}] \
                [expr {($first_y + $bands * $step) / double($dbu)}] [expr {$step / double($dbu)}]]
        }
    }
}
utl::info FLW 923 "Fixed $fixed cells on SRAM read nets in front of their pins."

# ======================================================================
# Pin registers
# ======================================================================

# The ADC samples, the sample enable and the time sync are registered at
# their pins, so each first register stands just inside its pin.

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![regexp {^(adc_sample\[\d+\]|adc_valid|time_sync)$} [$bterm getName]]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] == [[$block getDieArea] xMin]} {
        set x [expr {[$core xMin] / double($dbu) + 2.0}]
        set y [expr {[$box yMin] / double($dbu)}]
    } else {
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$core yMin] / double($dbu) + $row_h}]
    }
    incr moved [stack_cells [capture_path [$bterm getNet] 0] $x $y $row_h]
}

utl::info FLW 921 "Moved $moved cells next to the SRAM and port pins they serve."

# ======================================================================
# Port buffers
# ======================================================================

source [file join [file dirname [info script]] .. common port_buffers.tcl]
