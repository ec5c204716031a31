# ----------------------------------------------------------------------
# views.tcl             Lane abstract and timing view of one corner
# ----------------------------------------------------------------------

set corner $::env(CORNER)
set out    $::env(OUT)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

array set corner_lib {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

read_liberty $kit/$corner_lib($corner)
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tracking_lane_$corner $out/tracking_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/tracking_lane.lef
}
