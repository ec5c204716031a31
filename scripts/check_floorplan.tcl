# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed design and netlist held to their targets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set level   $::env(LEVEL)
set target  [dict get $targets $level]
set failed  0

proc verdict {ok name detail} {
    global failed
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

# ======================================================================
# Clock gates of the synthesized netlist
# ======================================================================

# A root gate is the cell u_cell of a clock_gate wrapper, and every other
# gate cell was added by synthesis to a register bank. The netlist is
# read as text, before the DEF, and must hold the level's module alone.
set netlist    $::env(NETLIST)
set gate_cell  sg13g2_slgcp_1
set module     [expr {[string match tracking_lane* $level] ? "tracking_lane" : $level}]
set modules    {}
set mentions   0
set root_gates 0
set bank_gates 0
set problem    ""
if {[catch {open $netlist} handle]} {
    set problem "can't read $netlist"
} else {
    while {[gets $handle line] >= 0} {
        regsub -all {/\*.*?\*/} $line "" line
        regsub {//.*} $line "" line
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
            lappend modules $name
        }
        incr mentions [regexp -all "\\m$gate_cell\\M" $line]
        if {[regexp "^\\s*$gate_cell\\s+\\\\?(\\S+)\\s*\\(" $line -> name]} {
            if {[string match *.u_cell $name]} {
                incr root_gates
            } else {
                incr bank_gates
            }
        }
    }
    close $handle
    if {$modules ne [list $module]} {
        set problem "$netlist holds the modules {$modules}, not $module alone"
    } elseif {$mentions != $root_gates + $bank_gates} {
        set problem "$netlist names $gate_cell $mentions times, in [expr {$root_gates + $bank_gates}] instances that could be read"
    }
}
if {$problem ne ""} {
    verdict 0 clock_gates $problem
} else {
    set root_target [dict get $target clock_gates root]
    set bank_target [dict get $target clock_gates bank]
    verdict [expr {$root_gates == $root_target}] root_gates \
        "$root_gates gates of clock_gate wrappers in $netlist, target exactly $root_target"
    verdict [expr {$bank_gates >= $bank_target}] bank_gates \
        "$bank_gates register-bank gates, target at least $bank_target"
}

# Placed layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ======================================================================
# Placement and utilization
# ======================================================================

set unplaced  0
set cell_area 0.0
set macros    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isFiller]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        if {![string match "RM_IHPSG13_*" [$master getName]]} {
            set area $::env(BLOCK_CELL_AREA)
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
verdict [expr {$unplaced == 0}] placed "$unplaced unplaced instances"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
lassign [dict get $target utilization] low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of the core, target %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# ======================================================================
# Pin sides and layers
# ======================================================================

proc side_of {box} {
    global die
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set nearest ""
    set least ""
    foreach {side gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set nearest $side
        }
    }
    return $nearest
}

proc expected_side {name} {
    global target
    foreach {side patterns} [dict get $target pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set wrong_side {}
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$type eq "POWER" || $type eq "GROUND"} {
                dict set supply_pins [$layer getName] 1
                continue
            }
            if {[$layer getRoutingLevel] > $max_level} {
                lappend high_pins $name
            }
            set side [side_of $box]
            if {$side ne [expected_side $name]} {
                lappend wrong_side "$name ($side)"
            }
        }
    }
}
verdict [expr {[llength $wrong_side] == 0}] pin_sides \
    "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 7]"
verdict [expr {[llength $high_pins] == 0}] pin_layers \
    "[llength $high_pins] signal pins above [dict get $target max_layer] [lrange $high_pins 0 7]"
verdict [expr {[dict keys $supply_pins] eq [list [dict get $target supply_layer]]}] supply_pins \
    "supply pins on {[dict keys $supply_pins]}, target [dict get $target supply_layer]"

# ======================================================================
# Flow settings
# ======================================================================

foreach {setting key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
    set value [expr {[info exists ::env($setting)] ? $::env($setting) : "unset"}]
    verdict [expr {$value eq [dict get $target $key]}] routing_layers \
        "$setting is $value, target [dict get $target $key]"
}

# ======================================================================
# Macros
# ======================================================================

# A macro's pins face its logic, so the core edge in front of them
# keeps at least the edge channel.
set facing_edge {}
set pin_sides {}
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set pin_x [expr {$pin_x + $x}]
        set pin_y [expr {$pin_y + $y}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    set dx [expr {$pin_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$pin_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) * [$box getDY] > abs($dy) * [$box getDX]} {
        set pin_side [expr {$dx > 0 ? "east" : "west"}]
    } else {
        set pin_side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict set pin_sides [$inst getName] $pin_side
    switch $pin_side {
        west  { set room [expr {[$box xMin] - [$core xMin]}] }
        east  { set room [expr {[$core xMax] - [$box xMax]}] }
        south { set room [expr {[$box yMin] - [$core yMin]}] }
        north { set room [expr {[$core yMax] - [$box yMax]}] }
    }
    if {[um $room] < [dict get $target edge_channel]} {
        lappend facing_edge [format "%s (%s, pins %s, %.1f um to the core edge)" [$inst getName] [$inst getOrient] $pin_side [um $room]]
    }
}
verdict [expr {[llength $facing_edge] == 0}] macro_orientation \
    "[llength $macros] macros, [llength $facing_edge] with pins toward their core edge [lrange $facing_edge 0 5]"

proc side_or_none {name} {
    global pin_sides
    expr {[dict exists $pin_sides $name] ? [dict get $pin_sides $name] : "none"}
}

set crowded {}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
        set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
        set side_a [side_or_none [$first getName]]
        set side_b [side_or_none [$second getName]]
        set facing 0
        if {$gap_y >= 0 && $gap_x < 0} {
            set a_above [expr {[$a yMin] >= [$b yMax]}]
            set facing [expr {$a_above ? ($side_a eq "south" && $side_b eq "north") : ($side_a eq "north" && $side_b eq "south")}]
        } elseif {$gap_x >= 0 && $gap_y < 0} {
            set a_right [expr {[$a xMin] >= [$b xMax]}]
            set facing [expr {$a_right ? ($side_a eq "west" && $side_b eq "east") : ($side_a eq "east" && $side_b eq "west")}]
        }
        set least [expr {$facing ? [dict get $target facing_channel] : [dict get $target back_gap]}]
        set gap [um [expr {max($gap_x, $gap_y)}]]
        if {$gap < $least} {
            lappend crowded [format "%s/%s %.1f um" [$first getName] [$second getName] $gap]
        }
    }
}
verdict [expr {[llength $crowded] == 0}] macro_spacing \
    "[llength $crowded] macro pairs under their channel or back gap [lrange $crowded 0 5]"

# Standard cells stay out of the keep-out ring around each macro
proc keepout_of {master} {
    global target
    foreach {pattern width} [dict get $target keepouts] {
        if {[string match $pattern [$master getName]]} {
            return $width
        }
    }
    return 0.0
}

set in_keepout {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box  [$macro getBBox]
        set halo [expr {round([keepout_of [$macro getMaster]] * $dbu)}]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend in_keepout "[$inst getName] near [$macro getName]"
            break
        }
    }
}
verdict [expr {[llength $in_keepout] == 0}] cell_keepout \
    "[llength $in_keepout] cells inside a macro keep-out [lrange $in_keepout 0 3]"

# ======================================================================
# Scan chains
# ======================================================================

# A chain runs from a scan_in pin through the SCD pins of scan flops,
# buffers and inverters aside, to a scan_out pin.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A chain may pass buffers, delay cells and inverters between flip-flops
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match "sg13g2_buf*" $name] || [string match "sg13g2_dlygate*" $name] || [string match "sg13g2_inv_*" $name]}
}

# The last flip-flop of a chain may reach scan_out through a few buffers
# and the inverter pairs that repair adds
proc reaches_out {net depth} {
    foreach term [$net getBTerms] {
        if {[string match "scan_out*" [$term getName]]} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach load [next_loads $net] {
        set inst [$load getInst]
        if {![is_buffer $inst]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_out [$out getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# A spare scan flip-flop has its clock pin on a tie cell, so it can
# never shift and is counted apart. A flop with any other clock, or
# none, must lie on a chain.
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set chains 0
set chained 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        if {[clock_tied $inst]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
# The next scan flip-flop behind a net, searched breadth first through
# buffers and inverters
proc next_scan_flop {net depth} {
    set front [list $net]
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set following {}
        foreach current $front {
            foreach load [next_loads $current] {
                if {[[$load getMTerm] getName] eq "SCD"} {
                    return [$load getInst]
                }
            }
            foreach load [next_loads $current] {
                set inst [$load getInst]
                if {[is_buffer $inst]} {
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend following $out
                    }
                }
            }
        }
        set front $following
    }
    return "NULL"
}

proc output_net {inst} {
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            return [$out getNet]
        }
    }
    return "NULL"
}

# A flop's scan output may share the buffer tree of its functional
# net. At the derivative the sample enable reaches the next flop of its
# chain through 16 buffers, so the search goes 32 deep.
set chain_depth 32
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        if {$length > 0 && [reaches_out $net $chain_depth]} {
            set ended 1
            break
        }
        set flop [next_scan_flop $net $chain_depth]
        if {$flop eq "NULL"} {
            break
        }
        incr length
        set net [output_net $flop]
    }
    if {$ended && $length > 0} {
        incr chains
        incr chained $length
    }
}
set wanted [dict get $target scan_chains]
verdict [expr {$chains == $wanted && $chained == $scan_flops}] scan_chains \
    "$chains chains through $chained of $scan_flops scan flops, target $wanted chains through all ($spare_flops spares with the clock tied off)"

puts "check_floorplan $level: $failed failed"
exit [expr {$failed > 0}]
