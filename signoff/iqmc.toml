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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Register ring and the qtr domain (design specification, section 3.2)
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_toggle", "u_ring_node.req_toggle", "u_regs.store_toggle"]
reason = "request, acknowledge and store toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_addr", "u_ring_node.req_write", "u_ring_node.req_wdata"]
reason = "the request is held from before its toggle until acknowledged, and the qtr side takes it only after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_status", "u_regs.ack_rdata"]
reason = "the response is held from before the acknowledge toggle, and the ring node takes it only once the synchronized acknowledge equals its request"

# Resets (design specification, section 3.3)
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "asserted asynchronously at the reset synchronizers only, released through them in each clock"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Written by make views and copied by make views-commit
[[rebuilt]]
committed = "views/iqmc.lef"
built     = "build/views/iqmc.lef"

[[rebuilt]]
committed = "views/iqmc.pins"
built     = "build/views/iqmc.pins"

[[rebuilt]]
committed = "views/iqmc_slow.lib"
built     = "build/views/iqmc_slow.lib"

[[rebuilt]]
committed = "views/iqmc_typical.lib"
built     = "build/views/iqmc_typical.lib"

[[rebuilt]]
committed = "views/iqmc_fast.lib"
built     = "build/views/iqmc_fast.lib"

[[rebuilt]]
committed = "views/iqmc_slow_min.lib"
built     = "build/views/iqmc_slow_min.lib"

[[rebuilt]]
committed = "views/iqmc_typical_min.lib"
built     = "build/views/iqmc_typical_min.lib"

[[rebuilt]]
committed = "views/iqmc_fast_min.lib"
built     = "build/views/iqmc_fast_min.lib"

[[rebuilt]]
committed = "views/iqmc_func.sdc"
built     = "build/views/iqmc_func.sdc"

[[rebuilt]]
committed = "views/iqmc_shift.sdc"
built     = "build/views/iqmc_shift.sdc"

# ------------------------------------------------------------------------------
# Second bench
# ------------------------------------------------------------------------------

# Ring accesses and core resets placed in each cycle of the passes and the merge,
# basis writes with a core reset close behind them, and basis writes after a
# ring reset nested in a core reset
[[extra_bench]]
top      = "iqmc_gating_tb"
files    = ["tb/iqmc_gating_tb.sv"]
plusargs = ["+test=ring_pass", "+test=ring_merge", "+test=reset_pass", "+test=basis_reset",
            "+test=ring_in_core_reset"]
