# ==============================================================================
# iqmc.toml    Sign-off configuration of the iqmc level
# ==============================================================================

include = "signoff/iqmc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/iqmc/1_synth.v"
odb   = "build/iqmc/6_final.odb"
gds   = "build/iqmc/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iqmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqmc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Own models: the kit's OR a write into the old word, and 64x256 has none
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"
