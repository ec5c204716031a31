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
# corner, so each read register sits at the edge of the keep-out in front
# of its pin. Neighbouring bits alternate between two bands of three
# rows, because the pins are closer together than a register is wide.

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

set halo $::env(SRAM_KEEPOUT)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match "RM_IHPSG13_*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set edge_y [expr {[$box yMax] / double($dbu) + $halo}]
        set step   $row_h
    } else {
        set edge_y [expr {[$box yMin] / double($dbu) - $halo - $row_h}]
        set step   [expr {-$row_h}]
    }
    set bit 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [pin_xy $iterm] found pin_x pin_y
        if {!$found} {
            continue
        }
        set y [expr {$edge_y + ($bit % 2) * 3 * $step}]
        incr moved [stack_cells [capture_path $net 0] $pin_x $y $step]
        incr bit
    }
}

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
