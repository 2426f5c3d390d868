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

[[allow]]
what   = "constant_output"
names  = [
  "desc_data[521]", "desc_data[522]", "desc_data[523]", "desc_data[524]", "desc_data[525]", "desc_data[526]",
  "desc_data[527]", "desc_data[546]", "desc_data[547]", "desc_data[548]", "desc_data[549]", "desc_data[550]",
  "desc_data[551]", "desc_data[552]", "desc_data[553]", "desc_data[554]", "desc_data[555]", "desc_data[556]",
  "desc_data[557]", "desc_data[558]", "desc_data[559]", "desc_data[560]", "desc_data[561]", "desc_data[562]",
  "desc_data[563]", "desc_data[564]", "desc_data[565]", "desc_data[566]", "desc_data[567]", "desc_data[568]",
  "desc_data[569]", "desc_data[570]", "desc_data[571]", "desc_data[572]", "desc_data[573]", "desc_data[574]",
  "desc_data[575]", "host_rd_addr[0]", "host_rd_addr[1]", "host_rd_addr[2]", "host_rd_addr[3]", "host_rd_addr[4]",
  "host_rd_addr[5]", "host_rd_tag[6]", "host_rd_tag[7]",
]
reason = "zero by the interface specification: the descriptor sideband's reserved bits 527:521 and 575:548 and status code bits 547:546 (codes 0 to 3), the low six bits of a host read address (64-byte lines) and the top two tag bits (64 tags)"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_done", "mbist_start", "snapshot_ack", "snapshot_request"]
reason = "the MBIST start and done and the counter snapshot handshake are single bits that pass two-flop synchronizers between tck and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["snapshot", "mbist_fail"]
to     = ["u_tap.data_shift"]
reason = "held stable while the snapshot acknowledge or the MBIST done is high, and captured by the TAP only ANDed with the synchronized acknowledge or done"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func", "bist"]
reason = "the core reset pin passes a two-flop synchronizer on core_clk before any other register sees it"

[[crossing]]
scheme = "reset"
from   = ["mac_rst_n"]
to     = ["u_mac_reset.stage"]
modes  = ["func", "bist"]
reason = "the MAC reset pin passes a two-flop synchronizer on mac_clk before the pass-through registers see it"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap.u_reset_sync.stage", "u_tap.synchronized_trst_n"]
modes  = ["func", "bist"]
reason = "TRST* asserts the TAP's reset at once and is released through a two-flop synchronizer on tck, as IEEE 1149.1 needs a reset with TCK stopped"

[[crossing]]
scheme = "other"
from   = ["pt_out_data"]
to     = ["scan_out"]
modes  = ["shift"]
reason = "in scan shift every clock port carries the one 10 ns scan clock, timed together by shift.sdc; a chain's last flop reaches its scan_out port through the scan_mode gate"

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
