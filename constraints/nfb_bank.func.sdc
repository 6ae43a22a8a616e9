# -----------------------------------------------------------------------------
# nfb_bank.func.sdc  Node store bank, functional mode
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# =============================================================================
# Mode
# =============================================================================
# Scan shift and the reset bypass are off in the functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk      -period 833   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# On-chip variation
# =============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist at the typical corner only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x28]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4  [get_ports {ring_out scan_out[2]}]

source /opt/signoff/sdc.tcl

# =============================================================================
# clk ports
# =============================================================================
# Every port but the reset is registered at its pin. Inputs arrive 683 ps
# after the mean clock arrival, and outputs must be valid 250 ps after it.
# Inputs hold for 25 ps, the fastest clock to output of a top register, so
# that hold at a pin register needs no buffer longer than its setup share.
set core         [at_mean_arrival clk]
set core_inputs  {}
set core_outputs {}

# reset, which fans out to every register and so arrives early
set_input_delay {*}$core -max 200 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# control and configuration
lappend core_inputs  slot_first window_limit count_enable count_clear
lappend core_outputs config_ready

# steered requests and credits
lappend core_inputs  req_valid req_node req_tag
lappend core_outputs credit_return credit_hold

# replayed group
lappend core_inputs  replay_valid replay_node replay_mask replay_tags replay_owner replay_owner_way

# deferred group
lappend core_inputs  defer_accept
lappend core_outputs defer_valid defer_node defer_mask defer_tags defer_conflict defer_miss_index
lappend core_outputs defer_owner defer_owner_way defer_woken

# miss
lappend core_inputs  miss_accept
lappend core_outputs miss_valid miss_node miss_index

# fill and completion
lappend core_inputs  fill_valid fill_last fill_node fill_data
lappend core_outputs completion_valid completion_index wake_conflict

# offer (grant_mask has a budget of its own, below)
lappend core_outputs offer_valid offer_mask

# beat bus
lappend core_outputs beat_valid beat_last beat_mask beat_tags beat_data

# scan chains 0 and 1
lappend core_inputs  {scan_in[0]} {scan_in[1]}
lappend core_outputs {scan_out[0]} {scan_out[1]}

set_input_delay  {*}$core -max 683 [get_ports $core_inputs]
set_input_delay  {*}$core -min 25  [get_ports $core_inputs]
set_output_delay {*}$core -max 583 [get_ports $core_outputs]
set_output_delay {*}$core -min 0   [get_ports $core_outputs]

# grant_mask passes the beat register's select logic, so the bank keeps
# 200 ps at it; the top drives it straight from its grant register and keeps
# 633 ps (Port Budgets, section 2.3).
set_input_delay  {*}$core -max 633 [get_ports grant_mask]
set_input_delay  {*}$core -min 25  [get_ports grant_mask]

# =============================================================================
# ring_clk ports
# =============================================================================
# Ring segments pass bits from bank to bank across the channel, so each end
# keeps 4 ns of the period and the hop gets 2 ns.
set ring [at_mean_arrival ring_clk]

# ring reset, which also reaches the core side's synchronizer within the
# crossing bound below and so arrives early
set_input_delay {*}$ring -max 200 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0   [get_ports ring_rst_n]

# ring segment and scan chain 2
set inputs  [get_ports {ring_shift ring_capture ring_update ring_in scan_in[2]}]
set outputs [get_ports {ring_out scan_out[2]}]
set_input_delay  {*}$ring -max 6000 $inputs
set_input_delay  {*}$ring -min 0    $inputs
set_output_delay {*}$ring -max 6000 $outputs
set_output_delay {*}$ring -min 0    $outputs

# =============================================================================
# Crossings between clk and ring_clk
# =============================================================================
# The clocks are asynchronous. Each crossing is a two-flop synchronizer or
# data held stable by a four-phase handshake, so its delay is bounded to one
# core cycle, well inside the two synchronizer cycles, and hold is not timed.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
