# ----------------------------------------------------------------------
# rows.tcl              Placement rows cut around lanes and macros
# ----------------------------------------------------------------------

# Rows stop 6 um short of every block, so that the last rail still meets
# a strap outside the macro grids and the pins of a lane keep a clear
# edge. Row pieces under 20 um tall are removed, which keeps the gaps
# between lanes free for the wires that cross the column and takes out
# the slivers between back-to-back macros.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0 -row_min_width 10.0 -row_min_height 20.0
