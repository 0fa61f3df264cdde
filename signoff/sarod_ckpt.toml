# ============================================================================
# sarod_ckpt.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/sarod_ckpt.limits.toml"
design  = "design.json"

[vars]
port_views = "build/flow/port/views"

[files]
synth = "build/flow/top/results/asap7/sarod_ckpt/base/1_2_yosys.v"
odb   = "build/flow/top/results/asap7/sarod_ckpt/base/6_final.odb"
gds   = "build/flow/top/results/asap7/sarod_ckpt/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sarod_ckpt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sarod_ckpt_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "sarod_port"
lef  = "$port_views/sarod_port.lef"
gds  = "$port_views/6_final.gds"
lib  = { slow = "$port_views/sarod_port_slow.lib", typical = "$port_views/sarod_port_typical.lib", fast = "$port_views/sarod_port_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
to     = ["u_port*"]
modes  = ["func"]
reason = "each partition releases its resets through its own two-stage synchronizers, which the partition's own crossings check verifies; the inside of a hardened block is not searched here"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous resets, released through a two-stage synchronizer in each level"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes  = ["shift"]
reason = "test_mode passes each raw reset around its synchronizer, so scan controls every reset"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "with scan_enable held at 0 no register captures a scan input: inside each partition its scan_in pins reach only SI pins of scan flops whose SE is at 0, which make scan-inputs shows on the final netlists of both levels, so the functional SDC declares the scan inputs' setup paths false and they count as asynchronous here"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs (interface document, sections 4 and 7)
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "fabric_out*_data[128]", "fabric_out*_data[129]"]
reason = "responses are OKAY or SLVERR only, and fabric_out delivers data flits only, whose type is always 01"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word-aligned, no writable field lies above bit 15, and wstrb is ignored: every write writes the whole register"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flip-flops for scan flip-flops and stitches chains 8 to 10 after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bumps 50 um apart on each rail, staggered, on the M9 straps of the
# 336.1 x 197.9 um die (VDD at x = 8.3 + 25k, VSS at x = 5.1 + 25k)
[power]
sources.VDD = [
  ["M9",   8.3,  25.0], ["M9",   8.3,  75.0], ["M9",   8.3, 125.0], ["M9",   8.3, 175.0],
  ["M9",  58.3,  25.0], ["M9",  58.3,  75.0], ["M9",  58.3, 125.0], ["M9",  58.3, 175.0],
  ["M9", 108.3,  25.0], ["M9", 108.3,  75.0], ["M9", 108.3, 125.0], ["M9", 108.3, 175.0],
  ["M9", 158.3,  25.0], ["M9", 158.3,  75.0], ["M9", 158.3, 125.0], ["M9", 158.3, 175.0],
  ["M9", 208.3,  25.0], ["M9", 208.3,  75.0], ["M9", 208.3, 125.0], ["M9", 208.3, 175.0],
  ["M9", 258.3,  25.0], ["M9", 258.3,  75.0], ["M9", 258.3, 125.0], ["M9", 258.3, 175.0],
  ["M9", 308.3,  25.0], ["M9", 308.3,  75.0], ["M9", 308.3, 125.0], ["M9", 308.3, 175.0],
]
sources.VSS = [
  ["M9",  30.1,  50.0], ["M9",  30.1, 100.0], ["M9",  30.1, 150.0],
  ["M9",  80.1,  50.0], ["M9",  80.1, 100.0], ["M9",  80.1, 150.0],
  ["M9", 130.1,  50.0], ["M9", 130.1, 100.0], ["M9", 130.1, 150.0],
  ["M9", 180.1,  50.0], ["M9", 180.1, 100.0], ["M9", 180.1, 150.0],
  ["M9", 230.1,  50.0], ["M9", 230.1, 100.0], ["M9", 230.1, 150.0],
  ["M9", 280.1,  50.0], ["M9", 280.1, 100.0], ["M9", 280.1, 150.0],
  ["M9", 330.1,  50.0], ["M9", 330.1, 100.0], ["M9", 330.1, 150.0],
]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The die that the partition outline and the 1.7:1 ratio give (plan,
# section 6.2): 336.1 x 197.9 um
[[goal]]
figure = "die_area_um2"
max    = 66520
