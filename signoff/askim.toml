# ----------------------------------------------------------------------------
# askim.toml  Sign-off configuration of the askim level
# ----------------------------------------------------------------------------

include = "signoff/askim.limits.toml"
design  = "design.json"

[files]
synth = "build/askim/synth/askim_synth.v"
def   = "build/askim/final/askim_final.def"
gds   = "build/askim/final/askim_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/askim_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/askim_scan.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/askim_bist.sdc"]
