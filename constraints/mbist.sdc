# ----------------------------------------------------------------------------
# mbist.sdc    memory BIST mode, core at 120 MHz
# ----------------------------------------------------------------------------

set constraint_mode mbist
source constraints/common.tcl
