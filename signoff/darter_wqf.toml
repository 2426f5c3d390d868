# ---------------------------------------------------------------------------
# darter_wqf.toml   Sign-off configuration of the darter_wqf block
# ---------------------------------------------------------------------------

include = ["signoff/darter_wqf.limits.toml", "signoff/darter_wqf.power.toml"]
design  = "design.json"
patience = 4

# The flow's folder, so that a run can judge another build with -D flow=DIR
[vars]
flow = "build/darter_wqf"

[files]
synth = "$flow/synth/1_synth.v"
odb   = "$flow/final/6_final.odb"
gds   = "$flow/final/6_final.gds"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock tree; transparent while their clock is low, so the next tree takes the bit a half cycle later"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The throughput workload is the peak load of the specification: the full
# descriptor stream with translation misses while the pass-through toggles.
# The bump feed points come from signoff/darter_wqf.power.toml.
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "wqf_xlat"
text   = ["if (done_same) begin"]
reason = "lookups read the cache only in write cycles, which alternate with read cycles, so no table-read tag is granted while the next lookup is in its read stage and done_same is always 0"

[[coverage.exclude]]
module = "wqf_xlat"
text   = ["if (push_first && !snoop_valid) begin"]
reason = "a reread is claimed only while the lookup queue is empty and reaches its hold state at most five cycles later, in a read cycle. By then snoops (one per write cycle) and output retries (one per nine cycles) have queued at most four lookups, so snoop_room is 1 and the hold never waits"
