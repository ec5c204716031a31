# ----------------------------------------------------------------------
# utilization.tcl       Cell, macro and core areas of one placed level
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
# A placed level comes as DEF, a synthesized one as its netlist
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_def $::env(DEF)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc area {width height} {
    global dbu
    expr {double($width) * $height / $dbu / $dbu}
}

# ======================================================================
# Areas by kind
# ======================================================================

# Taps, fillers and end caps carry no function, so they count as core
# that the cells may not use rather than as cells.
set cells        0.0
set cell_count   0
set physical     0.0
set macros       0.0
set macro_count  0
set blocks       0.0
set block_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [area [$master getWidth] [$master getHeight]]
    set type   [$master getType]
    if {[$master isBlock]} {
        if {[string match "RM_IHPSG13_*" [$master getName]]} {
            set macros [expr {$macros + $size}]
            incr macro_count
        } else {
            set blocks [expr {$blocks + $size}]
            incr block_count
        }
    } elseif {[$master isFiller] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set physical [expr {$physical + $size}]
    } else {
        set cells [expr {$cells + $size}]
        incr cell_count
    }
}

# ======================================================================
# Figures
# ======================================================================

puts [format "level_cell_area_um2     %.1f" $cells]
puts [format "level_cell_count        %d"   $cell_count]
puts [format "level_physical_area_um2 %.1f" $physical]
puts [format "level_macro_area_um2    %.1f" $macros]
puts [format "level_macro_count       %d"   $macro_count]
puts [format "level_block_area_um2    %.1f" $blocks]
puts [format "level_block_count       %d"   $block_count]
if {![info exists ::env(NETLIST)]} {
    puts [format "level_core_area_um2     %.1f" [area [$core dx] [$core dy]]]
}
