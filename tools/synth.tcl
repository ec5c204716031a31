# ----------------------------------------------------------------------
# synth.tcl             Synthesis of one level to scan-ready gates
# ----------------------------------------------------------------------

lassign $argv top out_dir sdc_file blackboxes reset_list
set rtl_files [lrange $argv 5 end]

set resets {}
set synchronized_resets {}
foreach reset $reset_list {
    lassign [split $reset :] port clock
    lappend resets $port
    if {$clock ne ""} {
        lappend synchronized_resets $port $clock
    }
}

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells   $kit/sg13g2_stdcell
set srams   $kit/sg13g2_sram
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
             RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 4

# ======================================================================
# Libraries
# ======================================================================

# Standard cells first, since the first library sets the units
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Every register maps to sg13g2_dfrbpq_1, whose scan twin is
# sg13g2_sdfrbpq_1. Latches, three-state and delay cells are left to
# the layout, and the plain clock gate has no test enable.
set_dont_use {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_decap_* sg13g2_fill_*
}

# ======================================================================
# Sources and rules
# ======================================================================

set rtl_options [list -top $top -language 1364-2005]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
if {[info exists ::env(TOP_PARAMETERS)]} {
    foreach setting $::env(TOP_PARAMETERS) {
        lappend rtl_options -parameter $setting
    }
}
read_rtl {*}$rtl_options {*}$rtl_files

set_reset_inputs $resets

# Registers keep their source names and polarity so that the
# equivalence check and the sign-off register check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Register banks with a shared enable get the test-enabled clock gate
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# ======================================================================
# Constraints and synthesis
# ======================================================================

read_sdc -read_dir /opt/signoff $sdc_file

# A reset given as PORT:CLOCK enters through a synchronizer in that
# clock's domain, which test_mode bypasses to the clear pins. Synthesis
# finds no enable behind a clear that an untimed pin reaches, so such
# resets and test_mode are timed here as inputs of those clocks, and
# the crossing bounds of the reset pins are left to the layout.
if {[llength $synchronized_resets] > 0} {
    unset_path_exceptions -from [get_ports $resets]
    foreach {port clock} $synchronized_resets {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
    set_logic_dc [get_ports test_mode]
    set_input_delay 0.0 -clock [lindex $synchronized_resets 1] [get_ports test_mode]
}

file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages

# ======================================================================
# Results
# ======================================================================

write_netlist $out_dir/synth.v
write_hints $out_dir/stages
write_register_record $out_dir/registers.tsv

report_results            > $out_dir/results.rpt
report_cell_usage -flat   > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
