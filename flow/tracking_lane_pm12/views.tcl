# ----------------------------------------------------------------------
# views.tcl             Derivative lane abstract and timing views
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set out    $::env(OUT)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set rules  $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

array set corner_lib {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

read_liberty $kit/$corner_lib($corner)
read_db $::env(ODB)

# The views carry the built tree, so the port delays count from its
# mean arrival and the clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $rules
write_timing_model -library_name tracking_lane_pm12_$corner $out/tracking_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tracking_lane.lef
}
