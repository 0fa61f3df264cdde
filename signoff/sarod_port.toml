# ============================================================================
# sarod_port.toml : sign-off configuration of the port partition
# ============================================================================

include = "signoff/sarod_port.limits.toml"
design  = "designs/sarod_port.json"

# One tester clock in shift, on both clock pins
related_clocks = [["scan_clk", "scan_clk_core"]]

[files]
synth = "build/flow/port/results/asap7/sarod_port/base/1_2_yosys.v"
odb   = "build/flow/port/results/asap7/sarod_port/eco2/6_final.odb"
gds   = "build/flow/port/results/asap7/sarod_port/eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sarod_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sarod_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Test clock on the core_clk pin
# ----------------------------------------------------------------------------

# In shift the core_clk pin carries a copy of scan_clk, with the top's planned
# arrival as its source latency, under the same limits as scan_clk. The two
# are related (see related_clocks above).

[[timing.clock]]
name           = "scan_clk_core"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------------
# Port budgets of this level
# ----------------------------------------------------------------------------

# Each port keeps 40% of its clock period inside the partition
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_code", "u_fifo.read_code", "u_fifo.overrun_toggle"]
reason = "Gray-coded FIFO pointers and the overrun toggle, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.stage2", "u_rst_rx.stage2"]
reason = "each side's synchronized reset tells the other side that it is alive"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry*.entry_word"]
reason = "FIFO words are read only behind a synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_rx_n"]
modes  = ["func"]
reason = "asynchronous assert, release through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_rx_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets still while it shifts"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*", "scan_enable"]
stage  = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains after placement"

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

# Drives deliver_ready and both resets directly, which the top cannot do
[[extra_bench]]
top      = "sarod_port_tb"
files    = ["tests/port/sarod_port_tb.sv"]
plusargs = ["+test=overrun +seed=1", "+test=near_full +seed=1", "+test=rx_reset +seed=1", "+test=core_reset +seed=1"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The partition outline that 58% utilization gives once routed, with the
# shift-hold ECO's cells (plan, section 6.2): 80.254 x 57.091 um
[[goal]]
figure = "die_area_um2"
max    = 4590
