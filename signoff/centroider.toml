# ------------------------------------------------------------------------------
# centroider.toml    sign-off configuration of the centroider
# ------------------------------------------------------------------------------

include = "signoff/centroider.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/centroider/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/centroider/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/centroider/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
