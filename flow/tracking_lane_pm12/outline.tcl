# ----------------------------------------------------------------------
# outline.tcl           Lane outline from its rows and cell area
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set site_w 0.48
set row_h  3.78

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core rows fill the lane's height inside a margin of one row at the
# north and south. Pins sit on the die edge, six sites from the core.
set rows     $::env(LANE_ROWS)
set margin_x [expr {6 * $site_w}]
set margin_y $row_h
set core_h   [expr {($rows - 2) * $row_h}]
set core_w   [expr {ceil($cell_area / $::env(LANE_UTILIZATION) / $core_h / $site_w) * $site_w}]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$rows * $row_h}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

puts [format "lane outline: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_w $core_h $die_w $die_h]
