# ------------------------------------------------------------------------------
# fbc.design.toml  Modes, ports, macros and crossings of the block
# ------------------------------------------------------------------------------

# Included by the configuration of each release, ECO, derivative and speed
# grade, so that all of them judge the block by the same tables. The modes
# come from a file of their own, since a speed grade gives its SDC other
# clock figures.

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# The clock controller drives the clock pins with a BUFx8, and every other
# input comes from a neighbour's BUFx4 edge repeater. An output sees one
# repeater input behind at most 50 um of M4 or M5, rounded up to 10 fF.
[[timing.port]]
name   = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

# Scan ports take the north edge budget in func and 3 ns each way of the
# tester's 10 ns shift cycle.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The functional ports take their widest functional budgets on clk_scan
# while the chains shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.70]
output_ns = [0.0, 1.55]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The platform's views, with models of our own: the kit's model of the
# 256x128 macro ORs a write into the old word, and the 64x256 one is an
# empty stub.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Logic added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the flops for scan flops and stitches the 16 chains; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Asynchronous and static inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset, asynchronous and active low, synchronized on clk_core before it reaches any domain reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "shift mode bypasses the reset synchronizers, and the tester holds rst_n high while the chains shift"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "set once by the tester for each mode and never changed while a clock runs"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "held at 0 in func and at 1 in shift by case analysis; capture mode is not a signed-off mode"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
