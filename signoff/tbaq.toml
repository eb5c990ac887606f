# ======================================================================
# tbaq.toml
# Sign-off configuration of the implementation
# ======================================================================

include = "signoff/tbaq.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tbaq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tbaq_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tbaq_mbist.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# ======================================================================
# Test logic added by the flow
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops before the grid and the chains are stitched by location after placement"
