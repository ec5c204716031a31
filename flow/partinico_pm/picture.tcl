# ----------------------------------------------------------------------
# picture.tcl           Layout picture of a placed or routed top
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set width 1600
if {[info exists ::env(PNG_WIDTH)]} {
    set width $::env(PNG_WIDTH)
}

# VDD straps are left out so that the cells show between them
save_image -width $width -display_option {Nets/Power false} $::env(PNG)
