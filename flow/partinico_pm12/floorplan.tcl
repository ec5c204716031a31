# ----------------------------------------------------------------------
# floorplan.tcl         Two lane columns, three macro rows, keep-outs
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# ======================================================================
# Layout parameters
# ======================================================================

# West strip for the ADC capture and pairing registers. Every pin of the
# derivative's lane faces the spine, so the mirrored column stands
# against the east edge of the core.
set front_end_width  [expr {54 * $site_width}]
set lane_gap         [expr {6 * $row_height}]
set back_gap         [expr {6 * $row_height}]
set sram_halo        $::env(SRAM_KEEPOUT)
set side_gap         [expr {42 * $site_width}]

# Rows of the vertical stack, south to north
set south_row_rows     32
set south_channel_rows 30
set north_row_rows     32
set north_channel_rows 42
set fifo_row_rows      37

# ======================================================================
# Lanes
# ======================================================================

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tracking_lane"} {
        if {![regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            utl::error FLW 931 "Lane instance [$inst getName] carries no lane number."
        }
        lappend lanes [list $index $inst]
    }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 6} {
    utl::error FLW 932 "Found [llength $lanes] lanes, the derivative has 6."
}

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_w      [microns [$lane_master getWidth]]
set lane_h      [microns [$lane_master getHeight]]

# Lanes 0 and 1 form the north row, 4 and 5 the south one. Even lanes
# stand in the west column, odd lanes in the east column mirrored, so
# that both columns turn their spine pins toward the spine between them.
set lane_y0     [expr {$core_y0 + ($south_row_rows + $south_channel_rows) * $row_height}]
set west_x      [snap [expr {$core_x0 + $front_end_width}] $core_x0 $site_width]
set east_x      [snap [expr {$core_x1 - $lane_w}] $core_x0 $site_width]
set spine_x0    [expr {$west_x + $lane_w}]
set spine_x1    $east_x
set lane_top    [expr {$lane_y0 + 3 * $lane_h + 2 * $lane_gap}]
if {$spine_x1 - $spine_x0 < 300.0} {
    utl::error FLW 933 [format "The spine is %.2f um wide, under 300 um." [expr {$spine_x1 - $spine_x0}]]
}

foreach entry $lanes {
    lassign $entry index inst
    set row [expr {$index / 2}]
    set y   [expr {$lane_y0 + (2 - $row) * ($lane_h + $lane_gap)}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
    }
}

# ======================================================================
# SRAM macros
# ======================================================================

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match "*${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 934 "Expected one macro matching $name, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

foreach name {fft_bank0 fft_bank1 fft_bank2 fft_bank3 twiddle fir_sum0 fir_sum1 fir_sum2 fir_coef fifo_low fifo_high} {
    set macro($name) [find_macro u_$name]
}

# Row slots. R1 faces south over C1 from the north edge, R2 faces it
# from above the lanes, and R3 faces north over C3 from the south edge.
set y_r3 $core_y0
set y_r2 [expr {$lane_top + $back_gap}]
set y_c1 [expr {$y_r2 + $fifo_row_rows * $row_height}]
set y_r1 [expr {$core_y1 - $north_row_rows * $row_height}]
set north_channel [expr {$y_r1 - $y_c1}]
if {abs($north_channel - $north_channel_rows * $row_height) > 0.01} {
    utl::error FLW 935 [format "The north channel is %.2f um, the plan has %d rows." $north_channel $north_channel_rows]
}

# R1, west to east from the west edge. The twiddle table faces the
# banks from R2, so that the acquisition macros end short of the FIFO
# pair, whose record and APB logic then shares little of C1 with them.
# The banks stand three side gaps apart, because the butterflies' wires
# to the ends of neighbouring banks overflowed global routing where the
# banks stood one gap apart.
set north_gap [expr {3 * $side_gap}]
set x $core_x0
foreach name {fft_bank0 fft_bank1 fft_bank2} {
    set place($name) [list $x $y_r1 R0]
    set x [snap_up [expr {$x + [macro_width $macro($name)] + $north_gap}] $core_x0 $site_width]
}
if {$x - $north_gap > $core_x1} {
    utl::error FLW 936 "The north row runs past the east edge of the core."
}

# R2: the twiddle table and bank 3 west of the spine, the FIFO pair east
# of it against the east edge, with the west part of the spine left open
# toward C1. Bank 3 ends 100.32 um inside the spine's west edge, where it
# stood before the lanes were narrowed, because 100 um further west it
# faced the first two banks across C1 and the butterflies' wires
# overflowed global routing there.
set r2_overlap 100.32
set place(fifo_high) [list [snap [expr {$core_x1 - [macro_width $macro(fifo_high)]}] $core_x0 $site_width] $y_r2 MX]
set place(fifo_low)  [list [snap [expr {[lindex $place(fifo_high) 0] - $side_gap - [macro_width $macro(fifo_low)]}] $core_x0 $site_width] $y_r2 MX]
set place(fft_bank3) [list [snap [expr {$spine_x0 + $r2_overlap - $side_gap - [macro_width $macro(fft_bank3)]}] $core_x0 $site_width] $y_r2 MX]
set place(twiddle)   [list [snap [expr {[lindex $place(fft_bank3) 0] - $side_gap - [macro_width $macro(twiddle)]}] $core_x0 $site_width] $y_r2 MX]
set spine_opening [expr {[lindex $place(fifo_low) 0] - $sram_halo - $spine_x0}]
if {$spine_opening < 200.0} {
    utl::error FLW 937 [format "The spine opens %.2f um toward the north channel, under 200 um." $spine_opening]
}

# R3: two sums west of the spine, a gap below the spine for the south
# pins and the clock, then the third sum and the coefficients against
# the east edge. With the third sum at the spine's east edge, the spine's
# traffic into C3 overflowed global routing at that sum's corner.
set place(fir_sum0) [list $core_x0 $y_r3 MX]
set place(fir_sum1) [list [snap_up [expr {$core_x0 + [macro_width $macro(fir_sum0)] + $side_gap}] $core_x0 $site_width] $y_r3 MX]
set place(fir_coef) [list [snap [expr {$core_x1 - [macro_width $macro(fir_coef)]}] $core_x0 $site_width] $y_r3 MX]
set place(fir_sum2) [list [snap [expr {[lindex $place(fir_coef) 0] - $side_gap - [macro_width $macro(fir_sum2)]}] $core_x0 $site_width] $y_r3 MX]
set south_gap_x0 [expr {[lindex $place(fir_sum1) 0] + [macro_width $macro(fir_sum1)] + $sram_halo}]
set south_gap_x1 [expr {[lindex $place(fir_sum2) 0] - $sram_halo}]
if {$south_gap_x1 - $south_gap_x0 < 150.0} {
    utl::error FLW 938 [format "The gap in the south row is %.2f um, under 150 um." [expr {$south_gap_x1 - $south_gap_x0}]]
}

foreach name [array names place] {
    lassign $place($name) x y orient
    place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orient -exact
}

# ======================================================================
# Keep-outs
# ======================================================================

proc keep_out {x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    create_blockage -region [list [expr {max($x0, [microns [$core xMin]])}] [expr {max($y0, [microns [$core yMin]])}] \
                                  [expr {min($x1, [microns [$core xMax]])}] [expr {min($y1, [microns [$core yMax]])}]]
}

foreach name [array names macro] {
    set box [$macro($name) getBBox]
    keep_out [expr {[microns [$box xMin]] - $sram_halo}] [expr {[microns [$box yMin]] - $sram_halo}] \
             [expr {[microns [$box xMax]] + $sram_halo}] [expr {[microns [$box yMax]] + $sram_halo}]
}

# ======================================================================
# Spine logic of all six lanes
# ======================================================================

# The collection selects one of the 24 result streams, whose pins sit on
# the spine edges of all six lanes. Left to the placer, its registers and
# the decimator's select stood in C3, so the select ran up the spine to
# the north row's pins and the data back down, and the path missed setup
# by 66 ps at sign-off. The tap selection reads mon_sample of every lane,
# so it joins them there, and only the selected tap runs north. The pilot
# unit stays free: in the region its gates spilled over the west lanes
# and legalized up to 1.5 mm apart, and an adder path missed by 17 ns.
# The region keeps every other cell out, so it is a band of 16 rows
# across the spine at the middle row's result pins, about three times
# the area of its cells. Over the whole middle row it left a hole in
# the spine, and the first global route overflowed at both its ends.
set middle_y0 [expr {$lane_y0 + $lane_h + $lane_gap}]
set band_y0   [snap [expr {$middle_y0 + 0.2 * $lane_h - 8 * $row_height}] $core_y0 $row_height]
set band_y1   [expr {$band_y0 + 16 * $row_height}]
set collect   [odb::dbRegion_create $block spine_middle]
$collect setRegionType INCLUSIVE
odb::dbBox_create $collect [expr {round(($spine_x0 + $sram_halo) * [$block getDbUnitsPerMicron])}] [expr {round($band_y0 * [$block getDbUnitsPerMicron])}] \
                           [expr {round(($spine_x1 - $sram_halo) * [$block getDbUnitsPerMicron])}] [expr {round($band_y1 * [$block getDbUnitsPerMicron])}]
set collect_group [odb::dbGroup_create $collect spine_middle]
set grouped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_pm.u_collect.*" $name] || [string match "u_pm.u_dec.in_select*" $name]
        || [string match "u_pm.u_tap.*" $name]} {
        $collect_group addInst $inst
        incr grouped
    }
}
if {$grouped == 0} {
    utl::error FLW 940 "No cell of the spine logic was found."
}
utl::info FLW 942 "Kept $grouped cells of the collection and the tap selection in the spine."

utl::info FLW 939 [format "Lanes of %.2f x %.2f um, spine %.2f um, channels C1 %.2f and C3 %.2f um, spine opening %.2f um." \
    $lane_w $lane_h [expr {$spine_x1 - $spine_x0}] $north_channel [expr {$south_channel_rows * $row_height}] $spine_opening]

source [file join [file dirname [info script]] pins.tcl]
