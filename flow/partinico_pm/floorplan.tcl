# ----------------------------------------------------------------------
# floorplan.tcl         Lane column, SRAM placement and keep-outs
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_h  [expr {$core_y1 - $core_y0}]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# ======================================================================
# Layout parameters
# ======================================================================

# The strip west of the lanes holds the ADC capture and pairing registers
# in about 20 um of rows.
set front_end_width  [expr {54 * $site_width}]
set min_lane_gap     [expr {3 * $row_height}]
set sram_halo        $::env(SRAM_KEEPOUT)
set back_gap         [expr {3 * $row_height}]
set side_gap         [expr {21 * $site_width}]
set min_channel      80.0
set min_spine        60.0

# ======================================================================
# Lane column
# ======================================================================

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tracking_lane"} {
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            utl::error FLW 901 "Lane instance [$inst getName] carries no lane number."
        }
        lappend lanes [list $index $inst]
    }
}
set lanes      [lsort -integer -index 0 $lanes]
set lane_count [llength $lanes]
if {$lane_count < 3 || $lane_count > 8} {
    utl::error FLW 902 "Found $lane_count lanes, expected 3 to 8."
}

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_w      [microns [$lane_master getWidth]]
set lane_h      [microns [$lane_master getHeight]]
set lane_gap    [expr {floor(($core_h - $lane_count * $lane_h) / ($lane_count - 1) / $row_height + 1e-6) * $row_height}]
if {$lane_gap < $min_lane_gap} {
    utl::error FLW 903 "Lane gap $lane_gap um is under $min_lane_gap um: lanes of $lane_h um are too tall for this core."
}

set lane_x0 [snap [expr {$core_x0 + $front_end_width}] $core_x0 $site_width]
set lane_x1 [expr {$lane_x0 + $lane_w}]
foreach entry $lanes {
    lassign $entry index inst
    set position [lsearch -exact $lanes $entry]
    set y [expr {$core_y1 - ($position + 1) * $lane_h - $position * $lane_gap}]
    set y [snap $y $core_y0 $row_height]
    place_macro -macro_name [$inst getName] -location [list $lane_x0 $y] -orientation R0 -exact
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
        utl::error FLW 904 "Expected one macro matching $name, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

foreach name {fft_bank0 fft_bank1 fft_bank2 fft_bank3 twiddle fir_sum0 fir_sum1 fir_sum2 fir_coef fifo_low fifo_high} {
    set macro($name) [find_macro u_$name]
}
lassign [macro_size $macro(fft_bank0)] bank_w bank_h
lassign [macro_size $macro(fifo_low)]  fifo_w fifo_h
lassign [macro_size $macro(twiddle)]   twiddle_w twiddle_h
lassign [macro_size $macro(fir_coef)]  coef_w coef_h

# Macros have their pins on one long edge only, so neighbours side by
# side and back to back stand a gap apart that holds no rows. Each macro
# takes a slot of whole rows, and the pin channels share the rest of the
# core height, also in whole rows.
proc rows_of {height row_height} {
    return [expr {ceil($height / $row_height - 1e-6) * $row_height}]
}

set bank_slot [rows_of $bank_h $row_height]
set fifo_slot [rows_of $fifo_h $row_height]
set stacked   [expr {7 * $bank_slot + 2 * $fifo_slot + 3 * $back_gap}]
set channel   [expr {floor(($core_h - $stacked) / 5.0 / $row_height + 1e-6) * $row_height}]
if {$channel < $min_channel} {
    utl::error FLW 905 "Macro channels of $channel um are under $min_channel um: the core is too short."
}

set east_x [snap [expr {$core_x1 - $bank_w}] $core_x0 $site_width]
set fifo_x [snap [expr {$core_x1 - $fifo_w}] $core_x0 $site_width]

# Acquisition, north-east: two facing pairs, pins toward channels A and B
set y_bank0 [expr {$core_y1 - $bank_slot}]
set y_bank1 [expr {$y_bank0 - $channel - $bank_slot}]
set y_bank2 [expr {$y_bank1 - $back_gap - $bank_slot}]
set y_bank3 [expr {$y_bank2 - $channel - $bank_slot}]

# Record FIFO, east middle: one facing pair around channel F
set y_fifo_low  [expr {$y_bank3 - $back_gap - $fifo_slot}]
set y_fifo_high [expr {$y_fifo_low - $channel - $fifo_slot}]

# Decimator, south-east: sum0 and the coefficients face sum1 over channel D
set y_sum0 $core_y0
set y_sum1 [expr {$y_sum0 + $bank_slot + $channel}]
set y_sum2 [expr {$y_sum1 + $bank_slot + $back_gap}]

# The twiddle table sits west of fft_bank0 on the north edge and faces
# south like it. Beside fft_bank2 it split the spine at the height of the
# butterflies, and beside the FIFO its address path ran about 600 um.
set twiddle_x [snap [expr {$east_x - $side_gap - $twiddle_w}] $core_x0 $site_width]
set y_twiddle $y_bank0
set coef_x    [snap [expr {$east_x - $side_gap - $coef_w}] $core_x0 $site_width]
if {$twiddle_x - $sram_halo - $lane_x1 < $min_spine} {
    utl::error FLW 906 "The twiddle macro leaves under $min_spine um beside the lanes."
}

set placement [list \
    fft_bank0 $east_x    $y_bank0     R0 \
    twiddle   $twiddle_x $y_twiddle   R0 \
    fft_bank1 $east_x    $y_bank1     MX \
    fft_bank2 $east_x    $y_bank2     R0 \
    fft_bank3 $east_x    $y_bank3     MX \
    fifo_low  $fifo_x    $y_fifo_low  R0 \
    fifo_high $fifo_x    $y_fifo_high MX \
    fir_sum2  $east_x    $y_sum2      MX \
    fir_sum1  $east_x    $y_sum1      R0 \
    fir_sum0  $east_x    $y_sum0      MX \
    fir_coef  $coef_x    $y_sum0      MX]
foreach {name x y orient} $placement {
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

utl::info FLW 907 [format "Lanes %d of %.2f x %.2f um, gap %.2f um; macro channels %.2f um." \
    $lane_count $lane_w $lane_h $lane_gap $channel]

source [file join [file dirname [info script]] pins.tcl]
