# ----------------------------------------------------------------------------
# pdn.tcl    power grid of the L core and the SRAMs
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 75.6 -offset 20.0

# Regular TopMetal2 straps stop short of the north edge, where one wide pair
# 75 um below the edge carries the supply taps. Straps over 5 um wide keep
# 5 um apart, the kit's TM2.bR spacing for parallel runs over 50 um.
set die_height [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set tap_offset [expr {$die_height - 75.0}]
set strap_count [expr {int(($tap_offset - 20.0 - 50.0) / 80.0) + 1}]

add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 80.0 -offset 20.0 \
  -number_of_straps $strap_count
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 5.0 -pitch 100.0 -offset $tap_offset \
  -number_of_straps 1

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grid
# ============================================================================

# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4. Metal5 straps
# cross them and join TopMetal1. At 2 um wide and 30 um apart per pair they
# block about 16% of the Metal5 tracks over a macro.
define_pdn_grid -name sram -macro -halo {2.0 2.0} \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 8.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
