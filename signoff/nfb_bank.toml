# -----------------------------------------------------------------------------
# nfb_bank.toml  Sign-off configuration of the node store bank
# -----------------------------------------------------------------------------
include = "signoff/nfb_bank.limits.toml"
design  = "designs/nfb_bank.json"

# =============================================================================
# Implementation
# =============================================================================
[files]
synth = "build/nfb_bank/synth.v"
odb   = "build/nfb_bank/final.odb"
gds   = "build/nfb_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/nfb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nfb_bank.shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Derived in the Port Budgets, section 2. Inputs arrive late and outputs
# leave early, so the top keeps most of the cycle for the spine.
[[timing.port]]
name      = ["rst_n", "ring_rst_n"]
input_ns  = [0.0, 0.200]       # driven by reset tree stages beside the pins
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["ring_*", "scan_in[2]", "scan_out[2]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 6.0]         # 4 ns at each end and 2 ns for the hop between banks
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["grant_mask*"]
modes     = ["func"]
input_ns  = [0.025, 0.633]     # the bank keeps 200 ps: input buffer and the beat register's select logic
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.025, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
input_ns  = [0.025, 0.683]     # the bank keeps 150 ps; the top holds inputs for 25 ps
output_ns = [0.0, 0.583]       # the bank keeps 250 ps: clock to output, inverter and buffer
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0               # the spine's first repeater and its wire

# =============================================================================
# Macros
# =============================================================================
# Run-time copies of the SRAM views carry the specified clock-pin energy.
[[macro]]
name  = "fakeram_256x128"
lib   = "build/views/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
lib   = "build/views/fakeram7_64x28.lib"
model = ["rtl/macros/fakeram7_64x28.sv"]

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["*config_req*", "*config_ack*", "*config_fetch*", "*capture_req*", "*capture_ack*"]
reason = "four-phase handshakes of the configuration ring segment, each signal through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["*ring_running_sync.meta"]
reason = "the ring reset enters the core side through a two-flop synchronizer, so that the core ignores the ring while it lasts"

# Inside its own domain the ring reset is a synchronous reset, which the SDC
# times by its ring_clk input delay. The list holds every ring_clk register
# of the segment and nothing of the core side.
[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["u_ring.shift", "u_ring.g_config.staged", "u_ring.g_config.config_hold",
          "u_ring.g_config.update_pending", "u_ring.g_config.config_req",
          "u_ring.g_config.u_ack_sync.*", "u_ring.g_config.u_fetch_sync.*",
          "u_ring.g_status.capture_pending", "u_ring.g_status.capture_req",
          "u_ring.g_status.u_capture_ack_sync.*"]
reason = "in the ring_clk domain the ring reset is the registered output of the top's ring reset tree, a synchronous reset of the ring segment's registers timed against ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["*config_hold*", "*status_hold*"]
reason = "configuration and status words held stable from the request to the acknowledge of their handshake"

# =============================================================================
# Netlist structure
# =============================================================================
[[allow]]
what   = "unread_input"
names  = ["window_limit", "test_mode"]
reason = "the top applies the window limit to its own credit count, and the bank's resets come bypassed from the top's reset tree, so both ports serve only to keep the partition's interface as specified"

# =============================================================================
# Scan and power
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[power]
workload = "test=workload"
from_ns  = "virus_from_ns"     # the workload's virus phase, every bank reading in every slot
to_ns    = "virus_to_ns"
