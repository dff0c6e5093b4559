# =============================================================================
# map_engine.toml : sign-off of the mapping-engine partition
# =============================================================================

include = "signoff/map_engine.limits.toml"
design  = "designs/map_engine.json"

[files]
synth = "build/map_engine/1_synth.v"
def   = "build/map_engine/final.def"
gds   = "build/map_engine/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/map_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/map_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/map_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/map_engine/mbist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Scan chains and scan enable at 200 MHz: the tester's 2.5 ns and the spine
# ahead of scan_in and scan_en, the falling-edge lockup latch behind scan_out
[[timing.port]]
name     = ["scan_in*", "scan_en"]
modes    = ["shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 2.0]

# Every other port faces a register of the top across the channel
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit's models OR each write into the row, and one macro has none, so
# the bench's own models stand for all of them.

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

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

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock multiplexer or test logic of its own; the port keeps the partition's pins equal to the top's wiring"


# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Scan inputs outside the scan modes
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "mbist"]
reason = "the chains carry nothing while test_mode is 0, and the tester holds scan_in still"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the partition's own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "core reset from the tester, through the same synchronizer, which scan leaves out of the chains"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The partition is fed over its M6 straps, which are its supply pins.
# power.sources, if any, go here once the grid is built.
