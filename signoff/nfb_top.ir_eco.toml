# -----------------------------------------------------------------------------
# nfb_top.ir_eco.toml  Sign-off of the top after its IR ECO
# -----------------------------------------------------------------------------
include = ["signoff/nfb_top.limits.toml", "signoff/nfb_top.bumps.toml"]
design  = "designs/nfb_top.json"

# The partitions' layout after their own IR ECO. A top routed with an older
# partition takes that partition's final.gds by -D bank_gds=...
[vars]
bank_gds = "build/nfb_bank/ir_eco.gds"

# =============================================================================
# Implementation
# =============================================================================
[files]
synth = "build/nfb_top/synth.v"
odb   = "build/nfb_top/ir_eco.odb"
gds   = "build/nfb_top/ir_eco.gds"

# The ECO adds supply metal alone to the final database.
[frozen]
start  = "build/nfb_top/final.odb"
keep   = ["logic", "pins", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M1", "M2", "M3", "M4", "M5"]
reason = "the IR ECO adds M7 supply straps with their vias to M6 and M8, and changes no cell, pin or signal wire"

[[mode]]
name = "func"
sdc  = ["constraints/nfb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nfb_top.shift.sdc"]

# =============================================================================
# Macros
# =============================================================================
# The bank is hardened once and placed four times, timed by its own views.
[[macro]]
name = "nfb_bank"
lef  = "build/nfb_bank/nfb_bank.lef"
gds  = "$bank_gds"
lib  = { slow = "build/nfb_bank/nfb_bank_ir_eco_slow.lib", typical = "build/nfb_bank/nfb_bank_ir_eco_typical.lib", fast = "build/nfb_bank/nfb_bank_ir_eco_fast.lib" }

# Run-time copies of the SRAM views carry the specified clock-pin energy.
[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/views/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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
# In shift the resets bypass their synchronizers, and every flop shifts, so
# the reset entries hold in the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*config_req*", "*config_ack*", "*config_fetch*", "*capture_req*", "*capture_ack*"]
reason = "four-phase handshakes of the configuration ring head and tail, each signal through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*ring_reset*rst_n*", "*ring_reset*u_sync.stage*"]
to     = ["*ring_running_sync.meta"]
reason = "the ring reset enters each segment's core side through a two-flop synchronizer, so that the core ignores the ring while it lasts"

# The partitions take the ring reset tree's output on one pin for both
# domains; their own check covers the synchronizer inside.
[[crossing]]
scheme = "other"
from   = ["*ring_reset*rst_n*"]
to     = ["u_bank*.ring_rst_n"]
reason = "inside each partition the ring reset is a synchronous reset of the ring segment and reaches the core side only through the partition's own two-flop synchronizer, which the partition's crossings check verifies"

[[crossing]]
scheme = "qualified"
from   = ["*config_hold*", "*status_hold*"]
reason = "configuration and status words held stable from the request to the acknowledge of their handshake"

# =============================================================================
# Scan and power
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement, which also drives the partitions' scan inputs from the top's chains; a partition's scan input is read only while scan_en shifts, so in the functional mode it is held like scan_en, and the shift simulation checks the chains through it"

# The supplies are fed at the bumps, whose points nfb_top.bumps.toml lists.
[power]
workload = "test=workload"
from_ns  = "virus_from_ns"     # the workload's virus phase, every bank reading in every slot
to_ns    = "virus_to_ns"

# =============================================================================
# IR ECO targets
# =============================================================================
# A hot spot is a map tile over half the top's 1.9% share in the virus
# window (specification, power section). The ECO must leave none.
[[goal]]
figure = "ir_drop_pct"
max = 0.95
