# ----------------------------------------------------------------------
# antennas.tcl          Diodes at the lane boundary before routing
# ----------------------------------------------------------------------

# The lane's abstract carries no antenna areas, so the router cannot see
# wires that cross the lane edge. Each lane input gets a diode beside its
# pin, and each gate that a lane output drives gets one beside it.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set ::lane_diodes 0

proc add_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "lane_antenna_$::lane_diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr ::lane_diodes
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "tracking_lane"} {
        continue
    }
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                add_diode $block $diode $net $x $y
            }
            continue
        }
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock] || ![$load isInputSignal]} {
                continue
            }
            lassign [$inst getLocation] x y
            add_diode $block $diode $net $x $y
        }
    }
}
utl::info FLW 910 "Placed $::lane_diodes antenna diodes at the lane boundary."

global_connect
detailed_placement
