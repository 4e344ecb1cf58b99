# ----------------------------------------------------------------------------
# detail_place.tcl    supply pins of cells added in placement
# ----------------------------------------------------------------------------

# Port buffers, repair buffers and scan tie cells come after the grid.
global_connect
