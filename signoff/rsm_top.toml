# =============================================================================
# rsm_top.toml : sign-off of the Jelep-RSM top level
# =============================================================================

include = "signoff/rsm_top.limits.toml"
design  = "designs/rsm_top.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/rsm_top/1_synth.v"
def   = "build/rsm_top/final.def"
gds   = "build/rsm_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rsm_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rsm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rsm_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/rsm_top/mbist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's models OR each write into the row, and one macro has none, so
# the bench's own models stand for all of them.

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Inside the partitions
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "map_engine"
lef  = "build/map_engine/views/map_engine.lef"
gds  = "build/map_engine/final.gds"
lib  = { slow = "build/map_engine/views/map_engine_slow.lib", typical = "build/map_engine/views/map_engine_typical.lib", fast = "build/map_engine/views/map_engine_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, lockup latches and chain wiring are added after placement"

[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup*"]
reason = "lockup latches where a chain changes clock or crosses a partition boundary"


# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# TAP requests to the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.start_req", "u_jtag_tap.status_req"]
reason = "four-phase request from tck to clk, each through a two-flop synchronizer"

# Core acknowledges to the TAP
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.tap_start_ack", "u_mbist_ctrl.tap_status_ack"]
reason = "four-phase acknowledge from clk to tck, each through a two-flop synchronizer"

# Status copy for the TAP
[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.tap_copy"]
reason = "held copy of run number, done flag and fail map, loaded on clk by the synchronized status request and read on tck"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["func", "mbist"]
reason = "core and AXI resets, asserted asynchronously and released through one synchronizer per domain and partition"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
modes  = ["shift", "capture"]
reason = "resets from the tester, through the same synchronizers, which scan leaves out of the chains"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP registers directly and is released while TMS holds Test-Logic-Reset"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The bumps' feed points on the M9 straps (power.sources for VDD and VSS),
# less the two monitor sites, go here once the grid is built.
