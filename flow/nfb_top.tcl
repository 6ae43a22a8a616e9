# -----------------------------------------------------------------------------
# nfb_top.tcl  Flow settings of the block top level
# -----------------------------------------------------------------------------

set design           nfb_top
set floorplan_kind   top
set clock_port       clk
set clock_ports      {clk ring_clk}
set clock_period_ps  833

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The partition is hardened on its own and read here as its abstract.
set synth_vts        {LVT}
set synth_blackboxes {nfb_bank}
set clock_gate_cell  ICGx1
# A gate costs more than the multiplexers of fewer registers than this.
set clock_gate_min_flops 4
# Registers whose enable comes too late for a clock gate keep a multiplexer:
# every register of the steering, whose enables follow the credit
# arbitration, the pool's replay offer, which the replay grant loads, and the
# miss port's read pointers and L1 port register, which load on a send that
# waits for the L1 input l1_miss_ready. A gate's clock arrives a subtree
# ahead of its registers.
set ungated_registers {*u_steering/w:* *u_pool/w:offer_* *u_pool/w:replay_bank
                       *u_miss_port/w:read_pointer* *u_miss_port/w:l1_miss_node}
# The reset trees' branch registers, one for each partition and one for the
# top, merged into one flop that drove all four partitions' reset pins from
# the spine; flat timing of top_t25 read -16.7 ps inside u_bank0 behind it.
# The lane outputs' select copies, one for each 32-bit slice of the beat,
# would merge into one flop driving the whole beat's multiplexers.
set kept_register_modules {nfb_reset_tree* nfb_select_copy*}
set abc_driver_cell  BUFx2
set abc_load_ff      3.898
# ABC maps to the clock period. A target of 550 ps gave the same netlist.
set abc_delay_ps     833

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chain k runs from scan_in[k] to scan_out[k] on the k-th clock listed. Each
# chain already passes through the partitions. This level's flops join it
# in two segments, out from the scan input to the first partition and back
# from the last one to the scan output, so that both chain ends lie beside
# the scan ports. The chains of one clock may differ in length, partitions
# included, by scan_length_spread flops. Reset synchronizers keep their
# asynchronous flops and stay out of the chains.
set scan_flop            SDFHx1
set scan_flop_pins       {SI SE QN}
set clock_gate_test_pin  SE
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
# Scan ports whose paths placement repair sets apart until stitching
# (flow/scripts/global_place.tcl)
set place_unstitched_ports {scan_in* scan_out*}
set scan_chain_clocks    [concat [lrepeat 8 clk] ring_clk]
set scan_length_spread   1
set scan_band_height     3.24
set scan_exempt_masters  {DFFASRHQN*}

# First flops of the bit and reset synchronizers, by instance name. No chain
# may end on one.
set sync_first_stages    {*_sync[./]meta* *_sync[./]stage\[0\]*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The block outline, 2.5:1, with the spine along the south edge.
set die_size         {600.0 240.0}
set core_margin      2.16
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set routing_adjustment 0.25

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
# Four partitions in a row along the north edge, centred, with channels
# that carry only the ring and power. The pool SRAMs sit back to back at the
# centre of the spine.
set block_master     nfb_bank
set block_channel    8.0
set pool_sram_master fakeregfile_64x64
set pool_sram_gap    4.0
set macro_halo       2.0
set tap_distance     25

# The middle channel, under the L1 pins, keeps its rows over its whole
# length. Its northern rows hold the L1 ports' buffers, and all 313 L1 wires
# run down it to the spine. At 8.064 um they took 155 of its 224 M3 tracks,
# 95 on M5 and 63 on M7 in a trial global route of top_t25's placement, so
# it is widened to just under the specification's 10 um, which also leaves
# 5.9 um rows between the halos. With rows in its northern 20 um alone,
# global route's repair put buffers on the L1 wires 40 um from any row,
# which the resizer's legalizer could not place (DPL-0036, top_t26).
set l1_channel       9.9
set l1_row_depth     105.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Lane i's ports lie under its own segment of the south edge, in lane order.
# The L1 ports sit over the middle channel, ring and test on the west edge,
# clock and reset at the south centre. The 313 L1 pins share M3, M5 and M7
# in turn, which gives each layer a pin every 0.086 um over the channel.
set lane_count       8
set lane_pattern     lane_*
set l1_pattern       l1_*
set l1_layers        {M3 M5 M7}
set l1_span          9.0
set west_patterns    {ring_* test_mode scan_*}
set centre_pins      {clk rst_n}
set south_layers     {M3 M5}
set side_layers      {M4 M6}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps, M7 straps that also reach the
# partitions' M6 pins, and M8 and M9 meshes under the bumps. Above M5 the
# via arrays take the cut pitch that the kit's spacing rules need.
#
# M5 pairs, 0.216 um wide, stand every 2.7 um, because the spine's cells
# draw up to eight times the block's mean density, most of it in the buffer
# rows under the partitions. M6 is narrowed to 0.16 um, since the spine's
# buses cross on it. Its offset keeps the top pair below the partitions' south
# edge, where pdngen drops a strap that comes too close to a partition.
# M8 and M9 take the kit's widest strap (2 um) at its wide-metal spacing, on
# an eighth of the bump pitch, so that every bump covers the same straps.
set supply_pin_layer M9
set rail_width       0.018
set grid_straps {
    M5 {width 0.216 spacing 0.072 pitch 2.700  offset 0.300}
    M6 {width 0.160 spacing 0.096 pitch 5.400  offset 0.300}
    M7 {width 0.544 spacing 0.256 pitch 5.400  offset 1.000}
    M8 {width 2.000 spacing 1.000 pitch 6.250  offset 3.840}
    M9 {width 2.000 spacing 1.000 pitch 6.250  offset 2.590}
}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8 0.078} {M8 M9 0.114}}
set sram_connects    {{M4 M5}}
set block_connects   {{M6 M7 0.078}}

# -----------------------------------------------------------------------------
# Static IR drop on the floorplan grid
# -----------------------------------------------------------------------------
# Bumps on a 50 um grid over the whole block, VDD and VSS alternating.
set ir_virus_mw      170.0
set ir_block_um2     [expr {600.0 * 240.0}]
set ir_supply_v      0.70
set ir_limit_pct     1.9
set ir_load_pitch    {10.8 2.16}
set bump_pitch       50.0
set bump_offset      {25.0 20.0}
set bump_size        16.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set placement_regions {}
set place_density    0.55
set place_pad        1
set setup_margin_ps  0
# The placement's setup repair runs twice. On the placement of 703b1a9
# (8 threads) the flow's single call stopped at -39.1 ps with 302 endpoints
# below zero; a second call on that database took it to -19.0 ps with 89
# (TNS -3,876.3 to -444.3 ps) in 216 s.
set place_repair_passes 2
# Placement splits nets over 40 loads. top_t25's placement had 163 such
# nets, and its routed worst path (-93.6 ps before the ECO) ran through a
# BUFx10 with 63 loads whose far OAI21 load took 162.7 ps with its wire. On
# the same floorplan, the limit added 230 cells and left the placement's
# repaired setup at -196.0 ps, as without it (trial, four threads).
set place_max_fanout 40

# The buffers of the L1 ports stand at their pins in the middle channel's
# rows, which take no other cell at placement. Placed by their logic, they
# stood about 107 um south of their pins, under the partitions, and each
# port's driver took that wire: l1_miss_ready missed setup by 59.5 ps at
# sign-off on top_t25 with 42.0 fF and 346 ps of slew on its port net.
set pin_cell_ports   {l1_*}

# Global placement leaves a few cells over the partitions near the L1 pins,
# which legalization moves to the nearest free rows, under the partitions,
# up to about 100 um away: on this floorplan 85 cells moved more than 20 um,
# and u_miss_port's output inverters 95 to 106 um, after repair had sized
# their nets where they stood. The cells are therefore legalized before
# repair.
set detail_displacement    {60 120}
set legalize_before_repair 1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# M5 wire for the tree estimate, whose resistance per um is well under the
# platform's default clock figure.
set cts_wire_layer       M5
set cts_root_buffer      BUFx12
set cts_buffers          {BUFx8 BUFx12}
set cts_cluster_size     30
set cts_cluster_diameter 60
set clock_gate_fanout    24
# The registers of a gate copy or an ungated group lie within 60 um in
# width plus height. Split on count alone, nine groups of top_t25 spread
# over 100 um, and their leaves slewed up to 74.5 ps at TT against 60 ps.
# No group within 60 um slewed over 22 ps there (routed).
set clock_gate_span      60
set hold_margin_ps       10
set hold_buffer_percent  20
# Input buffers go to the row nearest their pins: the L1 ports' to the
# first row under the middle partitions, about 107 um south of the pins.
# Placed by their logic, l1_miss_ready's buffer stood 135 um south and its
# port drove 45.9 fF through the channel (setup -90.5 ps, 378 ps of slew at
# SS, top_t21).
set input_buffers_at_pins 1

# The clk trunk reaches the partitions' clock pins and taps for the top's
# register groups, at double width and spacing on M5 and M6. Taps of 16
# groups, four to a leaf buffer, spread the registers' arrivals less than
# taps of 64 in trials on the placement of top_dp13. A partition's registers
# may stand clock_balance_ps from the mean of the level's own.
set clock_trunk_pins     {clk}
set clock_trunk_layers   {M5 M6}
set clock_tap_groups     16
set clock_leaf_taps      4
set clock_trunk_span     64
set clock_balance_ps     20
# One BUFx12 ahead of each leaf buffer of the taps clocks the level's
# registers about 24 ps later at SS. Without it the partitions' registers
# stood 47 ps behind the mean of the level's own in top_t25 (routed, SS),
# and the hierarchy spanned 94.6 ps against 100 ps, while this stage's
# estimate read them only 22 to 28 ps behind.
set clock_tap_delay_cells {BUFx12}
# The trees below the taps are as deep as their groups need, so that small
# groups near the trunk came early: on top_t26 the tree stage clocked the
# registers at 409.8 to 526.2 ps at SS, and l1_miss_ready's capture register
# 122.7 ps before the level's mean arrival, from which the port budgets
# count. Each group more than clock_pad_ps early is padded by one more
# clock_pad_cell a round until none is.
set clock_pad_ps         20
set clock_pad_cell       BUFx2
set clock_pad_rounds     10

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
# Layers are assigned by wire resistance, so that the spine's long nets leave
# M2 to M4. Assigned by congestion alone, a partition's offer took 218 ps on
# one segment to the far lane, and the same tree read -163.5 ps at global
# route against -22.4 ps (top_t20, top_t21).
set global_route_options {-resistance_aware}
# Slew is repaired 20% under the cells' limit at global route, as in the
# partition: repaired at the limit, top_t25's routed and extracted top read
# 461 slew misses in the flow's check, up to 519.5 ps against 320 ps at
# partition input pins fed along the spine.
set slew_margin_pct      20

# Capacitance is repaired at the limits. On top_t25 the AOI21x1
# g_lane[7].u_lane_output/_4086_ drove one load 93 um away through 23.3 fF
# of estimated wire, which passed the estimate's check against its 23.04 fF
# limit, and read 26.8 fF once routed and extracted. With a margin of 20%,
# top_t26's repair was still in its first pass over 72,212 nets when it
# stopped on the error above after 28 minutes, against 49 minutes for the
# whole of top_t25's global route stage, so the margin waits until its run
# time is known.

# Hold is repaired 15 ps over its target at global route, twice, the second
# time on the route that follows the first repair. On top_t25 a single
# repair at 10 ps left +3.7 ps at FF once the level was legalized and routed
# again, and the routed and extracted level read -7.2 ps at a lane input
# (lane_req_node[90]), whose input buffer's wire the estimate had put at
# 20.8 fF against 14.1 fF extracted. At 25 ps the repair took 7,779
# endpoints and had not ended after 100 minutes (trial, three threads); the
# tree stage leaves 2,431 endpoints under 15 ps and 8,573 under 25 ps.
set route_hold_margin_ps 15
set route_hold_passes    2
# M2 and M3 keep more of their tracks free at global route, so that the
# detailed router finds room at the pins: on bank_r8's database the first
# routing pass then left 11,130 violations against 13,587, for 17% less CPU,
# and top_t25's global route moved a quarter of its M2 demand upwards with
# no overflow (runs/runtime_1.rst).
set route_layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_end_iteration  64
set filler_cells         {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# -----------------------------------------------------------------------------
# ECO on the routed level
# -----------------------------------------------------------------------------
# Fill and hand-off files start from the routed ECO. It also moves the L1
# ports' input buffers to their pins where the tree stage has not done so.
set finish_from             eco
set eco_input_buffer_ports  {l1_*}
set eco_input_buffer_slack_um 10
# The partitions' latest registers stood 102.8 ps behind the level's earliest
# at SS (364.9 against 467.7 ps, top_t21), u_bank1's latest because its pin
# driver took 53.8 ps into 8.9 fF at BUFx12. Taken to BUFx16f, the four
# drivers gave 94.7 ps on the level's views, where BUFx12 gave 101.3 and
# BUFx24 100.3 ps; smaller leaf buffers were tried and made some registers
# earlier, not later.
set eco_partition_clock_cell BUFx16f
# The tree stage builds those drivers at that cell already, so that repair
# and routing see the level's final clock; the ECO's sizing then serves
# databases built before.
set partition_clock_cell     BUFx16f
set eco_setup_margin_ps     5
# Setup repair swaps threshold voltage only, as in the partition, which
# keeps every cell and wire in place: a router session after any wire change
# goes over the whole level again (bank_r7), which on the top takes about as
# long as its route (top_t22). Sizing in the partition's ECO (bank_r6) lost
# setup in the rerouting.
set eco_setup_moves         {vt_swap}
set eco_hold_margin_ps      4
set eco_hold_buffer_percent 5
set eco_hold_cell           HB1xp67
set eco_hold_vt             SLVT
set eco_reroute_nets        {}
