# ----------------------------------------------------------------------------
# pre_grt.tcl    clock net rules cleared before global route
# ----------------------------------------------------------------------------

# No clock net may carry a non-default rule into global routing: the router
# gives such rules up a few nets at a time, each time after a full round of
# congestion iterations (run 12). The tree is built without them; any rule
# that is left is taken off here, and the count is printed.
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "pre_grt: non-default rules taken off $ndr_cleared nets"
