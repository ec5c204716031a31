# ----------------------------------------------------------------------
# rows.tcl              Placement rows cut around lanes and macros
# ----------------------------------------------------------------------

# Rows stop 6 um short of every block, so that the last rail still meets
# a strap outside the macro grids and the pins of a lane keep a clear
# edge. Row pieces under 15 um tall, as between back-to-back macros, are
# removed because cells there would sit in slivers away from their logic.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 10.0 -row_min_height 15.0
