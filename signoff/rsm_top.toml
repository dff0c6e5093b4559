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
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "ev_data[42]", "ev_data[43]", "ev_data[44]", "ev_data[45]", "ev_data[46]",
          "ev_data[47]", "ev_data[48]", "ev_data[49]", "ev_data[50]", "ev_data[51]",
          "ev_data[52]", "ev_data[53]", "ev_data[54]", "ev_data[55]", "ev_data[56]",
          "ev_data[57]", "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]",
          "ev_data[62]", "ev_data[63]"]
reason = "registers are 32-bit words with only their low bits defined, and event bits 63:42 are reserved, as the interface datasheet states"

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

# Status copy for the TAP, outside the scan modes
[[crossing]]
scheme = "other"
from   = ["u_mbist_ctrl.tap_copy"]
modes  = ["shift", "capture"]
reason = "no memory test runs and no status request is answered while scan_clk drives the core, so the copy is static in the scan modes"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.tap_copy"]
reason = "held copy of run number, done flag and fail map, loaded on clk by the synchronized status request and read on tck"

# Scan inputs outside the scan modes
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "mbist"]
reason = "the chains carry nothing while test_mode is 0, and the tester holds scan_in still"

# Resets
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_engine*"]
modes  = ["shift", "capture"]
reason = "each partition releases the core reset through its own synchronizer, which the partition's own sign-off run checks"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_engine*"]
reason = "each partition releases the core reset through its own synchronizer, which the partition's own sign-off run checks"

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

[power]

# Each partition is a load of 103.3 mW, its own sign-off run's power at the
# peak workload with the SRAMs at the specification's figures. That run adds
# the figures (52 mW) to the SRAM models' own Liberty power (71.0 mW), and
# its 174.3 mW therefore counts the SRAMs twice. The top's own SRAMs are
# still counted both ways.
macro_mw.map_engine = 103.3

# Every bump is fed at the points where the M9 straps of its net cross its
# 16 um landing pad, and at the M8 vias under it. The two monitor sites are
# left out.
# Generated by flow/rsm_top/bumps.py from the grid's DEF and bump report. Run /usr/bin/python3 flow/rsm_top/bumps.py after every grid change.
sources.VDD = [
  ["M9",   26.605,   46.220], ["M9",   26.605,   46.408], ["M9",   26.605,   52.658], ["M9",   26.605,   58.908], ["M9",   26.605,   62.220], ["M9",   32.855,   46.220], ["M9",   32.855,   46.408], ["M9",   32.855,   52.658], ["M9",   32.855,   58.908], ["M9",   32.855,   62.220], ["M9",   39.105,   46.220], ["M9",   39.105,   46.408], ["M9",   39.105,   52.658], ["M9",   39.105,   58.908], ["M9",   39.105,   62.220],
  ["M9",   26.605,  146.220], ["M9",   26.605,  146.408], ["M9",   26.605,  152.658], ["M9",   26.605,  158.908], ["M9",   26.605,  162.220], ["M9",   32.855,  146.220], ["M9",   32.855,  146.408], ["M9",   32.855,  152.658], ["M9",   32.855,  158.908], ["M9",   32.855,  162.220], ["M9",   39.105,  146.220], ["M9",   39.105,  146.408], ["M9",   39.105,  152.658], ["M9",   39.105,  158.908], ["M9",   39.105,  162.220],
  ["M9",   26.605,  246.220], ["M9",   26.605,  246.408], ["M9",   26.605,  252.658], ["M9",   26.605,  258.908], ["M9",   26.605,  262.220], ["M9",   32.855,  246.220], ["M9",   32.855,  246.408], ["M9",   32.855,  252.658], ["M9",   32.855,  258.908], ["M9",   32.855,  262.220], ["M9",   39.105,  246.220], ["M9",   39.105,  246.408], ["M9",   39.105,  252.658], ["M9",   39.105,  258.908], ["M9",   39.105,  262.220],
  ["M9",   26.605,  346.220], ["M9",   26.605,  346.408], ["M9",   26.605,  352.658], ["M9",   26.605,  358.908], ["M9",   26.605,  362.220], ["M9",   32.855,  346.220], ["M9",   32.855,  346.408], ["M9",   32.855,  352.658], ["M9",   32.855,  358.908], ["M9",   32.855,  362.220], ["M9",   39.105,  346.220], ["M9",   39.105,  346.408], ["M9",   39.105,  352.658], ["M9",   39.105,  358.908], ["M9",   39.105,  362.220],
  ["M9",   76.605,   96.220], ["M9",   76.605,   96.408], ["M9",   76.605,  102.658], ["M9",   76.605,  108.908], ["M9",   76.605,  112.220], ["M9",   82.855,   96.220], ["M9",   82.855,   96.408], ["M9",   82.855,  102.658], ["M9",   82.855,  108.908], ["M9",   82.855,  112.220], ["M9",   89.105,   96.220], ["M9",   89.105,   96.408], ["M9",   89.105,  102.658], ["M9",   89.105,  108.908], ["M9",   89.105,  112.220],
  ["M9",   76.605,  196.220], ["M9",   76.605,  196.408], ["M9",   76.605,  202.658], ["M9",   76.605,  208.908], ["M9",   76.605,  212.220], ["M9",   82.855,  196.220], ["M9",   82.855,  196.408], ["M9",   82.855,  202.658], ["M9",   82.855,  208.908], ["M9",   82.855,  212.220], ["M9",   89.105,  196.220], ["M9",   89.105,  196.408], ["M9",   89.105,  202.658], ["M9",   89.105,  208.908], ["M9",   89.105,  212.220],
  ["M9",   76.605,  296.220], ["M9",   76.605,  296.408], ["M9",   76.605,  302.658], ["M9",   76.605,  308.908], ["M9",   76.605,  312.220], ["M9",   82.855,  296.220], ["M9",   82.855,  296.408], ["M9",   82.855,  302.658], ["M9",   82.855,  308.908], ["M9",   82.855,  312.220], ["M9",   89.105,  296.220], ["M9",   89.105,  296.408], ["M9",   89.105,  302.658], ["M9",   89.105,  308.908], ["M9",   89.105,  312.220],
  ["M9",   76.605,  396.220], ["M9",   76.605,  396.408], ["M9",   76.605,  402.658], ["M9",   76.605,  408.908], ["M9",   76.605,  410.409], ["M9",   82.855,  396.220], ["M9",   82.855,  396.408], ["M9",   82.855,  402.658], ["M9",   82.855,  408.908], ["M9",   82.855,  410.409], ["M9",   89.105,  396.220], ["M9",   89.105,  396.408], ["M9",   89.105,  402.658], ["M9",   89.105,  408.908], ["M9",   89.105,  410.409],
  ["M9",  126.605,   46.220], ["M9",  126.605,   46.408], ["M9",  126.605,   52.658], ["M9",  126.605,   58.908], ["M9",  126.605,   62.220], ["M9",  132.855,   46.220], ["M9",  132.855,   46.408], ["M9",  132.855,   52.658], ["M9",  132.855,   58.908], ["M9",  132.855,   62.220], ["M9",  139.105,   46.220], ["M9",  139.105,   46.408], ["M9",  139.105,   52.658], ["M9",  139.105,   58.908], ["M9",  139.105,   62.220],
  ["M9",  126.605,  146.220], ["M9",  126.605,  146.408], ["M9",  126.605,  152.658], ["M9",  126.605,  158.908], ["M9",  126.605,  162.220], ["M9",  132.855,  146.220], ["M9",  132.855,  146.408], ["M9",  132.855,  152.658], ["M9",  132.855,  158.908], ["M9",  132.855,  162.220], ["M9",  139.105,  146.220], ["M9",  139.105,  146.408], ["M9",  139.105,  152.658], ["M9",  139.105,  158.908], ["M9",  139.105,  162.220],
  ["M9",  126.605,  246.220], ["M9",  126.605,  246.408], ["M9",  126.605,  252.658], ["M9",  126.605,  258.908], ["M9",  126.605,  262.220], ["M9",  132.855,  246.220], ["M9",  132.855,  246.408], ["M9",  132.855,  252.658], ["M9",  132.855,  258.908], ["M9",  132.855,  262.220], ["M9",  139.105,  246.220], ["M9",  139.105,  246.408], ["M9",  139.105,  252.658], ["M9",  139.105,  258.908], ["M9",  139.105,  262.220],
  ["M9",  126.605,  346.220], ["M9",  126.605,  346.408], ["M9",  126.605,  352.658], ["M9",  126.605,  358.908], ["M9",  126.605,  362.220], ["M9",  132.855,  346.220], ["M9",  132.855,  346.408], ["M9",  132.855,  352.658], ["M9",  132.855,  358.908], ["M9",  132.855,  362.220], ["M9",  139.105,  346.220], ["M9",  139.105,  346.408], ["M9",  139.105,  352.658], ["M9",  139.105,  358.908], ["M9",  139.105,  362.220],
  ["M9",  176.605,   96.220], ["M9",  176.605,   96.408], ["M9",  176.605,  102.658], ["M9",  176.605,  108.908], ["M9",  176.605,  112.220], ["M9",  182.855,   96.220], ["M9",  182.855,   96.408], ["M9",  182.855,  102.658], ["M9",  182.855,  108.908], ["M9",  182.855,  112.220], ["M9",  189.105,   96.220], ["M9",  189.105,   96.408], ["M9",  189.105,  102.658], ["M9",  189.105,  108.908], ["M9",  189.105,  112.220],
  ["M9",  176.605,  196.220], ["M9",  176.605,  196.408], ["M9",  176.605,  202.658], ["M9",  176.605,  208.908], ["M9",  176.605,  212.220], ["M9",  182.855,  196.220], ["M9",  182.855,  196.408], ["M9",  182.855,  202.658], ["M9",  182.855,  208.908], ["M9",  182.855,  212.220], ["M9",  189.105,  196.220], ["M9",  189.105,  196.408], ["M9",  189.105,  202.658], ["M9",  189.105,  208.908], ["M9",  189.105,  212.220],
  ["M9",  176.605,  296.220], ["M9",  176.605,  296.408], ["M9",  176.605,  302.658], ["M9",  176.605,  308.908], ["M9",  176.605,  312.220], ["M9",  182.855,  296.220], ["M9",  182.855,  296.408], ["M9",  182.855,  302.658], ["M9",  182.855,  308.908], ["M9",  182.855,  312.220], ["M9",  189.105,  296.220], ["M9",  189.105,  296.408], ["M9",  189.105,  302.658], ["M9",  189.105,  308.908], ["M9",  189.105,  312.220],
  ["M9",  176.605,  396.220], ["M9",  176.605,  396.408], ["M9",  176.605,  402.658], ["M9",  176.605,  408.908], ["M9",  176.605,  410.409], ["M9",  182.855,  396.220], ["M9",  182.855,  396.408], ["M9",  182.855,  402.658], ["M9",  182.855,  408.908], ["M9",  182.855,  410.409], ["M9",  189.105,  396.220], ["M9",  189.105,  396.408], ["M9",  189.105,  402.658], ["M9",  189.105,  408.908], ["M9",  189.105,  410.409],
  ["M9",  226.605,   46.220], ["M9",  226.605,   46.408], ["M9",  226.605,   52.658], ["M9",  226.605,   58.908], ["M9",  226.605,   62.220], ["M9",  232.855,   46.220], ["M9",  232.855,   46.408], ["M9",  232.855,   52.658], ["M9",  232.855,   58.908], ["M9",  232.855,   62.220], ["M9",  239.105,   46.220], ["M9",  239.105,   46.408], ["M9",  239.105,   52.658], ["M9",  239.105,   58.908], ["M9",  239.105,   62.220],
  ["M9",  226.605,  146.220], ["M9",  226.605,  146.408], ["M9",  226.605,  152.658], ["M9",  226.605,  158.908], ["M9",  226.605,  162.220], ["M9",  232.855,  146.220], ["M9",  232.855,  146.408], ["M9",  232.855,  152.658], ["M9",  232.855,  158.908], ["M9",  232.855,  162.220], ["M9",  239.105,  146.220], ["M9",  239.105,  146.408], ["M9",  239.105,  152.658], ["M9",  239.105,  158.908], ["M9",  239.105,  162.220],
  ["M9",  226.605,  246.220], ["M9",  226.605,  246.408], ["M9",  226.605,  252.658], ["M9",  226.605,  258.908], ["M9",  226.605,  262.220], ["M9",  232.855,  246.220], ["M9",  232.855,  246.408], ["M9",  232.855,  252.658], ["M9",  232.855,  258.908], ["M9",  232.855,  262.220], ["M9",  239.105,  246.220], ["M9",  239.105,  246.408], ["M9",  239.105,  252.658], ["M9",  239.105,  258.908], ["M9",  239.105,  262.220],
  ["M9",  226.605,  346.220], ["M9",  226.605,  346.408], ["M9",  226.605,  352.658], ["M9",  226.605,  358.908], ["M9",  226.605,  362.220], ["M9",  232.855,  346.220], ["M9",  232.855,  346.408], ["M9",  232.855,  352.658], ["M9",  232.855,  358.908], ["M9",  232.855,  362.220], ["M9",  239.105,  346.220], ["M9",  239.105,  346.408], ["M9",  239.105,  352.658], ["M9",  239.105,  358.908], ["M9",  239.105,  362.220],
  ["M9",  276.605,  196.220], ["M9",  276.605,  196.408], ["M9",  276.605,  202.658], ["M9",  276.605,  208.908], ["M9",  276.605,  212.220], ["M9",  282.855,  196.220], ["M9",  282.855,  196.408], ["M9",  282.855,  202.658], ["M9",  282.855,  208.908], ["M9",  282.855,  212.220], ["M9",  289.105,  196.220], ["M9",  289.105,  196.408], ["M9",  289.105,  202.658], ["M9",  289.105,  208.908], ["M9",  289.105,  212.220],
  ["M9",  276.605,  296.220], ["M9",  276.605,  296.408], ["M9",  276.605,  302.658], ["M9",  276.605,  308.908], ["M9",  276.605,  312.220], ["M9",  282.855,  296.220], ["M9",  282.855,  296.408], ["M9",  282.855,  302.658], ["M9",  282.855,  308.908], ["M9",  282.855,  312.220], ["M9",  289.105,  296.220], ["M9",  289.105,  296.408], ["M9",  289.105,  302.658], ["M9",  289.105,  308.908], ["M9",  289.105,  312.220],
  ["M9",  276.605,  396.220], ["M9",  276.605,  396.408], ["M9",  276.605,  402.658], ["M9",  276.605,  408.908], ["M9",  276.605,  410.409], ["M9",  282.855,  396.220], ["M9",  282.855,  396.408], ["M9",  282.855,  402.658], ["M9",  282.855,  408.908], ["M9",  282.855,  410.409], ["M9",  289.105,  396.220], ["M9",  289.105,  396.408], ["M9",  289.105,  402.658], ["M9",  289.105,  408.908], ["M9",  289.105,  410.409],
  ["M9",  326.605,   46.220], ["M9",  326.605,   46.408], ["M9",  326.605,   52.658], ["M9",  326.605,   58.908], ["M9",  326.605,   62.220], ["M9",  332.855,   46.220], ["M9",  332.855,   46.408], ["M9",  332.855,   52.658], ["M9",  332.855,   58.908], ["M9",  332.855,   62.220], ["M9",  339.105,   46.220], ["M9",  339.105,   46.408], ["M9",  339.105,   52.658], ["M9",  339.105,   58.908], ["M9",  339.105,   62.220],
  ["M9",  326.605,  146.220], ["M9",  326.605,  146.408], ["M9",  326.605,  152.658], ["M9",  326.605,  158.908], ["M9",  326.605,  162.220], ["M9",  332.855,  146.220], ["M9",  332.855,  146.408], ["M9",  332.855,  152.658], ["M9",  332.855,  158.908], ["M9",  332.855,  162.220], ["M9",  339.105,  146.220], ["M9",  339.105,  146.408], ["M9",  339.105,  152.658], ["M9",  339.105,  158.908], ["M9",  339.105,  162.220],
  ["M9",  326.605,  246.220], ["M9",  326.605,  246.408], ["M9",  326.605,  252.658], ["M9",  326.605,  258.908], ["M9",  326.605,  262.220], ["M9",  332.855,  246.220], ["M9",  332.855,  246.408], ["M9",  332.855,  252.658], ["M9",  332.855,  258.908], ["M9",  332.855,  262.220], ["M9",  339.105,  246.220], ["M9",  339.105,  246.408], ["M9",  339.105,  252.658], ["M9",  339.105,  258.908], ["M9",  339.105,  262.220],
  ["M9",  326.605,  346.220], ["M9",  326.605,  346.408], ["M9",  326.605,  352.658], ["M9",  326.605,  358.908], ["M9",  326.605,  362.220], ["M9",  332.855,  346.220], ["M9",  332.855,  346.408], ["M9",  332.855,  352.658], ["M9",  332.855,  358.908], ["M9",  332.855,  362.220], ["M9",  339.105,  346.220], ["M9",  339.105,  346.408], ["M9",  339.105,  352.658], ["M9",  339.105,  358.908], ["M9",  339.105,  362.220],
  ["M9",  376.605,   96.220], ["M9",  376.605,   96.408], ["M9",  376.605,  102.658], ["M9",  376.605,  108.908], ["M9",  376.605,  112.220], ["M9",  382.855,   96.220], ["M9",  382.855,   96.408], ["M9",  382.855,  102.658], ["M9",  382.855,  108.908], ["M9",  382.855,  112.220], ["M9",  389.105,   96.220], ["M9",  389.105,   96.408], ["M9",  389.105,  102.658], ["M9",  389.105,  108.908], ["M9",  389.105,  112.220],
  ["M9",  376.605,  196.220], ["M9",  376.605,  196.408], ["M9",  376.605,  202.658], ["M9",  376.605,  208.908], ["M9",  376.605,  212.220], ["M9",  382.855,  196.220], ["M9",  382.855,  196.408], ["M9",  382.855,  202.658], ["M9",  382.855,  208.908], ["M9",  382.855,  212.220], ["M9",  389.105,  196.220], ["M9",  389.105,  196.408], ["M9",  389.105,  202.658], ["M9",  389.105,  208.908], ["M9",  389.105,  212.220],
  ["M9",  376.605,  296.220], ["M9",  376.605,  296.408], ["M9",  376.605,  302.658], ["M9",  376.605,  308.908], ["M9",  376.605,  312.220], ["M9",  382.855,  296.220], ["M9",  382.855,  296.408], ["M9",  382.855,  302.658], ["M9",  382.855,  308.908], ["M9",  382.855,  312.220], ["M9",  389.105,  296.220], ["M9",  389.105,  296.408], ["M9",  389.105,  302.658], ["M9",  389.105,  308.908], ["M9",  389.105,  312.220],
  ["M9",  376.605,  396.220], ["M9",  376.605,  396.408], ["M9",  376.605,  402.658], ["M9",  376.605,  408.908], ["M9",  376.605,  410.409], ["M9",  382.855,  396.220], ["M9",  382.855,  396.408], ["M9",  382.855,  402.658], ["M9",  382.855,  408.908], ["M9",  382.855,  410.409], ["M9",  389.105,  396.220], ["M9",  389.105,  396.408], ["M9",  389.105,  402.658], ["M9",  389.105,  408.908], ["M9",  389.105,  410.409],
  ["M9",  426.605,   46.220], ["M9",  426.605,   46.408], ["M9",  426.605,   52.658], ["M9",  426.605,   58.908], ["M9",  426.605,   62.220], ["M9",  432.855,   46.220], ["M9",  432.855,   46.408], ["M9",  432.855,   52.658], ["M9",  432.855,   58.908], ["M9",  432.855,   62.220], ["M9",  439.105,   46.220], ["M9",  439.105,   46.408], ["M9",  439.105,   52.658], ["M9",  439.105,   58.908], ["M9",  439.105,   62.220],
  ["M9",  426.605,  146.220], ["M9",  426.605,  146.408], ["M9",  426.605,  152.658], ["M9",  426.605,  158.908], ["M9",  426.605,  162.220], ["M9",  432.855,  146.220], ["M9",  432.855,  146.408], ["M9",  432.855,  152.658], ["M9",  432.855,  158.908], ["M9",  432.855,  162.220], ["M9",  439.105,  146.220], ["M9",  439.105,  146.408], ["M9",  439.105,  152.658], ["M9",  439.105,  158.908], ["M9",  439.105,  162.220],
  ["M9",  426.605,  246.220], ["M9",  426.605,  246.408], ["M9",  426.605,  252.658], ["M9",  426.605,  258.908], ["M9",  426.605,  262.220], ["M9",  432.855,  246.220], ["M9",  432.855,  246.408], ["M9",  432.855,  252.658], ["M9",  432.855,  258.908], ["M9",  432.855,  262.220], ["M9",  439.105,  246.220], ["M9",  439.105,  246.408], ["M9",  439.105,  252.658], ["M9",  439.105,  258.908], ["M9",  439.105,  262.220],
  ["M9",  426.605,  346.220], ["M9",  426.605,  346.408], ["M9",  426.605,  352.658], ["M9",  426.605,  358.908], ["M9",  426.605,  362.220], ["M9",  432.855,  346.220], ["M9",  432.855,  346.408], ["M9",  432.855,  352.658], ["M9",  432.855,  358.908], ["M9",  432.855,  362.220], ["M9",  439.105,  346.220], ["M9",  439.105,  346.408], ["M9",  439.105,  352.658], ["M9",  439.105,  358.908], ["M9",  439.105,  362.220],
  ["M9",  476.605,   96.220], ["M9",  476.605,   96.408], ["M9",  476.605,  102.658], ["M9",  476.605,  108.908], ["M9",  476.605,  112.220], ["M9",  482.855,   96.220], ["M9",  482.855,   96.408], ["M9",  482.855,  102.658], ["M9",  482.855,  108.908], ["M9",  482.855,  112.220], ["M9",  489.105,   96.220], ["M9",  489.105,   96.408], ["M9",  489.105,  102.658], ["M9",  489.105,  108.908], ["M9",  489.105,  112.220],
  ["M9",  476.605,  196.220], ["M9",  476.605,  196.408], ["M9",  476.605,  202.658], ["M9",  476.605,  208.908], ["M9",  476.605,  212.220], ["M9",  482.855,  196.220], ["M9",  482.855,  196.408], ["M9",  482.855,  202.658], ["M9",  482.855,  208.908], ["M9",  482.855,  212.220], ["M9",  489.105,  196.220], ["M9",  489.105,  196.408], ["M9",  489.105,  202.658], ["M9",  489.105,  208.908], ["M9",  489.105,  212.220],
  ["M9",  476.605,  296.220], ["M9",  476.605,  296.408], ["M9",  476.605,  302.658], ["M9",  476.605,  308.908], ["M9",  476.605,  312.220], ["M9",  482.855,  296.220], ["M9",  482.855,  296.408], ["M9",  482.855,  302.658], ["M9",  482.855,  308.908], ["M9",  482.855,  312.220], ["M9",  489.105,  296.220], ["M9",  489.105,  296.408], ["M9",  489.105,  302.658], ["M9",  489.105,  308.908], ["M9",  489.105,  312.220],
  ["M9",  476.605,  396.220], ["M9",  476.605,  396.408], ["M9",  476.605,  402.658], ["M9",  476.605,  408.908], ["M9",  476.605,  410.409], ["M9",  482.855,  396.220], ["M9",  482.855,  396.408], ["M9",  482.855,  402.658], ["M9",  482.855,  408.908], ["M9",  482.855,  410.409], ["M9",  489.105,  396.220], ["M9",  489.105,  396.408], ["M9",  489.105,  402.658], ["M9",  489.105,  408.908], ["M9",  489.105,  410.409],
  ["M9",  526.605,   46.220], ["M9",  526.605,   46.408], ["M9",  526.605,   52.658], ["M9",  526.605,   58.908], ["M9",  526.605,   62.220], ["M9",  532.855,   46.220], ["M9",  532.855,   46.408], ["M9",  532.855,   52.658], ["M9",  532.855,   58.908], ["M9",  532.855,   62.220], ["M9",  539.105,   46.220], ["M9",  539.105,   46.408], ["M9",  539.105,   52.658], ["M9",  539.105,   58.908], ["M9",  539.105,   62.220],
  ["M9",  526.605,  146.220], ["M9",  526.605,  146.408], ["M9",  526.605,  152.658], ["M9",  526.605,  158.908], ["M9",  526.605,  162.220], ["M9",  532.855,  146.220], ["M9",  532.855,  146.408], ["M9",  532.855,  152.658], ["M9",  532.855,  158.908], ["M9",  532.855,  162.220], ["M9",  539.105,  146.220], ["M9",  539.105,  146.408], ["M9",  539.105,  152.658], ["M9",  539.105,  158.908], ["M9",  539.105,  162.220],
  ["M9",  526.605,  246.220], ["M9",  526.605,  246.408], ["M9",  526.605,  252.658], ["M9",  526.605,  258.908], ["M9",  526.605,  262.220], ["M9",  532.855,  246.220], ["M9",  532.855,  246.408], ["M9",  532.855,  252.658], ["M9",  532.855,  258.908], ["M9",  532.855,  262.220], ["M9",  539.105,  246.220], ["M9",  539.105,  246.408], ["M9",  539.105,  252.658], ["M9",  539.105,  258.908], ["M9",  539.105,  262.220],
  ["M9",  526.605,  346.220], ["M9",  526.605,  346.408], ["M9",  526.605,  352.658], ["M9",  526.605,  358.908], ["M9",  526.605,  362.220], ["M9",  532.855,  346.220], ["M9",  532.855,  346.408], ["M9",  532.855,  352.658], ["M9",  532.855,  358.908], ["M9",  532.855,  362.220], ["M9",  539.105,  346.220], ["M9",  539.105,  346.408], ["M9",  539.105,  352.658], ["M9",  539.105,  358.908], ["M9",  539.105,  362.220],
]
sources.VSS = [
  ["M9",   29.730,   96.220], ["M9",   29.730,   99.533], ["M9",   29.730,  105.783], ["M9",   29.730,  112.033], ["M9",   29.730,  112.220], ["M9",   35.980,   96.220], ["M9",   35.980,   99.533], ["M9",   35.980,  105.783], ["M9",   35.980,  112.033], ["M9",   35.980,  112.220], ["M9",   42.230,   96.220], ["M9",   42.230,   99.533], ["M9",   42.230,  105.783], ["M9",   42.230,  112.033], ["M9",   42.230,  112.220],
  ["M9",   29.730,  196.220], ["M9",   29.730,  199.533], ["M9",   29.730,  205.783], ["M9",   29.730,  212.033], ["M9",   29.730,  212.220], ["M9",   35.980,  196.220], ["M9",   35.980,  199.533], ["M9",   35.980,  205.783], ["M9",   35.980,  212.033], ["M9",   35.980,  212.220], ["M9",   42.230,  196.220], ["M9",   42.230,  199.533], ["M9",   42.230,  205.783], ["M9",   42.230,  212.033], ["M9",   42.230,  212.220],
  ["M9",   29.730,  296.220], ["M9",   29.730,  299.533], ["M9",   29.730,  305.783], ["M9",   29.730,  312.033], ["M9",   29.730,  312.220], ["M9",   35.980,  296.220], ["M9",   35.980,  299.533], ["M9",   35.980,  305.783], ["M9",   35.980,  312.033], ["M9",   35.980,  312.220], ["M9",   42.230,  296.220], ["M9",   42.230,  299.533], ["M9",   42.230,  305.783], ["M9",   42.230,  312.033], ["M9",   42.230,  312.220],
  ["M9",   29.730,  396.220], ["M9",   29.730,  399.533], ["M9",   29.730,  405.783], ["M9",   29.730,  410.409], ["M9",   35.980,  396.220], ["M9",   35.980,  399.533], ["M9",   35.980,  405.783], ["M9",   35.980,  410.409], ["M9",   42.230,  396.220], ["M9",   42.230,  399.533], ["M9",   42.230,  405.783], ["M9",   42.230,  410.409],
  ["M9",   79.730,   46.220], ["M9",   79.730,   49.533], ["M9",   79.730,   55.783], ["M9",   79.730,   62.033], ["M9",   79.730,   62.220], ["M9",   85.980,   46.220], ["M9",   85.980,   49.533], ["M9",   85.980,   55.783], ["M9",   85.980,   62.033], ["M9",   85.980,   62.220], ["M9",   92.230,   46.220], ["M9",   92.230,   49.533], ["M9",   92.230,   55.783], ["M9",   92.230,   62.033], ["M9",   92.230,   62.220],
  ["M9",   79.730,  146.220], ["M9",   79.730,  149.533], ["M9",   79.730,  155.783], ["M9",   79.730,  162.033], ["M9",   79.730,  162.220], ["M9",   85.980,  146.220], ["M9",   85.980,  149.533], ["M9",   85.980,  155.783], ["M9",   85.980,  162.033], ["M9",   85.980,  162.220], ["M9",   92.230,  146.220], ["M9",   92.230,  149.533], ["M9",   92.230,  155.783], ["M9",   92.230,  162.033], ["M9",   92.230,  162.220],
  ["M9",   79.730,  246.220], ["M9",   79.730,  249.533], ["M9",   79.730,  255.783], ["M9",   79.730,  262.033], ["M9",   79.730,  262.220], ["M9",   85.980,  246.220], ["M9",   85.980,  249.533], ["M9",   85.980,  255.783], ["M9",   85.980,  262.033], ["M9",   85.980,  262.220], ["M9",   92.230,  246.220], ["M9",   92.230,  249.533], ["M9",   92.230,  255.783], ["M9",   92.230,  262.033], ["M9",   92.230,  262.220],
  ["M9",   79.730,  346.220], ["M9",   79.730,  349.533], ["M9",   79.730,  355.783], ["M9",   79.730,  362.033], ["M9",   79.730,  362.220], ["M9",   85.980,  346.220], ["M9",   85.980,  349.533], ["M9",   85.980,  355.783], ["M9",   85.980,  362.033], ["M9",   85.980,  362.220], ["M9",   92.230,  346.220], ["M9",   92.230,  349.533], ["M9",   92.230,  355.783], ["M9",   92.230,  362.033], ["M9",   92.230,  362.220],
  ["M9",  129.730,   96.220], ["M9",  129.730,   99.533], ["M9",  129.730,  105.783], ["M9",  129.730,  112.033], ["M9",  129.730,  112.220], ["M9",  135.980,   96.220], ["M9",  135.980,   99.533], ["M9",  135.980,  105.783], ["M9",  135.980,  112.033], ["M9",  135.980,  112.220], ["M9",  142.230,   96.220], ["M9",  142.230,   99.533], ["M9",  142.230,  105.783], ["M9",  142.230,  112.033], ["M9",  142.230,  112.220],
  ["M9",  129.730,  196.220], ["M9",  129.730,  199.533], ["M9",  129.730,  205.783], ["M9",  129.730,  212.033], ["M9",  129.730,  212.220], ["M9",  135.980,  196.220], ["M9",  135.980,  199.533], ["M9",  135.980,  205.783], ["M9",  135.980,  212.033], ["M9",  135.980,  212.220], ["M9",  142.230,  196.220], ["M9",  142.230,  199.533], ["M9",  142.230,  205.783], ["M9",  142.230,  212.033], ["M9",  142.230,  212.220],
  ["M9",  129.730,  296.220], ["M9",  129.730,  299.533], ["M9",  129.730,  305.783], ["M9",  129.730,  312.033], ["M9",  129.730,  312.220], ["M9",  135.980,  296.220], ["M9",  135.980,  299.533], ["M9",  135.980,  305.783], ["M9",  135.980,  312.033], ["M9",  135.980,  312.220], ["M9",  142.230,  296.220], ["M9",  142.230,  299.533], ["M9",  142.230,  305.783], ["M9",  142.230,  312.033], ["M9",  142.230,  312.220],
  ["M9",  129.730,  396.220], ["M9",  129.730,  399.533], ["M9",  129.730,  405.783], ["M9",  129.730,  410.409], ["M9",  135.980,  396.220], ["M9",  135.980,  399.533], ["M9",  135.980,  405.783], ["M9",  135.980,  410.409], ["M9",  142.230,  396.220], ["M9",  142.230,  399.533], ["M9",  142.230,  405.783], ["M9",  142.230,  410.409],
  ["M9",  179.730,   46.220], ["M9",  179.730,   49.533], ["M9",  179.730,   55.783], ["M9",  179.730,   62.033], ["M9",  179.730,   62.220], ["M9",  185.980,   46.220], ["M9",  185.980,   49.533], ["M9",  185.980,   55.783], ["M9",  185.980,   62.033], ["M9",  185.980,   62.220], ["M9",  192.230,   46.220], ["M9",  192.230,   49.533], ["M9",  192.230,   55.783], ["M9",  192.230,   62.033], ["M9",  192.230,   62.220],
  ["M9",  179.730,  146.220], ["M9",  179.730,  149.533], ["M9",  179.730,  155.783], ["M9",  179.730,  162.033], ["M9",  179.730,  162.220], ["M9",  185.980,  146.220], ["M9",  185.980,  149.533], ["M9",  185.980,  155.783], ["M9",  185.980,  162.033], ["M9",  185.980,  162.220], ["M9",  192.230,  146.220], ["M9",  192.230,  149.533], ["M9",  192.230,  155.783], ["M9",  192.230,  162.033], ["M9",  192.230,  162.220],
  ["M9",  179.730,  246.220], ["M9",  179.730,  249.533], ["M9",  179.730,  255.783], ["M9",  179.730,  262.033], ["M9",  179.730,  262.220], ["M9",  185.980,  246.220], ["M9",  185.980,  249.533], ["M9",  185.980,  255.783], ["M9",  185.980,  262.033], ["M9",  185.980,  262.220], ["M9",  192.230,  246.220], ["M9",  192.230,  249.533], ["M9",  192.230,  255.783], ["M9",  192.230,  262.033], ["M9",  192.230,  262.220],
  ["M9",  179.730,  346.220], ["M9",  179.730,  349.533], ["M9",  179.730,  355.783], ["M9",  179.730,  362.033], ["M9",  179.730,  362.220], ["M9",  185.980,  346.220], ["M9",  185.980,  349.533], ["M9",  185.980,  355.783], ["M9",  185.980,  362.033], ["M9",  185.980,  362.220], ["M9",  192.230,  346.220], ["M9",  192.230,  349.533], ["M9",  192.230,  355.783], ["M9",  192.230,  362.033], ["M9",  192.230,  362.220],
  ["M9",  229.730,   96.220], ["M9",  229.730,   99.533], ["M9",  229.730,  105.783], ["M9",  229.730,  112.033], ["M9",  229.730,  112.220], ["M9",  235.980,   96.220], ["M9",  235.980,   99.533], ["M9",  235.980,  105.783], ["M9",  235.980,  112.033], ["M9",  235.980,  112.220], ["M9",  242.230,   96.220], ["M9",  242.230,   99.533], ["M9",  242.230,  105.783], ["M9",  242.230,  112.033], ["M9",  242.230,  112.220],
  ["M9",  229.730,  196.220], ["M9",  229.730,  199.533], ["M9",  229.730,  205.783], ["M9",  229.730,  212.033], ["M9",  229.730,  212.220], ["M9",  235.980,  196.220], ["M9",  235.980,  199.533], ["M9",  235.980,  205.783], ["M9",  235.980,  212.033], ["M9",  235.980,  212.220], ["M9",  242.230,  196.220], ["M9",  242.230,  199.533], ["M9",  242.230,  205.783], ["M9",  242.230,  212.033], ["M9",  242.230,  212.220],
  ["M9",  229.730,  296.220], ["M9",  229.730,  299.533], ["M9",  229.730,  305.783], ["M9",  229.730,  312.033], ["M9",  229.730,  312.220], ["M9",  235.980,  296.220], ["M9",  235.980,  299.533], ["M9",  235.980,  305.783], ["M9",  235.980,  312.033], ["M9",  235.980,  312.220], ["M9",  242.230,  296.220], ["M9",  242.230,  299.533], ["M9",  242.230,  305.783], ["M9",  242.230,  312.033], ["M9",  242.230,  312.220],
  ["M9",  229.730,  396.220], ["M9",  229.730,  399.533], ["M9",  229.730,  405.783], ["M9",  229.730,  410.409], ["M9",  235.980,  396.220], ["M9",  235.980,  399.533], ["M9",  235.980,  405.783], ["M9",  235.980,  410.409], ["M9",  242.230,  396.220], ["M9",  242.230,  399.533], ["M9",  242.230,  405.783], ["M9",  242.230,  410.409],
  ["M9",  279.730,   46.220], ["M9",  279.730,   49.533], ["M9",  279.730,   55.783], ["M9",  279.730,   62.033], ["M9",  279.730,   62.220], ["M9",  285.980,   46.220], ["M9",  285.980,   49.533], ["M9",  285.980,   55.783], ["M9",  285.980,   62.033], ["M9",  285.980,   62.220], ["M9",  292.230,   46.220], ["M9",  292.230,   49.533], ["M9",  292.230,   55.783], ["M9",  292.230,   62.033], ["M9",  292.230,   62.220],
  ["M9",  279.730,  246.220], ["M9",  279.730,  249.533], ["M9",  279.730,  255.783], ["M9",  279.730,  262.033], ["M9",  279.730,  262.220], ["M9",  285.980,  246.220], ["M9",  285.980,  249.533], ["M9",  285.980,  255.783], ["M9",  285.980,  262.033], ["M9",  285.980,  262.220], ["M9",  292.230,  246.220], ["M9",  292.230,  249.533], ["M9",  292.230,  255.783], ["M9",  292.230,  262.033], ["M9",  292.230,  262.220],
  ["M9",  279.730,  346.220], ["M9",  279.730,  349.533], ["M9",  279.730,  355.783], ["M9",  279.730,  362.033], ["M9",  279.730,  362.220], ["M9",  285.980,  346.220], ["M9",  285.980,  349.533], ["M9",  285.980,  355.783], ["M9",  285.980,  362.033], ["M9",  285.980,  362.220], ["M9",  292.230,  346.220], ["M9",  292.230,  349.533], ["M9",  292.230,  355.783], ["M9",  292.230,  362.033], ["M9",  292.230,  362.220],
  ["M9",  329.730,   96.220], ["M9",  329.730,   99.533], ["M9",  329.730,  105.783], ["M9",  329.730,  112.033], ["M9",  329.730,  112.220], ["M9",  335.980,   96.220], ["M9",  335.980,   99.533], ["M9",  335.980,  105.783], ["M9",  335.980,  112.033], ["M9",  335.980,  112.220], ["M9",  342.230,   96.220], ["M9",  342.230,   99.533], ["M9",  342.230,  105.783], ["M9",  342.230,  112.033], ["M9",  342.230,  112.220],
  ["M9",  329.730,  196.220], ["M9",  329.730,  199.533], ["M9",  329.730,  205.783], ["M9",  329.730,  212.033], ["M9",  329.730,  212.220], ["M9",  335.980,  196.220], ["M9",  335.980,  199.533], ["M9",  335.980,  205.783], ["M9",  335.980,  212.033], ["M9",  335.980,  212.220], ["M9",  342.230,  196.220], ["M9",  342.230,  199.533], ["M9",  342.230,  205.783], ["M9",  342.230,  212.033], ["M9",  342.230,  212.220],
  ["M9",  329.730,  296.220], ["M9",  329.730,  299.533], ["M9",  329.730,  305.783], ["M9",  329.730,  312.033], ["M9",  329.730,  312.220], ["M9",  335.980,  296.220], ["M9",  335.980,  299.533], ["M9",  335.980,  305.783], ["M9",  335.980,  312.033], ["M9",  335.980,  312.220], ["M9",  342.230,  296.220], ["M9",  342.230,  299.533], ["M9",  342.230,  305.783], ["M9",  342.230,  312.033], ["M9",  342.230,  312.220],
  ["M9",  329.730,  396.220], ["M9",  329.730,  399.533], ["M9",  329.730,  405.783], ["M9",  329.730,  410.409], ["M9",  335.980,  396.220], ["M9",  335.980,  399.533], ["M9",  335.980,  405.783], ["M9",  335.980,  410.409], ["M9",  342.230,  396.220], ["M9",  342.230,  399.533], ["M9",  342.230,  405.783], ["M9",  342.230,  410.409],
  ["M9",  379.730,   46.220], ["M9",  379.730,   49.533], ["M9",  379.730,   55.783], ["M9",  379.730,   62.033], ["M9",  379.730,   62.220], ["M9",  385.980,   46.220], ["M9",  385.980,   49.533], ["M9",  385.980,   55.783], ["M9",  385.980,   62.033], ["M9",  385.980,   62.220], ["M9",  392.230,   46.220], ["M9",  392.230,   49.533], ["M9",  392.230,   55.783], ["M9",  392.230,   62.033], ["M9",  392.230,   62.220],
  ["M9",  379.730,  146.220], ["M9",  379.730,  149.533], ["M9",  379.730,  155.783], ["M9",  379.730,  162.033], ["M9",  379.730,  162.220], ["M9",  385.980,  146.220], ["M9",  385.980,  149.533], ["M9",  385.980,  155.783], ["M9",  385.980,  162.033], ["M9",  385.980,  162.220], ["M9",  392.230,  146.220], ["M9",  392.230,  149.533], ["M9",  392.230,  155.783], ["M9",  392.230,  162.033], ["M9",  392.230,  162.220],
  ["M9",  379.730,  246.220], ["M9",  379.730,  249.533], ["M9",  379.730,  255.783], ["M9",  379.730,  262.033], ["M9",  379.730,  262.220], ["M9",  385.980,  246.220], ["M9",  385.980,  249.533], ["M9",  385.980,  255.783], ["M9",  385.980,  262.033], ["M9",  385.980,  262.220], ["M9",  392.230,  246.220], ["M9",  392.230,  249.533], ["M9",  392.230,  255.783], ["M9",  392.230,  262.033], ["M9",  392.230,  262.220],
  ["M9",  379.730,  346.220], ["M9",  379.730,  349.533], ["M9",  379.730,  355.783], ["M9",  379.730,  362.033], ["M9",  379.730,  362.220], ["M9",  385.980,  346.220], ["M9",  385.980,  349.533], ["M9",  385.980,  355.783], ["M9",  385.980,  362.033], ["M9",  385.980,  362.220], ["M9",  392.230,  346.220], ["M9",  392.230,  349.533], ["M9",  392.230,  355.783], ["M9",  392.230,  362.033], ["M9",  392.230,  362.220],
  ["M9",  429.730,   96.220], ["M9",  429.730,   99.533], ["M9",  429.730,  105.783], ["M9",  429.730,  112.033], ["M9",  429.730,  112.220], ["M9",  435.980,   96.220], ["M9",  435.980,   99.533], ["M9",  435.980,  105.783], ["M9",  435.980,  112.033], ["M9",  435.980,  112.220], ["M9",  442.230,   96.220], ["M9",  442.230,   99.533], ["M9",  442.230,  105.783], ["M9",  442.230,  112.033], ["M9",  442.230,  112.220],
  ["M9",  429.730,  196.220], ["M9",  429.730,  199.533], ["M9",  429.730,  205.783], ["M9",  429.730,  212.033], ["M9",  429.730,  212.220], ["M9",  435.980,  196.220], ["M9",  435.980,  199.533], ["M9",  435.980,  205.783], ["M9",  435.980,  212.033], ["M9",  435.980,  212.220], ["M9",  442.230,  196.220], ["M9",  442.230,  199.533], ["M9",  442.230,  205.783], ["M9",  442.230,  212.033], ["M9",  442.230,  212.220],
  ["M9",  429.730,  296.220], ["M9",  429.730,  299.533], ["M9",  429.730,  305.783], ["M9",  429.730,  312.033], ["M9",  429.730,  312.220], ["M9",  435.980,  296.220], ["M9",  435.980,  299.533], ["M9",  435.980,  305.783], ["M9",  435.980,  312.033], ["M9",  435.980,  312.220], ["M9",  442.230,  296.220], ["M9",  442.230,  299.533], ["M9",  442.230,  305.783], ["M9",  442.230,  312.033], ["M9",  442.230,  312.220],
  ["M9",  429.730,  396.220], ["M9",  429.730,  399.533], ["M9",  429.730,  405.783], ["M9",  429.730,  410.409], ["M9",  435.980,  396.220], ["M9",  435.980,  399.533], ["M9",  435.980,  405.783], ["M9",  435.980,  410.409], ["M9",  442.230,  396.220], ["M9",  442.230,  399.533], ["M9",  442.230,  405.783], ["M9",  442.230,  410.409],
  ["M9",  479.730,   46.220], ["M9",  479.730,   49.533], ["M9",  479.730,   55.783], ["M9",  479.730,   62.033], ["M9",  479.730,   62.220], ["M9",  485.980,   46.220], ["M9",  485.980,   49.533], ["M9",  485.980,   55.783], ["M9",  485.980,   62.033], ["M9",  485.980,   62.220], ["M9",  492.230,   46.220], ["M9",  492.230,   49.533], ["M9",  492.230,   55.783], ["M9",  492.230,   62.033], ["M9",  492.230,   62.220],
  ["M9",  479.730,  146.220], ["M9",  479.730,  149.533], ["M9",  479.730,  155.783], ["M9",  479.730,  162.033], ["M9",  479.730,  162.220], ["M9",  485.980,  146.220], ["M9",  485.980,  149.533], ["M9",  485.980,  155.783], ["M9",  485.980,  162.033], ["M9",  485.980,  162.220], ["M9",  492.230,  146.220], ["M9",  492.230,  149.533], ["M9",  492.230,  155.783], ["M9",  492.230,  162.033], ["M9",  492.230,  162.220],
  ["M9",  479.730,  246.220], ["M9",  479.730,  249.533], ["M9",  479.730,  255.783], ["M9",  479.730,  262.033], ["M9",  479.730,  262.220], ["M9",  485.980,  246.220], ["M9",  485.980,  249.533], ["M9",  485.980,  255.783], ["M9",  485.980,  262.033], ["M9",  485.980,  262.220], ["M9",  492.230,  246.220], ["M9",  492.230,  249.533], ["M9",  492.230,  255.783], ["M9",  492.230,  262.033], ["M9",  492.230,  262.220],
  ["M9",  479.730,  346.220], ["M9",  479.730,  349.533], ["M9",  479.730,  355.783], ["M9",  479.730,  362.033], ["M9",  479.730,  362.220], ["M9",  485.980,  346.220], ["M9",  485.980,  349.533], ["M9",  485.980,  355.783], ["M9",  485.980,  362.033], ["M9",  485.980,  362.220], ["M9",  492.230,  346.220], ["M9",  492.230,  349.533], ["M9",  492.230,  355.783], ["M9",  492.230,  362.033], ["M9",  492.230,  362.220],
  ["M9",  529.730,   96.220], ["M9",  529.730,   99.533], ["M9",  529.730,  105.783], ["M9",  529.730,  112.033], ["M9",  529.730,  112.220], ["M9",  535.980,   96.220], ["M9",  535.980,   99.533], ["M9",  535.980,  105.783], ["M9",  535.980,  112.033], ["M9",  535.980,  112.220], ["M9",  542.230,   96.220], ["M9",  542.230,   99.533], ["M9",  542.230,  105.783], ["M9",  542.230,  112.033], ["M9",  542.230,  112.220],
  ["M9",  529.730,  196.220], ["M9",  529.730,  199.533], ["M9",  529.730,  205.783], ["M9",  529.730,  212.033], ["M9",  529.730,  212.220], ["M9",  535.980,  196.220], ["M9",  535.980,  199.533], ["M9",  535.980,  205.783], ["M9",  535.980,  212.033], ["M9",  535.980,  212.220], ["M9",  542.230,  196.220], ["M9",  542.230,  199.533], ["M9",  542.230,  205.783], ["M9",  542.230,  212.033], ["M9",  542.230,  212.220],
  ["M9",  529.730,  296.220], ["M9",  529.730,  299.533], ["M9",  529.730,  305.783], ["M9",  529.730,  312.033], ["M9",  529.730,  312.220], ["M9",  535.980,  296.220], ["M9",  535.980,  299.533], ["M9",  535.980,  305.783], ["M9",  535.980,  312.033], ["M9",  535.980,  312.220], ["M9",  542.230,  296.220], ["M9",  542.230,  299.533], ["M9",  542.230,  305.783], ["M9",  542.230,  312.033], ["M9",  542.230,  312.220],
  ["M9",  529.730,  396.220], ["M9",  529.730,  399.533], ["M9",  529.730,  405.783], ["M9",  529.730,  410.409], ["M9",  535.980,  396.220], ["M9",  535.980,  399.533], ["M9",  535.980,  405.783], ["M9",  535.980,  410.409], ["M9",  542.230,  396.220], ["M9",  542.230,  399.533], ["M9",  542.230,  405.783], ["M9",  542.230,  410.409],
]
# End of the feed points generated by flow/rsm_top/bumps.py.
