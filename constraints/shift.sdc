# ----------------------------------------------------------------------------
# shift.sdc    scan shift mode, both clocks at 25 MHz
# ----------------------------------------------------------------------------

set constraint_mode shift
source constraints/common.tcl
