# ----------------------------------------------------------------------------
# channel_blockage_trial.tcl    partial blockages over the strip pair channels
# ----------------------------------------------------------------------------
# Trial 29p (runs/route_14.rst): placement blockages at a maximum density
# over the four channels between facing strips, added to a copy of
# 3_2_place_iop.odb, which ORFS's global placement then reads
# (make do-3_3_place_gp in a separate WORK_HOME). Global placement models
# them as dummy cells (GPL-0009: 1,074 dummies without, 62,392 with).
#
#   IN=/tmp/trial/results/.../3_2_place_iop.odb MAXD=30 \
#     openroad -exit -no_init scripts/flow/channel_blockage_trial.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
# Channel rows between the macro halos, in um: east pairs 5-6 and 7-8, west
# pairs 0-1 and 2-3 of run 29's floorplan
foreach {x0 y0 x1 y1} {1255 1418 2060 1540  1255 1837 2060 1956  150 1418 955 1540  150 1837 955 1956} {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $::env(MAXD)
  incr count
}
puts "channel_blockage_trial: $count partial blockages at $::env(MAXD)%"
write_db $::env(IN)
