# ----------------------------------------------------------------------------
# floorplan.tcl    scan flops and clock gate test enables
# ----------------------------------------------------------------------------

# Swap every flop for its scan twin now, because scan_replace crashes on this
# kit once the power grid exists. Chains are stitched after placement.
scan_replace

set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "floorplan: $scan_flops scan flops"
