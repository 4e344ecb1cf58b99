# ----------------------------------------------------------------------------
# func.sdc    functional mode, core at 120 MHz
# ----------------------------------------------------------------------------

set constraint_mode func
source constraints/common.tcl
