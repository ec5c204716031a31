# ----------------------------------------------------------------------
# check_lef.tcl         Hand-off abstract held to the floorplan and DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set failed 0
proc verdict {ok name detail} {
    global failed
    if {$ok} {
        puts "PASS check_lef $name: $detail"
    } else {
        puts "FAIL check_lef $name: $detail"
        incr failed
    }
}

# ======================================================================
# Layout and abstract
# ======================================================================

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_lef $::env(LEF)

set level  $::env(LEVEL)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL check_lef macro: no $level in $::env(LEF)"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Shapes as {layer x0 y0 x1 y1}, the layout's moved to the macro origin
proc shape {box {dx 0} {dy 0}} {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
        [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
}

proc mterm_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend shapes [shape $box]
            }
        }
    }
    lsort $shapes
}

proc bterm_shapes {bterm} {
    global die
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape $box [$die xMin] [$die yMin]]
        }
    }
    lsort $shapes
}

# ======================================================================
# Outline
# ======================================================================

set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
verdict [expr {[$master getType] eq "BLOCK"}] class "class [$master getType]"
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] size \
    "abstract [um [$master getWidth]] x [um [$master getHeight]] um, layout [um $width] x [um $height] um"

# ======================================================================
# Signal pins against the DEF and the pin script
# ======================================================================

# Edge layers as the pin script places them
set channel [open $::env(PIN_SCRIPT)]
set edge_layers {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*spread_pins\s.*\s(west|east|south|north)\s+(\w+)} $line -> edge layer]} {
        dict lappend edge_layers $edge $layer
    }
}
close $channel
foreach edge [dict keys $edge_layers] {
    dict set edge_layers $edge [lsort -unique [dict get $edge_layers $edge]]
}
verdict [expr {[dict size $edge_layers] > 0 && [llength [concat {*}[dict values $edge_layers]]] == [dict size $edge_layers]}] \
    pin_script "edge layers $edge_layers from $::env(PIN_SCRIPT)"

proc expected_edge {name} {
    global targets level
    foreach {edge patterns} [dict get $targets $level pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return none
}

# The edges that a shape touches
proc edges_of {shape} {
    global width height
    lassign $shape layer x0 y0 x1 y1
    set edges {}
    if {$x0 <= 0}       { lappend edges west }
    if {$x1 >= $width}  { lappend edges east }
    if {$y0 <= 0}       { lappend edges south }
    if {$y1 >= $height} { lappend edges north }
    return $edges
}

set abstract_pins {}
foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] $mterm
}

set layout_signals {}
set layout_supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set layout_supplies [$bterm getName] $bterm
    } else {
        dict set layout_signals [$bterm getName] $bterm
    }
}

set missing   {}
set direction {}
set moved     {}
set off_edge  {}
set off_layer {}
dict for {name bterm} $layout_signals {
    if {![dict exists $abstract_pins $name]} {
        lappend missing $name
        continue
    }
    set mterm [dict get $abstract_pins $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend direction "$name ([$mterm getIoType], layout [$bterm getIoType])"
    }
    set shapes [mterm_shapes $mterm]
    if {$shapes ne [bterm_shapes $bterm]} {
        lappend moved $name
    }
    set edge [expected_edge $name]
    foreach shape $shapes {
        if {$edge ni [edges_of $shape]} {
            lappend off_edge "$name ([edges_of $shape], expected $edge)"
        }
        if {![dict exists $edge_layers $edge] || [lindex $shape 0] ne [dict get $edge_layers $edge]} {
            lappend off_layer "$name ([lindex $shape 0])"
        }
    }
    if {$shapes eq {}} {
        lappend off_edge "$name (no shape)"
    }
}

set extra {}
dict for {name mterm} $abstract_pins {
    if {![dict exists $layout_signals $name] && ![dict exists $layout_supplies $name]} {
        lappend extra $name
    }
}

verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] pin_names \
    "[dict size $layout_signals] signal pins in the layout, [llength $missing] missing [lrange $missing 0 5], [llength $extra] extra [lrange $extra 0 5]"
verdict [expr {[llength $direction] == 0}] pin_directions "[llength $direction] differ [lrange $direction 0 5]"
verdict [expr {[llength $moved] == 0}] pin_shapes "[llength $moved] pins differ from the DEF [lrange $moved 0 5]"
verdict [expr {[llength $off_edge] == 0}] pin_edges "[llength $off_edge] pins off their edge [lrange $off_edge 0 5]"
verdict [expr {[llength $off_layer] == 0}] pin_layers "[llength $off_layer] pins off their edge's layer [lrange $off_layer 0 5]"

# ======================================================================
# Supply pins
# ======================================================================

set supply_layers {}
set supply_moved  {}
set supply_names  {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set name [$mterm getName]
    lappend supply_names $name
    foreach shape [mterm_shapes $mterm] {
        dict incr supply_layers [lindex $shape 0]
    }
    if {![dict exists $layout_supplies $name] || [mterm_shapes $mterm] ne [bterm_shapes [dict get $layout_supplies $name]]} {
        lappend supply_moved $name
    }
}
set supply_names [lsort $supply_names]
verdict [expr {$supply_names eq [lsort [dict keys $layout_supplies]] && [llength $supply_names] > 0}] supply_names \
    "abstract {$supply_names}, layout {[lsort [dict keys $layout_supplies]]}"
verdict [expr {[dict keys $supply_layers] eq {TopMetal1}}] supply_layers "supply shapes by layer {$supply_layers}"
verdict [expr {[llength $supply_moved] == 0}] supply_shapes "[llength $supply_moved] supply pins differ from the DEF {$supply_moved}"

# ======================================================================
# Obstructions
# ======================================================================

set routing {Metal1 Metal2 Metal3 Metal4 Metal5}
set covered {}
set obstruction_layers {}
set fill_obstructions {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstruction_layers $layer
    if {$layer eq "TopMetal1"} {
        lappend fill_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $layer 1
    }
}
set outside {}
foreach layer [dict keys $obstruction_layers] {
    if {$layer ni [concat $routing TopMetal1]} {
        lappend outside $layer
    }
}
set open {}
foreach layer $routing {
    if {![dict exists $covered $layer]} {
        lappend open $layer
    }
}
verdict [expr {[llength $outside] == 0}] obstruction_layers \
    "obstructions by layer {$obstruction_layers}, [llength $outside] layers outside Metal1 to TopMetal1 {$outside}"
verdict [expr {[llength $open] == 0}] obstruction_cover "[llength $open] of Metal1 to Metal5 not covered over the outline {$open}"

# The top's TopMetal1 fill lies between the supply pins, so TopMetal1 must
# be obstructed over the outline but for the supply pins and their
# spacing, and no obstruction may come nearer a supply pin.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set space [$tm1 getSpacing]
set keepouts {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach shape [mterm_shapes $mterm] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq "TopMetal1"} {
            lappend keepouts [list [expr {max(0, $x0 - $space)}] [expr {max(0, $y0 - $space)}] \
                                  [expr {min($width, $x1 + $space)}] [expr {min($height, $y1 + $space)}]]
        }
    }
}

# Area of the union of boxes, slab by slab between their x edges
proc union_area {boxes} {
    set edges {}
    foreach box $boxes {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set total 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set top -1e18
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $top)}]
            if {$high > $low} {
                set total [expr {$total + double($right - $left) * ($high - $low)}]
                set top $high
            }
        }
    }
    return $total
}

set near {}
foreach box [concat $fill_obstructions $keepouts] {
    lassign $box x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        lappend near "outside the outline ([um $x0], [um $y0])"
    }
}
foreach obstruction $fill_obstructions {
    lassign $obstruction x0 y0 x1 y1
    foreach keepout [concat $keepouts [lrange $fill_obstructions [expr {[lsearch -exact $fill_obstructions $obstruction] + 1}] end]] {
        lassign $keepout a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend near "([um $x0], [um $y0]) overlaps ([um $a0], [um $b0])"
        }
    }
}
set open_area [expr {double($width) * $height - [union_area [concat $fill_obstructions $keepouts]]}]
verdict [expr {[llength $near] == 0 && [llength $fill_obstructions] > 0}] fill_obstruction \
    "[llength $fill_obstructions] TopMetal1 obstructions, [llength $near] overlap a supply pin's spacing or another [lrange $near 0 3]"
verdict [expr {abs($open_area) < 1.0}] fill_cover \
    "[format %.1f [expr {$open_area / $dbu / $dbu}]] um2 of TopMetal1 neither obstructed nor a supply pin's spacing"

# ======================================================================
# Chip layer
# ======================================================================

set chip_shapes 0
foreach mterm [$master getMTerms] {
    foreach shape [mterm_shapes $mterm] {
        if {[lindex $shape 0] eq "TopMetal2"} {
            incr chip_shapes
        }
    }
}
if {[dict exists $obstruction_layers TopMetal2]} {
    incr chip_shapes [dict get $obstruction_layers TopMetal2]
}
verdict [expr {$chip_shapes == 0}] chip_layer "$chip_shapes shapes on TopMetal2"

puts "check_lef: $failed failures"
exit [expr {$failed > 0}]
