# ----------------------------------------------------------------------
# lane_insertion.tcl    Mean lane insertion on the routed lane
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

switch $corner {
    slow    { set cell_corner slow_1p08V_125C }
    typ     { set cell_corner typ_1p20V_25C }
    fast    { set cell_corner fast_1p32V_m40C }
    default { puts "unknown corner $corner" ; exit 2 }
}

read_liberty $kit/sg13g2_stdcell_$cell_corner.lib
read_db $::env(ODB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The insertion counts from the first cells on the clock net, because
# the port's driving cell stands for a driver that the top replaces.
set first {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    lappend first [get_property $pin arrival_max_rise]
}
if {[llength $first] == 0} {
    puts "lane_insertion $corner: clk_core drives no cell"
    exit 1
}
set port_arrival [tcl::mathfunc::min {*}$first]

# Clock pin to register, clk_core only
set insertions {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0 && "clk_core" in [get_name $clocks]} {
        lappend insertions [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
    }
}
if {[llength $insertions] == 0} {
    puts "lane_insertion $corner: no clk_core register found"
    exit 1
}

set low  [tcl::mathfunc::min {*}$insertions]
set high [tcl::mathfunc::max {*}$insertions]
set mean [expr {[tcl::mathop::+ {*}$insertions] / double([llength $insertions])}]
puts [format "lane_insertion %s %d registers, mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" \
    $corner [llength $insertions] $mean $low $high [expr {$high - $low}]]
