# ----------------------------------------------------------------------
# read_registers.tcl    Read registers moved next to their SRAM pins
# ----------------------------------------------------------------------

# A macro's read data arrives 5.4 ns into the 6.67 ns cycle at the slow
# corner, so each read register must sit at its pin. Global placement
# pulls these registers toward their loads instead, across the channel,
# so after it each one is moved, with any gate between pin and register,
# to the edge of the keep-out in front of its pin. The cells of one bit
# take one row each, and neighbouring bits alternate between two bands
# of rows, because the pins are closer together than a register is wide.

proc microns_of {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cells from a read pin to the first register, through at most three gates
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
        if {$depth >= 3} {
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

set halo   $::env(SRAM_KEEPOUT)
set block  [ord::get_db_block]
set site   [[lindex [$block getRows] 0] getSite]
set row_h  [microns_of [$site getHeight]]
set moved  0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match "RM_IHPSG13_*" [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set edge_y [expr {[microns_of [$box yMax]] + $halo}]
        set step   $row_h
    } else {
        set edge_y [expr {[microns_of [$box yMin]] - $halo - $row_h}]
        set step   [expr {-$row_h}]
    }
    set bit 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            continue
        }
        set row [expr {($bit % 2) * 3}]
        foreach cell [capture_path $net 0] {
            set y [expr {$edge_y + $row * $step}]
            $cell setLocation $pin_x [expr {round($y * [$block getDbUnitsPerMicron])}]
            $cell setPlacementStatus PLACED
            incr row
            incr moved
        }
        incr bit
    }
}

utl::info FLW 921 "Moved $moved read-path cells next to their SRAM pins."
