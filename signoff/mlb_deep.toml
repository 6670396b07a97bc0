# ----------------------------------------------------------------------------
# mlb_deep.toml    Sign-off configuration of the deep-buffer derivative, release 1.6
# ----------------------------------------------------------------------------

include = "signoff/mlb_deep.limits.toml"
design  = "build/deep/src/design.json"
patience = 3

related_clocks = [["core_clk", "cfg_clk"]]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The scan ports keep their shift budget in functional mode, where scan_out
# is still driven by the last flop of each chain.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[files]
synth = "build/deep/synth/mlb.v"
def   = "build/deep/final/mlb.def"
gds   = "build/deep/final/mlb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mlb_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlb_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "tod_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tod.load_request", "u_tod.core_acknowledge", "u_stats.stats_run"]
reason = "time-load request and acknowledge levels of the four-phase handshake, and the core running state into tod_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_tod.held_time"]
reason = "the loaded time is held in tod_clk flops while the request is high, and the core samples it only after its synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so byte-address bits 1:0 are ignored as the interface reference states"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload                    = "+test=workload +cases=build/deep/src/tests/cases/"
mode                        = "func"
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64  = 1.5

# ----------------------------------------------------------------------------
# Ports of release 1.1
# ----------------------------------------------------------------------------

# The derivative has an outline and pins of its own, but the chip connects
# the same port list as release 1.1's routed layout.
[frozen]
start  = "build/eco/final/mlb.def"
keep   = ["ports"]
reason = "the deep-buffer derivative connects the port list of release 1.1 on an outline and pins of its own"

# ----------------------------------------------------------------------------
# Outline at the RTL freeze
# ----------------------------------------------------------------------------

# The die fixed with the RTL at the derivative's freeze, sized from the
# trial netlist at six to one and 52% starting utilization (run R45). It
# stands here until the locked limits carry it.
[[goal]]
figure = "die_area_um2"
max    = 24780
