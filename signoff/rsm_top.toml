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

# Status copy for the TAP
[[crossing]]
scheme = "other"
from   = ["u_mbist_ctrl.tap_copy"]
modes  = ["shift", "capture"]
reason = "the copy is in the scan chains and changes at every scan_clk edge, and the tester holds trst_n low while it shifts and captures, so the TAP stays in Test-Logic-Reset and never captures it"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.tap_copy"]
reason = "held copy of run number, done flag and fail map, which no reset changes, loaded on clk only when the synchronized status request toggles, and captured on tck only once the synchronized acknowledge equals the request"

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
  ["M9",   35.245,   46.220], ["M9",   35.245,   46.408], ["M9",   35.245,   52.658], ["M9",   35.245,   58.908], ["M9",   35.245,   62.220], ["M9",   41.495,   46.220], ["M9",   41.495,   46.408], ["M9",   41.495,   52.658], ["M9",   41.495,   58.908], ["M9",   41.495,   62.220], ["M9",   47.745,   46.220], ["M9",   47.745,   46.408], ["M9",   47.745,   52.658], ["M9",   47.745,   58.908], ["M9",   47.745,   62.220],
  ["M9",   35.245,  146.220], ["M9",   35.245,  146.408], ["M9",   35.245,  152.658], ["M9",   35.245,  158.908], ["M9",   35.245,  162.220], ["M9",   41.495,  146.220], ["M9",   41.495,  146.408], ["M9",   41.495,  152.658], ["M9",   41.495,  158.908], ["M9",   41.495,  162.220], ["M9",   47.745,  146.220], ["M9",   47.745,  146.408], ["M9",   47.745,  152.658], ["M9",   47.745,  158.908], ["M9",   47.745,  162.220],
  ["M9",   35.245,  246.220], ["M9",   35.245,  246.408], ["M9",   35.245,  252.658], ["M9",   35.245,  258.908], ["M9",   35.245,  262.220], ["M9",   41.495,  246.220], ["M9",   41.495,  246.408], ["M9",   41.495,  252.658], ["M9",   41.495,  258.908], ["M9",   41.495,  262.220], ["M9",   47.745,  246.220], ["M9",   47.745,  246.408], ["M9",   47.745,  252.658], ["M9",   47.745,  258.908], ["M9",   47.745,  262.220],
  ["M9",   35.245,  346.220], ["M9",   35.245,  346.408], ["M9",   35.245,  352.658], ["M9",   35.245,  358.908], ["M9",   35.245,  362.220], ["M9",   41.495,  346.220], ["M9",   41.495,  346.408], ["M9",   41.495,  352.658], ["M9",   41.495,  358.908], ["M9",   41.495,  362.220], ["M9",   47.745,  346.220], ["M9",   47.745,  346.408], ["M9",   47.745,  352.658], ["M9",   47.745,  358.908], ["M9",   47.745,  362.220],
  ["M9",   85.245,   96.220], ["M9",   85.245,   96.408], ["M9",   85.245,  102.658], ["M9",   85.245,  108.908], ["M9",   85.245,  112.220], ["M9",   91.495,   96.220], ["M9",   91.495,   96.408], ["M9",   91.495,  102.658], ["M9",   91.495,  108.908], ["M9",   91.495,  112.220], ["M9",   97.745,   96.220], ["M9",   97.745,   96.408], ["M9",   97.745,  102.658], ["M9",   97.745,  108.908], ["M9",   97.745,  112.220],
  ["M9",   85.245,  196.220], ["M9",   85.245,  196.408], ["M9",   85.245,  202.658], ["M9",   85.245,  208.908], ["M9",   85.245,  212.220], ["M9",   91.495,  196.220], ["M9",   91.495,  196.408], ["M9",   91.495,  202.658], ["M9",   91.495,  208.908], ["M9",   91.495,  212.220], ["M9",   97.745,  196.220], ["M9",   97.745,  196.408], ["M9",   97.745,  202.658], ["M9",   97.745,  208.908], ["M9",   97.745,  212.220],
  ["M9",   85.245,  296.220], ["M9",   85.245,  296.408], ["M9",   85.245,  302.658], ["M9",   85.245,  308.908], ["M9",   85.245,  312.220], ["M9",   91.495,  296.220], ["M9",   91.495,  296.408], ["M9",   91.495,  302.658], ["M9",   91.495,  308.908], ["M9",   91.495,  312.220], ["M9",   97.745,  296.220], ["M9",   97.745,  296.408], ["M9",   97.745,  302.658], ["M9",   97.745,  308.908], ["M9",   97.745,  312.220],
  ["M9",   85.245,  396.220], ["M9",   85.245,  396.408], ["M9",   85.245,  402.658], ["M9",   85.245,  408.908], ["M9",   85.245,  410.409], ["M9",   91.495,  396.220], ["M9",   91.495,  396.408], ["M9",   91.495,  402.658], ["M9",   91.495,  408.908], ["M9",   91.495,  410.409], ["M9",   97.745,  396.220], ["M9",   97.745,  396.408], ["M9",   97.745,  402.658], ["M9",   97.745,  408.908], ["M9",   97.745,  410.409],
  ["M9",  135.245,   46.220], ["M9",  135.245,   46.408], ["M9",  135.245,   52.658], ["M9",  135.245,   58.908], ["M9",  135.245,   62.220], ["M9",  141.495,   46.220], ["M9",  141.495,   46.408], ["M9",  141.495,   52.658], ["M9",  141.495,   58.908], ["M9",  141.495,   62.220], ["M9",  147.745,   46.220], ["M9",  147.745,   46.408], ["M9",  147.745,   52.658], ["M9",  147.745,   58.908], ["M9",  147.745,   62.220],
  ["M9",  135.245,  146.220], ["M9",  135.245,  146.408], ["M9",  135.245,  152.658], ["M9",  135.245,  158.908], ["M9",  135.245,  162.220], ["M9",  141.495,  146.220], ["M9",  141.495,  146.408], ["M9",  141.495,  152.658], ["M9",  141.495,  158.908], ["M9",  141.495,  162.220], ["M9",  147.745,  146.220], ["M9",  147.745,  146.408], ["M9",  147.745,  152.658], ["M9",  147.745,  158.908], ["M9",  147.745,  162.220],
  ["M9",  135.245,  246.220], ["M9",  135.245,  246.408], ["M9",  135.245,  252.658], ["M9",  135.245,  258.908], ["M9",  135.245,  262.220], ["M9",  141.495,  246.220], ["M9",  141.495,  246.408], ["M9",  141.495,  252.658], ["M9",  141.495,  258.908], ["M9",  141.495,  262.220], ["M9",  147.745,  246.220], ["M9",  147.745,  246.408], ["M9",  147.745,  252.658], ["M9",  147.745,  258.908], ["M9",  147.745,  262.220],
  ["M9",  135.245,  346.220], ["M9",  135.245,  346.408], ["M9",  135.245,  352.658], ["M9",  135.245,  358.908], ["M9",  135.245,  362.220], ["M9",  141.495,  346.220], ["M9",  141.495,  346.408], ["M9",  141.495,  352.658], ["M9",  141.495,  358.908], ["M9",  141.495,  362.220], ["M9",  147.745,  346.220], ["M9",  147.745,  346.408], ["M9",  147.745,  352.658], ["M9",  147.745,  358.908], ["M9",  147.745,  362.220],
  ["M9",  185.245,   96.220], ["M9",  185.245,   96.408], ["M9",  185.245,  102.658], ["M9",  185.245,  108.908], ["M9",  185.245,  112.220], ["M9",  191.495,   96.220], ["M9",  191.495,   96.408], ["M9",  191.495,  102.658], ["M9",  191.495,  108.908], ["M9",  191.495,  112.220], ["M9",  197.745,   96.220], ["M9",  197.745,   96.408], ["M9",  197.745,  102.658], ["M9",  197.745,  108.908], ["M9",  197.745,  112.220],
  ["M9",  185.245,  196.220], ["M9",  185.245,  196.408], ["M9",  185.245,  202.658], ["M9",  185.245,  208.908], ["M9",  185.245,  212.220], ["M9",  191.495,  196.220], ["M9",  191.495,  196.408], ["M9",  191.495,  202.658], ["M9",  191.495,  208.908], ["M9",  191.495,  212.220], ["M9",  197.745,  196.220], ["M9",  197.745,  196.408], ["M9",  197.745,  202.658], ["M9",  197.745,  208.908], ["M9",  197.745,  212.220],
  ["M9",  185.245,  296.220], ["M9",  185.245,  296.408], ["M9",  185.245,  302.658], ["M9",  185.245,  308.908], ["M9",  185.245,  312.220], ["M9",  191.495,  296.220], ["M9",  191.495,  296.408], ["M9",  191.495,  302.658], ["M9",  191.495,  308.908], ["M9",  191.495,  312.220], ["M9",  197.745,  296.220], ["M9",  197.745,  296.408], ["M9",  197.745,  302.658], ["M9",  197.745,  308.908], ["M9",  197.745,  312.220],
  ["M9",  185.245,  396.220], ["M9",  185.245,  396.408], ["M9",  185.245,  402.658], ["M9",  185.245,  408.908], ["M9",  185.245,  410.409], ["M9",  191.495,  396.220], ["M9",  191.495,  396.408], ["M9",  191.495,  402.658], ["M9",  191.495,  408.908], ["M9",  191.495,  410.409], ["M9",  197.745,  396.220], ["M9",  197.745,  396.408], ["M9",  197.745,  402.658], ["M9",  197.745,  408.908], ["M9",  197.745,  410.409],
  ["M9",  235.245,   46.220], ["M9",  235.245,   46.408], ["M9",  235.245,   52.658], ["M9",  235.245,   58.908], ["M9",  235.245,   62.220], ["M9",  241.495,   46.220], ["M9",  241.495,   46.408], ["M9",  241.495,   52.658], ["M9",  241.495,   58.908], ["M9",  241.495,   62.220], ["M9",  247.745,   46.220], ["M9",  247.745,   46.408], ["M9",  247.745,   52.658], ["M9",  247.745,   58.908], ["M9",  247.745,   62.220],
  ["M9",  235.245,  146.220], ["M9",  235.245,  146.408], ["M9",  235.245,  152.658], ["M9",  235.245,  158.908], ["M9",  235.245,  162.220], ["M9",  241.495,  146.220], ["M9",  241.495,  146.408], ["M9",  241.495,  152.658], ["M9",  241.495,  158.908], ["M9",  241.495,  162.220], ["M9",  247.745,  146.220], ["M9",  247.745,  146.408], ["M9",  247.745,  152.658], ["M9",  247.745,  158.908], ["M9",  247.745,  162.220],
  ["M9",  235.245,  246.220], ["M9",  235.245,  246.408], ["M9",  235.245,  252.658], ["M9",  235.245,  258.908], ["M9",  235.245,  262.220], ["M9",  241.495,  246.220], ["M9",  241.495,  246.408], ["M9",  241.495,  252.658], ["M9",  241.495,  258.908], ["M9",  241.495,  262.220], ["M9",  247.745,  246.220], ["M9",  247.745,  246.408], ["M9",  247.745,  252.658], ["M9",  247.745,  258.908], ["M9",  247.745,  262.220],
  ["M9",  235.245,  346.220], ["M9",  235.245,  346.408], ["M9",  235.245,  352.658], ["M9",  235.245,  358.908], ["M9",  235.245,  362.220], ["M9",  241.495,  346.220], ["M9",  241.495,  346.408], ["M9",  241.495,  352.658], ["M9",  241.495,  358.908], ["M9",  241.495,  362.220], ["M9",  247.745,  346.220], ["M9",  247.745,  346.408], ["M9",  247.745,  352.658], ["M9",  247.745,  358.908], ["M9",  247.745,  362.220],
  ["M9",  285.245,  196.220], ["M9",  285.245,  196.408], ["M9",  285.245,  202.658], ["M9",  285.245,  208.908], ["M9",  285.245,  212.220], ["M9",  291.495,  196.220], ["M9",  291.495,  196.408], ["M9",  291.495,  202.658], ["M9",  291.495,  208.908], ["M9",  291.495,  212.220], ["M9",  297.745,  196.220], ["M9",  297.745,  196.408], ["M9",  297.745,  202.658], ["M9",  297.745,  208.908], ["M9",  297.745,  212.220],
  ["M9",  285.245,  296.220], ["M9",  285.245,  296.408], ["M9",  285.245,  302.658], ["M9",  285.245,  308.908], ["M9",  285.245,  312.220], ["M9",  291.495,  296.220], ["M9",  291.495,  296.408], ["M9",  291.495,  302.658], ["M9",  291.495,  308.908], ["M9",  291.495,  312.220], ["M9",  297.745,  296.220], ["M9",  297.745,  296.408], ["M9",  297.745,  302.658], ["M9",  297.745,  308.908], ["M9",  297.745,  312.220],
  ["M9",  285.245,  396.220], ["M9",  285.245,  396.408], ["M9",  285.245,  402.658], ["M9",  285.245,  408.908], ["M9",  285.245,  410.409], ["M9",  291.495,  396.220], ["M9",  291.495,  396.408], ["M9",  291.495,  402.658], ["M9",  291.495,  408.908], ["M9",  291.495,  410.409], ["M9",  297.745,  396.220], ["M9",  297.745,  396.408], ["M9",  297.745,  402.658], ["M9",  297.745,  408.908], ["M9",  297.745,  410.409],
  ["M9",  335.245,   46.220], ["M9",  335.245,   46.408], ["M9",  335.245,   52.658], ["M9",  335.245,   58.908], ["M9",  335.245,   62.220], ["M9",  341.495,   46.220], ["M9",  341.495,   46.408], ["M9",  341.495,   52.658], ["M9",  341.495,   58.908], ["M9",  341.495,   62.220], ["M9",  347.745,   46.220], ["M9",  347.745,   46.408], ["M9",  347.745,   52.658], ["M9",  347.745,   58.908], ["M9",  347.745,   62.220],
  ["M9",  335.245,  146.220], ["M9",  335.245,  146.408], ["M9",  335.245,  152.658], ["M9",  335.245,  158.908], ["M9",  335.245,  162.220], ["M9",  341.495,  146.220], ["M9",  341.495,  146.408], ["M9",  341.495,  152.658], ["M9",  341.495,  158.908], ["M9",  341.495,  162.220], ["M9",  347.745,  146.220], ["M9",  347.745,  146.408], ["M9",  347.745,  152.658], ["M9",  347.745,  158.908], ["M9",  347.745,  162.220],
  ["M9",  335.245,  246.220], ["M9",  335.245,  246.408], ["M9",  335.245,  252.658], ["M9",  335.245,  258.908], ["M9",  335.245,  262.220], ["M9",  341.495,  246.220], ["M9",  341.495,  246.408], ["M9",  341.495,  252.658], ["M9",  341.495,  258.908], ["M9",  341.495,  262.220], ["M9",  347.745,  246.220], ["M9",  347.745,  246.408], ["M9",  347.745,  252.658], ["M9",  347.745,  258.908], ["M9",  347.745,  262.220],
  ["M9",  335.245,  346.220], ["M9",  335.245,  346.408], ["M9",  335.245,  352.658], ["M9",  335.245,  358.908], ["M9",  335.245,  362.220], ["M9",  341.495,  346.220], ["M9",  341.495,  346.408], ["M9",  341.495,  352.658], ["M9",  341.495,  358.908], ["M9",  341.495,  362.220], ["M9",  347.745,  346.220], ["M9",  347.745,  346.408], ["M9",  347.745,  352.658], ["M9",  347.745,  358.908], ["M9",  347.745,  362.220],
  ["M9",  385.245,   96.220], ["M9",  385.245,   96.408], ["M9",  385.245,  102.658], ["M9",  385.245,  108.908], ["M9",  385.245,  112.220], ["M9",  391.495,   96.220], ["M9",  391.495,   96.408], ["M9",  391.495,  102.658], ["M9",  391.495,  108.908], ["M9",  391.495,  112.220], ["M9",  397.745,   96.220], ["M9",  397.745,   96.408], ["M9",  397.745,  102.658], ["M9",  397.745,  108.908], ["M9",  397.745,  112.220],
  ["M9",  385.245,  196.220], ["M9",  385.245,  196.408], ["M9",  385.245,  202.658], ["M9",  385.245,  208.908], ["M9",  385.245,  212.220], ["M9",  391.495,  196.220], ["M9",  391.495,  196.408], ["M9",  391.495,  202.658], ["M9",  391.495,  208.908], ["M9",  391.495,  212.220], ["M9",  397.745,  196.220], ["M9",  397.745,  196.408], ["M9",  397.745,  202.658], ["M9",  397.745,  208.908], ["M9",  397.745,  212.220],
  ["M9",  385.245,  296.220], ["M9",  385.245,  296.408], ["M9",  385.245,  302.658], ["M9",  385.245,  308.908], ["M9",  385.245,  312.220], ["M9",  391.495,  296.220], ["M9",  391.495,  296.408], ["M9",  391.495,  302.658], ["M9",  391.495,  308.908], ["M9",  391.495,  312.220], ["M9",  397.745,  296.220], ["M9",  397.745,  296.408], ["M9",  397.745,  302.658], ["M9",  397.745,  308.908], ["M9",  397.745,  312.220],
  ["M9",  385.245,  396.220], ["M9",  385.245,  396.408], ["M9",  385.245,  402.658], ["M9",  385.245,  408.908], ["M9",  385.245,  410.409], ["M9",  391.495,  396.220], ["M9",  391.495,  396.408], ["M9",  391.495,  402.658], ["M9",  391.495,  408.908], ["M9",  391.495,  410.409], ["M9",  397.745,  396.220], ["M9",  397.745,  396.408], ["M9",  397.745,  402.658], ["M9",  397.745,  408.908], ["M9",  397.745,  410.409],
  ["M9",  435.245,   46.220], ["M9",  435.245,   46.408], ["M9",  435.245,   52.658], ["M9",  435.245,   58.908], ["M9",  435.245,   62.220], ["M9",  441.495,   46.220], ["M9",  441.495,   46.408], ["M9",  441.495,   52.658], ["M9",  441.495,   58.908], ["M9",  441.495,   62.220], ["M9",  447.745,   46.220], ["M9",  447.745,   46.408], ["M9",  447.745,   52.658], ["M9",  447.745,   58.908], ["M9",  447.745,   62.220],
  ["M9",  435.245,  146.220], ["M9",  435.245,  146.408], ["M9",  435.245,  152.658], ["M9",  435.245,  158.908], ["M9",  435.245,  162.220], ["M9",  441.495,  146.220], ["M9",  441.495,  146.408], ["M9",  441.495,  152.658], ["M9",  441.495,  158.908], ["M9",  441.495,  162.220], ["M9",  447.745,  146.220], ["M9",  447.745,  146.408], ["M9",  447.745,  152.658], ["M9",  447.745,  158.908], ["M9",  447.745,  162.220],
  ["M9",  435.245,  246.220], ["M9",  435.245,  246.408], ["M9",  435.245,  252.658], ["M9",  435.245,  258.908], ["M9",  435.245,  262.220], ["M9",  441.495,  246.220], ["M9",  441.495,  246.408], ["M9",  441.495,  252.658], ["M9",  441.495,  258.908], ["M9",  441.495,  262.220], ["M9",  447.745,  246.220], ["M9",  447.745,  246.408], ["M9",  447.745,  252.658], ["M9",  447.745,  258.908], ["M9",  447.745,  262.220],
  ["M9",  435.245,  346.220], ["M9",  435.245,  346.408], ["M9",  435.245,  352.658], ["M9",  435.245,  358.908], ["M9",  435.245,  362.220], ["M9",  441.495,  346.220], ["M9",  441.495,  346.408], ["M9",  441.495,  352.658], ["M9",  441.495,  358.908], ["M9",  441.495,  362.220], ["M9",  447.745,  346.220], ["M9",  447.745,  346.408], ["M9",  447.745,  352.658], ["M9",  447.745,  358.908], ["M9",  447.745,  362.220],
  ["M9",  485.245,   96.220], ["M9",  485.245,   96.408], ["M9",  485.245,  102.658], ["M9",  485.245,  108.908], ["M9",  485.245,  112.220], ["M9",  491.495,   96.220], ["M9",  491.495,   96.408], ["M9",  491.495,  102.658], ["M9",  491.495,  108.908], ["M9",  491.495,  112.220], ["M9",  497.745,   96.220], ["M9",  497.745,   96.408], ["M9",  497.745,  102.658], ["M9",  497.745,  108.908], ["M9",  497.745,  112.220],
  ["M9",  485.245,  196.220], ["M9",  485.245,  196.408], ["M9",  485.245,  202.658], ["M9",  485.245,  208.908], ["M9",  485.245,  212.220], ["M9",  491.495,  196.220], ["M9",  491.495,  196.408], ["M9",  491.495,  202.658], ["M9",  491.495,  208.908], ["M9",  491.495,  212.220], ["M9",  497.745,  196.220], ["M9",  497.745,  196.408], ["M9",  497.745,  202.658], ["M9",  497.745,  208.908], ["M9",  497.745,  212.220],
  ["M9",  485.245,  296.220], ["M9",  485.245,  296.408], ["M9",  485.245,  302.658], ["M9",  485.245,  308.908], ["M9",  485.245,  312.220], ["M9",  491.495,  296.220], ["M9",  491.495,  296.408], ["M9",  491.495,  302.658], ["M9",  491.495,  308.908], ["M9",  491.495,  312.220], ["M9",  497.745,  296.220], ["M9",  497.745,  296.408], ["M9",  497.745,  302.658], ["M9",  497.745,  308.908], ["M9",  497.745,  312.220],
  ["M9",  485.245,  396.220], ["M9",  485.245,  396.408], ["M9",  485.245,  402.658], ["M9",  485.245,  408.908], ["M9",  485.245,  410.409], ["M9",  491.495,  396.220], ["M9",  491.495,  396.408], ["M9",  491.495,  402.658], ["M9",  491.495,  408.908], ["M9",  491.495,  410.409], ["M9",  497.745,  396.220], ["M9",  497.745,  396.408], ["M9",  497.745,  402.658], ["M9",  497.745,  408.908], ["M9",  497.745,  410.409],
  ["M9",  535.245,   46.220], ["M9",  535.245,   46.408], ["M9",  535.245,   52.658], ["M9",  535.245,   58.908], ["M9",  535.245,   62.220], ["M9",  541.495,   46.220], ["M9",  541.495,   46.408], ["M9",  541.495,   52.658], ["M9",  541.495,   58.908], ["M9",  541.495,   62.220], ["M9",  547.745,   46.220], ["M9",  547.745,   46.408], ["M9",  547.745,   52.658], ["M9",  547.745,   58.908], ["M9",  547.745,   62.220],
  ["M9",  535.245,  146.220], ["M9",  535.245,  146.408], ["M9",  535.245,  152.658], ["M9",  535.245,  158.908], ["M9",  535.245,  162.220], ["M9",  541.495,  146.220], ["M9",  541.495,  146.408], ["M9",  541.495,  152.658], ["M9",  541.495,  158.908], ["M9",  541.495,  162.220], ["M9",  547.745,  146.220], ["M9",  547.745,  146.408], ["M9",  547.745,  152.658], ["M9",  547.745,  158.908], ["M9",  547.745,  162.220],
  ["M9",  535.245,  246.220], ["M9",  535.245,  246.408], ["M9",  535.245,  252.658], ["M9",  535.245,  258.908], ["M9",  535.245,  262.220], ["M9",  541.495,  246.220], ["M9",  541.495,  246.408], ["M9",  541.495,  252.658], ["M9",  541.495,  258.908], ["M9",  541.495,  262.220], ["M9",  547.745,  246.220], ["M9",  547.745,  246.408], ["M9",  547.745,  252.658], ["M9",  547.745,  258.908], ["M9",  547.745,  262.220],
  ["M9",  535.245,  346.220], ["M9",  535.245,  346.408], ["M9",  535.245,  352.658], ["M9",  535.245,  358.908], ["M9",  535.245,  362.220], ["M9",  541.495,  346.220], ["M9",  541.495,  346.408], ["M9",  541.495,  352.658], ["M9",  541.495,  358.908], ["M9",  541.495,  362.220], ["M9",  547.745,  346.220], ["M9",  547.745,  346.408], ["M9",  547.745,  352.658], ["M9",  547.745,  358.908], ["M9",  547.745,  362.220],
]
sources.VSS = [
  ["M9",   38.370,   96.220], ["M9",   38.370,   99.533], ["M9",   38.370,  105.783], ["M9",   38.370,  112.033], ["M9",   38.370,  112.220], ["M9",   44.620,   96.220], ["M9",   44.620,   99.533], ["M9",   44.620,  105.783], ["M9",   44.620,  112.033], ["M9",   44.620,  112.220], ["M9",   50.870,   96.220], ["M9",   50.870,   99.533], ["M9",   50.870,  105.783], ["M9",   50.870,  112.033], ["M9",   50.870,  112.220],
  ["M9",   38.370,  196.220], ["M9",   38.370,  199.533], ["M9",   38.370,  205.783], ["M9",   38.370,  212.033], ["M9",   38.370,  212.220], ["M9",   44.620,  196.220], ["M9",   44.620,  199.533], ["M9",   44.620,  205.783], ["M9",   44.620,  212.033], ["M9",   44.620,  212.220], ["M9",   50.870,  196.220], ["M9",   50.870,  199.533], ["M9",   50.870,  205.783], ["M9",   50.870,  212.033], ["M9",   50.870,  212.220],
  ["M9",   38.370,  296.220], ["M9",   38.370,  299.533], ["M9",   38.370,  305.783], ["M9",   38.370,  312.033], ["M9",   38.370,  312.220], ["M9",   44.620,  296.220], ["M9",   44.620,  299.533], ["M9",   44.620,  305.783], ["M9",   44.620,  312.033], ["M9",   44.620,  312.220], ["M9",   50.870,  296.220], ["M9",   50.870,  299.533], ["M9",   50.870,  305.783], ["M9",   50.870,  312.033], ["M9",   50.870,  312.220],
  ["M9",   38.370,  396.220], ["M9",   38.370,  399.533], ["M9",   38.370,  405.783], ["M9",   38.370,  410.409], ["M9",   44.620,  396.220], ["M9",   44.620,  399.533], ["M9",   44.620,  405.783], ["M9",   44.620,  410.409], ["M9",   50.870,  396.220], ["M9",   50.870,  399.533], ["M9",   50.870,  405.783], ["M9",   50.870,  410.409],
  ["M9",   88.370,   46.220], ["M9",   88.370,   49.533], ["M9",   88.370,   55.783], ["M9",   88.370,   62.033], ["M9",   88.370,   62.220], ["M9",   94.620,   46.220], ["M9",   94.620,   49.533], ["M9",   94.620,   55.783], ["M9",   94.620,   62.033], ["M9",   94.620,   62.220], ["M9",  100.870,   46.220], ["M9",  100.870,   49.533], ["M9",  100.870,   55.783], ["M9",  100.870,   62.033], ["M9",  100.870,   62.220],
  ["M9",   88.370,  146.220], ["M9",   88.370,  149.533], ["M9",   88.370,  155.783], ["M9",   88.370,  162.033], ["M9",   88.370,  162.220], ["M9",   94.620,  146.220], ["M9",   94.620,  149.533], ["M9",   94.620,  155.783], ["M9",   94.620,  162.033], ["M9",   94.620,  162.220], ["M9",  100.870,  146.220], ["M9",  100.870,  149.533], ["M9",  100.870,  155.783], ["M9",  100.870,  162.033], ["M9",  100.870,  162.220],
  ["M9",   88.370,  246.220], ["M9",   88.370,  249.533], ["M9",   88.370,  255.783], ["M9",   88.370,  262.033], ["M9",   88.370,  262.220], ["M9",   94.620,  246.220], ["M9",   94.620,  249.533], ["M9",   94.620,  255.783], ["M9",   94.620,  262.033], ["M9",   94.620,  262.220], ["M9",  100.870,  246.220], ["M9",  100.870,  249.533], ["M9",  100.870,  255.783], ["M9",  100.870,  262.033], ["M9",  100.870,  262.220],
  ["M9",   88.370,  346.220], ["M9",   88.370,  349.533], ["M9",   88.370,  355.783], ["M9",   88.370,  362.033], ["M9",   88.370,  362.220], ["M9",   94.620,  346.220], ["M9",   94.620,  349.533], ["M9",   94.620,  355.783], ["M9",   94.620,  362.033], ["M9",   94.620,  362.220], ["M9",  100.870,  346.220], ["M9",  100.870,  349.533], ["M9",  100.870,  355.783], ["M9",  100.870,  362.033], ["M9",  100.870,  362.220],
  ["M9",  138.370,   96.220], ["M9",  138.370,   99.533], ["M9",  138.370,  105.783], ["M9",  138.370,  112.033], ["M9",  138.370,  112.220], ["M9",  144.620,   96.220], ["M9",  144.620,   99.533], ["M9",  144.620,  105.783], ["M9",  144.620,  112.033], ["M9",  144.620,  112.220], ["M9",  150.870,   96.220], ["M9",  150.870,   99.533], ["M9",  150.870,  105.783], ["M9",  150.870,  112.033], ["M9",  150.870,  112.220],
  ["M9",  138.370,  196.220], ["M9",  138.370,  199.533], ["M9",  138.370,  205.783], ["M9",  138.370,  212.033], ["M9",  138.370,  212.220], ["M9",  144.620,  196.220], ["M9",  144.620,  199.533], ["M9",  144.620,  205.783], ["M9",  144.620,  212.033], ["M9",  144.620,  212.220], ["M9",  150.870,  196.220], ["M9",  150.870,  199.533], ["M9",  150.870,  205.783], ["M9",  150.870,  212.033], ["M9",  150.870,  212.220],
  ["M9",  138.370,  296.220], ["M9",  138.370,  299.533], ["M9",  138.370,  305.783], ["M9",  138.370,  312.033], ["M9",  138.370,  312.220], ["M9",  144.620,  296.220], ["M9",  144.620,  299.533], ["M9",  144.620,  305.783], ["M9",  144.620,  312.033], ["M9",  144.620,  312.220], ["M9",  150.870,  296.220], ["M9",  150.870,  299.533], ["M9",  150.870,  305.783], ["M9",  150.870,  312.033], ["M9",  150.870,  312.220],
  ["M9",  138.370,  396.220], ["M9",  138.370,  399.533], ["M9",  138.370,  405.783], ["M9",  138.370,  410.409], ["M9",  144.620,  396.220], ["M9",  144.620,  399.533], ["M9",  144.620,  405.783], ["M9",  144.620,  410.409], ["M9",  150.870,  396.220], ["M9",  150.870,  399.533], ["M9",  150.870,  405.783], ["M9",  150.870,  410.409],
  ["M9",  188.370,   46.220], ["M9",  188.370,   49.533], ["M9",  188.370,   55.783], ["M9",  188.370,   62.033], ["M9",  188.370,   62.220], ["M9",  194.620,   46.220], ["M9",  194.620,   49.533], ["M9",  194.620,   55.783], ["M9",  194.620,   62.033], ["M9",  194.620,   62.220], ["M9",  200.870,   46.220], ["M9",  200.870,   49.533], ["M9",  200.870,   55.783], ["M9",  200.870,   62.033], ["M9",  200.870,   62.220],
  ["M9",  188.370,  146.220], ["M9",  188.370,  149.533], ["M9",  188.370,  155.783], ["M9",  188.370,  162.033], ["M9",  188.370,  162.220], ["M9",  194.620,  146.220], ["M9",  194.620,  149.533], ["M9",  194.620,  155.783], ["M9",  194.620,  162.033], ["M9",  194.620,  162.220], ["M9",  200.870,  146.220], ["M9",  200.870,  149.533], ["M9",  200.870,  155.783], ["M9",  200.870,  162.033], ["M9",  200.870,  162.220],
  ["M9",  188.370,  246.220], ["M9",  188.370,  249.533], ["M9",  188.370,  255.783], ["M9",  188.370,  262.033], ["M9",  188.370,  262.220], ["M9",  194.620,  246.220], ["M9",  194.620,  249.533], ["M9",  194.620,  255.783], ["M9",  194.620,  262.033], ["M9",  194.620,  262.220], ["M9",  200.870,  246.220], ["M9",  200.870,  249.533], ["M9",  200.870,  255.783], ["M9",  200.870,  262.033], ["M9",  200.870,  262.220],
  ["M9",  188.370,  346.220], ["M9",  188.370,  349.533], ["M9",  188.370,  355.783], ["M9",  188.370,  362.033], ["M9",  188.370,  362.220], ["M9",  194.620,  346.220], ["M9",  194.620,  349.533], ["M9",  194.620,  355.783], ["M9",  194.620,  362.033], ["M9",  194.620,  362.220], ["M9",  200.870,  346.220], ["M9",  200.870,  349.533], ["M9",  200.870,  355.783], ["M9",  200.870,  362.033], ["M9",  200.870,  362.220],
  ["M9",  238.370,   96.220], ["M9",  238.370,   99.533], ["M9",  238.370,  105.783], ["M9",  238.370,  112.033], ["M9",  238.370,  112.220], ["M9",  244.620,   96.220], ["M9",  244.620,   99.533], ["M9",  244.620,  105.783], ["M9",  244.620,  112.033], ["M9",  244.620,  112.220], ["M9",  250.870,   96.220], ["M9",  250.870,   99.533], ["M9",  250.870,  105.783], ["M9",  250.870,  112.033], ["M9",  250.870,  112.220],
  ["M9",  238.370,  196.220], ["M9",  238.370,  199.533], ["M9",  238.370,  205.783], ["M9",  238.370,  212.033], ["M9",  238.370,  212.220], ["M9",  244.620,  196.220], ["M9",  244.620,  199.533], ["M9",  244.620,  205.783], ["M9",  244.620,  212.033], ["M9",  244.620,  212.220], ["M9",  250.870,  196.220], ["M9",  250.870,  199.533], ["M9",  250.870,  205.783], ["M9",  250.870,  212.033], ["M9",  250.870,  212.220],
  ["M9",  238.370,  296.220], ["M9",  238.370,  299.533], ["M9",  238.370,  305.783], ["M9",  238.370,  312.033], ["M9",  238.370,  312.220], ["M9",  244.620,  296.220], ["M9",  244.620,  299.533], ["M9",  244.620,  305.783], ["M9",  244.620,  312.033], ["M9",  244.620,  312.220], ["M9",  250.870,  296.220], ["M9",  250.870,  299.533], ["M9",  250.870,  305.783], ["M9",  250.870,  312.033], ["M9",  250.870,  312.220],
  ["M9",  238.370,  396.220], ["M9",  238.370,  399.533], ["M9",  238.370,  405.783], ["M9",  238.370,  410.409], ["M9",  244.620,  396.220], ["M9",  244.620,  399.533], ["M9",  244.620,  405.783], ["M9",  244.620,  410.409], ["M9",  250.870,  396.220], ["M9",  250.870,  399.533], ["M9",  250.870,  405.783], ["M9",  250.870,  410.409],
  ["M9",  288.370,   46.220], ["M9",  288.370,   49.533], ["M9",  288.370,   55.783], ["M9",  288.370,   62.033], ["M9",  288.370,   62.220], ["M9",  294.620,   46.220], ["M9",  294.620,   49.533], ["M9",  294.620,   55.783], ["M9",  294.620,   62.033], ["M9",  294.620,   62.220], ["M9",  300.870,   46.220], ["M9",  300.870,   49.533], ["M9",  300.870,   55.783], ["M9",  300.870,   62.033], ["M9",  300.870,   62.220],
  ["M9",  288.370,  246.220], ["M9",  288.370,  249.533], ["M9",  288.370,  255.783], ["M9",  288.370,  262.033], ["M9",  288.370,  262.220], ["M9",  294.620,  246.220], ["M9",  294.620,  249.533], ["M9",  294.620,  255.783], ["M9",  294.620,  262.033], ["M9",  294.620,  262.220], ["M9",  300.870,  246.220], ["M9",  300.870,  249.533], ["M9",  300.870,  255.783], ["M9",  300.870,  262.033], ["M9",  300.870,  262.220],
  ["M9",  288.370,  346.220], ["M9",  288.370,  349.533], ["M9",  288.370,  355.783], ["M9",  288.370,  362.033], ["M9",  288.370,  362.220], ["M9",  294.620,  346.220], ["M9",  294.620,  349.533], ["M9",  294.620,  355.783], ["M9",  294.620,  362.033], ["M9",  294.620,  362.220], ["M9",  300.870,  346.220], ["M9",  300.870,  349.533], ["M9",  300.870,  355.783], ["M9",  300.870,  362.033], ["M9",  300.870,  362.220],
  ["M9",  338.370,   96.220], ["M9",  338.370,   99.533], ["M9",  338.370,  105.783], ["M9",  338.370,  112.033], ["M9",  338.370,  112.220], ["M9",  344.620,   96.220], ["M9",  344.620,   99.533], ["M9",  344.620,  105.783], ["M9",  344.620,  112.033], ["M9",  344.620,  112.220], ["M9",  350.870,   96.220], ["M9",  350.870,   99.533], ["M9",  350.870,  105.783], ["M9",  350.870,  112.033], ["M9",  350.870,  112.220],
  ["M9",  338.370,  196.220], ["M9",  338.370,  199.533], ["M9",  338.370,  205.783], ["M9",  338.370,  212.033], ["M9",  338.370,  212.220], ["M9",  344.620,  196.220], ["M9",  344.620,  199.533], ["M9",  344.620,  205.783], ["M9",  344.620,  212.033], ["M9",  344.620,  212.220], ["M9",  350.870,  196.220], ["M9",  350.870,  199.533], ["M9",  350.870,  205.783], ["M9",  350.870,  212.033], ["M9",  350.870,  212.220],
  ["M9",  338.370,  296.220], ["M9",  338.370,  299.533], ["M9",  338.370,  305.783], ["M9",  338.370,  312.033], ["M9",  338.370,  312.220], ["M9",  344.620,  296.220], ["M9",  344.620,  299.533], ["M9",  344.620,  305.783], ["M9",  344.620,  312.033], ["M9",  344.620,  312.220], ["M9",  350.870,  296.220], ["M9",  350.870,  299.533], ["M9",  350.870,  305.783], ["M9",  350.870,  312.033], ["M9",  350.870,  312.220],
  ["M9",  338.370,  396.220], ["M9",  338.370,  399.533], ["M9",  338.370,  405.783], ["M9",  338.370,  410.409], ["M9",  344.620,  396.220], ["M9",  344.620,  399.533], ["M9",  344.620,  405.783], ["M9",  344.620,  410.409], ["M9",  350.870,  396.220], ["M9",  350.870,  399.533], ["M9",  350.870,  405.783], ["M9",  350.870,  410.409],
  ["M9",  388.370,   46.220], ["M9",  388.370,   49.533], ["M9",  388.370,   55.783], ["M9",  388.370,   62.033], ["M9",  388.370,   62.220], ["M9",  394.620,   46.220], ["M9",  394.620,   49.533], ["M9",  394.620,   55.783], ["M9",  394.620,   62.033], ["M9",  394.620,   62.220], ["M9",  400.870,   46.220], ["M9",  400.870,   49.533], ["M9",  400.870,   55.783], ["M9",  400.870,   62.033], ["M9",  400.870,   62.220],
  ["M9",  388.370,  146.220], ["M9",  388.370,  149.533], ["M9",  388.370,  155.783], ["M9",  388.370,  162.033], ["M9",  388.370,  162.220], ["M9",  394.620,  146.220], ["M9",  394.620,  149.533], ["M9",  394.620,  155.783], ["M9",  394.620,  162.033], ["M9",  394.620,  162.220], ["M9",  400.870,  146.220], ["M9",  400.870,  149.533], ["M9",  400.870,  155.783], ["M9",  400.870,  162.033], ["M9",  400.870,  162.220],
  ["M9",  388.370,  246.220], ["M9",  388.370,  249.533], ["M9",  388.370,  255.783], ["M9",  388.370,  262.033], ["M9",  388.370,  262.220], ["M9",  394.620,  246.220], ["M9",  394.620,  249.533], ["M9",  394.620,  255.783], ["M9",  394.620,  262.033], ["M9",  394.620,  262.220], ["M9",  400.870,  246.220], ["M9",  400.870,  249.533], ["M9",  400.870,  255.783], ["M9",  400.870,  262.033], ["M9",  400.870,  262.220],
  ["M9",  388.370,  346.220], ["M9",  388.370,  349.533], ["M9",  388.370,  355.783], ["M9",  388.370,  362.033], ["M9",  388.370,  362.220], ["M9",  394.620,  346.220], ["M9",  394.620,  349.533], ["M9",  394.620,  355.783], ["M9",  394.620,  362.033], ["M9",  394.620,  362.220], ["M9",  400.870,  346.220], ["M9",  400.870,  349.533], ["M9",  400.870,  355.783], ["M9",  400.870,  362.033], ["M9",  400.870,  362.220],
  ["M9",  438.370,   96.220], ["M9",  438.370,   99.533], ["M9",  438.370,  105.783], ["M9",  438.370,  112.033], ["M9",  438.370,  112.220], ["M9",  444.620,   96.220], ["M9",  444.620,   99.533], ["M9",  444.620,  105.783], ["M9",  444.620,  112.033], ["M9",  444.620,  112.220], ["M9",  450.870,   96.220], ["M9",  450.870,   99.533], ["M9",  450.870,  105.783], ["M9",  450.870,  112.033], ["M9",  450.870,  112.220],
  ["M9",  438.370,  196.220], ["M9",  438.370,  199.533], ["M9",  438.370,  205.783], ["M9",  438.370,  212.033], ["M9",  438.370,  212.220], ["M9",  444.620,  196.220], ["M9",  444.620,  199.533], ["M9",  444.620,  205.783], ["M9",  444.620,  212.033], ["M9",  444.620,  212.220], ["M9",  450.870,  196.220], ["M9",  450.870,  199.533], ["M9",  450.870,  205.783], ["M9",  450.870,  212.033], ["M9",  450.870,  212.220],
  ["M9",  438.370,  296.220], ["M9",  438.370,  299.533], ["M9",  438.370,  305.783], ["M9",  438.370,  312.033], ["M9",  438.370,  312.220], ["M9",  444.620,  296.220], ["M9",  444.620,  299.533], ["M9",  444.620,  305.783], ["M9",  444.620,  312.033], ["M9",  444.620,  312.220], ["M9",  450.870,  296.220], ["M9",  450.870,  299.533], ["M9",  450.870,  305.783], ["M9",  450.870,  312.033], ["M9",  450.870,  312.220],
  ["M9",  438.370,  396.220], ["M9",  438.370,  399.533], ["M9",  438.370,  405.783], ["M9",  438.370,  410.409], ["M9",  444.620,  396.220], ["M9",  444.620,  399.533], ["M9",  444.620,  405.783], ["M9",  444.620,  410.409], ["M9",  450.870,  396.220], ["M9",  450.870,  399.533], ["M9",  450.870,  405.783], ["M9",  450.870,  410.409],
  ["M9",  488.370,   46.220], ["M9",  488.370,   49.533], ["M9",  488.370,   55.783], ["M9",  488.370,   62.033], ["M9",  488.370,   62.220], ["M9",  494.620,   46.220], ["M9",  494.620,   49.533], ["M9",  494.620,   55.783], ["M9",  494.620,   62.033], ["M9",  494.620,   62.220], ["M9",  500.870,   46.220], ["M9",  500.870,   49.533], ["M9",  500.870,   55.783], ["M9",  500.870,   62.033], ["M9",  500.870,   62.220],
  ["M9",  488.370,  146.220], ["M9",  488.370,  149.533], ["M9",  488.370,  155.783], ["M9",  488.370,  162.033], ["M9",  488.370,  162.220], ["M9",  494.620,  146.220], ["M9",  494.620,  149.533], ["M9",  494.620,  155.783], ["M9",  494.620,  162.033], ["M9",  494.620,  162.220], ["M9",  500.870,  146.220], ["M9",  500.870,  149.533], ["M9",  500.870,  155.783], ["M9",  500.870,  162.033], ["M9",  500.870,  162.220],
  ["M9",  488.370,  246.220], ["M9",  488.370,  249.533], ["M9",  488.370,  255.783], ["M9",  488.370,  262.033], ["M9",  488.370,  262.220], ["M9",  494.620,  246.220], ["M9",  494.620,  249.533], ["M9",  494.620,  255.783], ["M9",  494.620,  262.033], ["M9",  494.620,  262.220], ["M9",  500.870,  246.220], ["M9",  500.870,  249.533], ["M9",  500.870,  255.783], ["M9",  500.870,  262.033], ["M9",  500.870,  262.220],
  ["M9",  488.370,  346.220], ["M9",  488.370,  349.533], ["M9",  488.370,  355.783], ["M9",  488.370,  362.033], ["M9",  488.370,  362.220], ["M9",  494.620,  346.220], ["M9",  494.620,  349.533], ["M9",  494.620,  355.783], ["M9",  494.620,  362.033], ["M9",  494.620,  362.220], ["M9",  500.870,  346.220], ["M9",  500.870,  349.533], ["M9",  500.870,  355.783], ["M9",  500.870,  362.033], ["M9",  500.870,  362.220],
  ["M9",  538.370,   96.220], ["M9",  538.370,   99.533], ["M9",  538.370,  105.783], ["M9",  538.370,  112.033], ["M9",  538.370,  112.220], ["M9",  544.620,   96.220], ["M9",  544.620,   99.533], ["M9",  544.620,  105.783], ["M9",  544.620,  112.033], ["M9",  544.620,  112.220], ["M9",  550.870,   96.220], ["M9",  550.870,   99.533], ["M9",  550.870,  105.783], ["M9",  550.870,  112.033], ["M9",  550.870,  112.220],
  ["M9",  538.370,  196.220], ["M9",  538.370,  199.533], ["M9",  538.370,  205.783], ["M9",  538.370,  212.033], ["M9",  538.370,  212.220], ["M9",  544.620,  196.220], ["M9",  544.620,  199.533], ["M9",  544.620,  205.783], ["M9",  544.620,  212.033], ["M9",  544.620,  212.220], ["M9",  550.870,  196.220], ["M9",  550.870,  199.533], ["M9",  550.870,  205.783], ["M9",  550.870,  212.033], ["M9",  550.870,  212.220],
  ["M9",  538.370,  296.220], ["M9",  538.370,  299.533], ["M9",  538.370,  305.783], ["M9",  538.370,  312.033], ["M9",  538.370,  312.220], ["M9",  544.620,  296.220], ["M9",  544.620,  299.533], ["M9",  544.620,  305.783], ["M9",  544.620,  312.033], ["M9",  544.620,  312.220], ["M9",  550.870,  296.220], ["M9",  550.870,  299.533], ["M9",  550.870,  305.783], ["M9",  550.870,  312.033], ["M9",  550.870,  312.220],
  ["M9",  538.370,  396.220], ["M9",  538.370,  399.533], ["M9",  538.370,  405.783], ["M9",  538.370,  410.409], ["M9",  544.620,  396.220], ["M9",  544.620,  399.533], ["M9",  544.620,  405.783], ["M9",  544.620,  410.409], ["M9",  550.870,  396.220], ["M9",  550.870,  399.533], ["M9",  550.870,  405.783], ["M9",  550.870,  410.409],
]
# End of the feed points generated by flow/rsm_top/bumps.py.
