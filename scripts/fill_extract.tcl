# ----------------------------------------------------------------------
# fill_extract.tcl      Parasitics of a routed level with its fill
# ----------------------------------------------------------------------

# The routed DEF is read with its LEF views, as sign-off reads it, so
# that the cut resistances are those of the technology LEF.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ======================================================================
# Fill as ground
# ======================================================================

# Each fill box joins the ground net as a special wire, so that the
# extraction counts it as grounded metal beside the signal wires. Real
# fill floats, and grounded fill is the larger load of the two.
set ground NULL
foreach net [$block getNets] {
    if {[$net getSigType] eq "GROUND"} {
        set ground $net
        break
    }
}
if {$ground eq "NULL"} {
    puts "FAIL fill_extract: no ground net"
    exit 1
}

set added 0
if {[info exists ::env(BOXES)] && $::env(BOXES) ne ""} {
    set stream [open $::env(BOXES)]
    set wire [odb::dbSWire_create $ground ROUTED]
    set layers [dict create]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 5 || ![string is integer -strict [lindex $line 4]]} {
            puts "FAIL fill_extract: unparsed line '$line'"
            exit 1
        }
        lassign $line name x1 y1 x2 y2
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                puts "FAIL fill_extract: no layer $name"
                exit 1
            }
            dict set layers $name $layer
        }
        odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
        incr added
    }
    close $stream
    if {$added == 0} {
        puts "FAIL fill_extract: no fill box in $::env(BOXES)"
        exit 1
    }
}
puts "fill_extract: $added fill boxes on [$ground getName]"

# ======================================================================
# Extraction
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "fill_extract: wrote $::env(SPEF)"
