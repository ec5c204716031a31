# ----------------------------------------------------------------------
# place.tcl             Setup repair of the placed top
# ----------------------------------------------------------------------

# Setup is repaired on the placed cells, before legalization, so that the
# placed database is timed as close to its final paths as possible. Hold
# waits for the clock tree.
repair_timing_helper -setup
