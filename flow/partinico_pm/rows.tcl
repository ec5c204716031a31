# ----------------------------------------------------------------------
# rows.tcl              Placement rows cut around lanes and macros
# ----------------------------------------------------------------------

# Rows stop 4 um short of every block, so the last rail still meets a
# strap outside the macro grids. Row pieces under 15 um tall, between
# lanes and between back-to-back macros, are removed because cells there
# would sit in slivers away from their logic.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 10.0 -row_min_height 15.0
