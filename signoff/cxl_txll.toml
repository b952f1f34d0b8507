# ============================================================================
# cxl_txll.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/cxl_txll.limits.toml"
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[vars]
results = "build/cxl_txll"         # make signoff passes its RESULTS

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Power for the drop analysis
# ----------------------------------------------------------------------------
# The supplies are fed over the block's own pins, the M9 straps, as the port
# floorplan joins them.
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Goals of release 1.1
# ----------------------------------------------------------------------------
# Power 15% under release 1.0's 78.1 mW on the sign-off workload, and no
# more standard-cell area than release 1.0's.
[[goal]]
figure = "power_mw"
max    = 66

[[goal]]
figure = "cell_area_um2"
max    = 7199

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cxl_txll_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cxl_txll_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "core_rst_n is asynchronous and enters its own two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1"]
modes  = ["func"]
reason = "ring_rst_n is asynchronous and enters its own two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n_sync", "ring_rst_n_sync"]
reason = "each domain receives the other's synchronized reset state through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request"]
stages = 4
reason = "request of the ring access handshake, through four flops, two more than the ring reset view, so that the core side sees a ring reset no later than a request raised at the same ring_clk edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.acknowledge"]
reason = "acknowledge of the ring access handshake, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_address", "u_ring.held_data", "u_ring.held_write"]
reason = "the ring side holds the request's address, data and write bit while request is up, and the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_response_data", "u_ring.core_response_error"]
reason = "the core side holds the response while acknowledge is up, and the ring side takes it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk to core_clk flops, open while ring_clk is low"

[[allow]]
what   = "unread_input"
names  = ["rx_event[18]"]
reason = "bit 18 of the event payload is defined but carried by no event kind"


# ----------------------------------------------------------------------------
# Hand-off views, committed for each release
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "handoff/cxl_txll.lef"
built     = "$results/handoff/cxl_txll.lef"

[[rebuilt]]
committed = "handoff/cxl_txll.pins"
built     = "$results/handoff/cxl_txll.pins"

[[rebuilt]]
committed = "handoff/cxl_txll_*.lib"
built     = "$results/handoff/cxl_txll_*.lib"

[[rebuilt]]
committed = "handoff/cxl_txll_*.sdc"
built     = "$results/handoff/cxl_txll_*.sdc"
