# ---------------------------------------------------------------------------
# darter_wqf.toml   Sign-off configuration of the darter_wqf block
# ---------------------------------------------------------------------------

include = "signoff/darter_wqf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/darter_wqf/synth/1_synth.v"
odb   = "build/darter_wqf/final/6_final.odb"
gds   = "build/darter_wqf/final/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
