# ----------------------------------------------------------------------
# picture.tcl           Layout picture of a placed or routed top
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# VDD straps are left out so that the cells show between them
save_image -width 1600 -display_option {Nets/Power false} $::env(PNG)
