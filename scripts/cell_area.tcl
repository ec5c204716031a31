# ----------------------------------------------------------------------
# cell_area.tcl         Standard-cell area of a placed level
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "cell area %.1f um2" $area]
