# -----------------------------------------------------------------------------
# nfb_bank.tcl  Flow settings of the node store bank
# -----------------------------------------------------------------------------

set design           nfb_bank
set floorplan_kind   partition
set clock_port       clk
set clock_ports      {clk ring_clk}
set clock_period_ps  833

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set synth_vts        {LVT}
set synth_blackboxes {}
set clock_gate_cell  ICGx1
# A gate costs more than the multiplexers of fewer registers than this.
set clock_gate_min_flops 4
# Registers whose enable comes too late for a clock gate keep a multiplexer.
set ungated_registers {}
set abc_driver_cell  BUFx2
set abc_load_ff      3.898
# ABC maps to the clock period.
set abc_delay_ps     833

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Chain k runs from scan_in[k] to scan_out[k] on the k-th clock listed. The
# chains of one clock may differ in length by scan_length_spread flops.
set scan_flop            SDFHx1
set scan_flop_pins       {SI SE QN}
set clock_gate_test_pin  SE
set scan_enable_port     scan_en
set scan_in_port         scan_in
set scan_out_port        scan_out
set scan_chain_clocks    {clk clk ring_clk}
set scan_length_spread   1
set scan_band_height     3.24
set scan_exempt_masters  {DFFASRHQN*}

# First flops of the bit and reset synchronizers, by instance name. No chain
# may end on one.
set sync_first_stages    {*_sync[./]meta* *_sync[./]stage\[0\]*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Core from 54% of standard cells and macros over the core at the first
# synthesis, kept at the plan's 112 x 98 um proportion. core_size freezes
# the outline at the one that the top's floorplan holds (119.664 x 104.76 um
# with the margin): left to follow synthesis, it grew to 120.528 x 105.84 um
# in bank_r5.
set core_utilization 0.54
set core_aspect      [expr {98.0 / 112.0}]
set core_size        {117.504 102.6}
set core_margin      1.08
set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set routing_adjustment 0.25

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
# Data SRAMs stand on the west and east flanks and tag SRAMs at the north
# centre, all flush with the north edge. Every fakeram has its pins on the
# left edge of its LEF.
set data_sram_master fakeram_256x128
set tag_sram_master  fakeram7_64x28
set macro_halo       2.0
set tag_sram_gap     4.0
set tap_distance     25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Buses split between the flanks: the low half goes to the west part of the
# south edge, beside the low data SRAM, and the high half to the east part.
set flank_buses      {fill_data beat_data}
set flank_fraction   0.30
set west_pins        {ring_in}
set east_pins        {ring_out}
set south_layers     {M3 M5}
set side_layers      {M4}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps. The
# SRAMs' M4 supply bars join the M5 straps that cross them.
set supply_pin_layer M6
set rail_width       0.018
# M5 straps at half the M6 pitch. At 5.4 um the rails between straps dropped
# 0.63% at the south pin buffers (estimate), over the partition's 0.5% share.
set grid_straps {
    M5 {width 0.120 spacing 0.072 pitch 2.700 offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
}
set grid_connects    {{M1 M2} {M2 M5} {M5 M6}}
set sram_connects    {{M4 M5}}
set block_connects   {}

# Under each data SRAM the south band holds the flank buses' pin registers
# and buffers and the beat registers, the partition's densest current, among
# pins and bus wires where routing leaves the IR ECO few free M5 tracks. In
# the top rows beside each SRAM's pin edge stand the SRAM clock buffers,
# whose supply rests on the straps between the last grid strap outside the
# halo and the halo, tracks that the SRAMs' signal wires take. In both the
# M5 straps stand at half the grid's pitch, reserved ahead of placement,
# from the core's edge to the halo. A copy is cut at its window's edge and
# joins no via on that edge, so each window reaches past the core's edge
# rail, which the copies then join.
set reserved_strap_layer   M5
set reserved_strap_windows {
    {1.08  0.90  36.00  17.68}
    {83.70 0.90  118.584 17.68}
    {19.80 93.60 41.20  103.86}
    {78.46 93.60 99.86  103.86}
}

# Clearance in um of copied supply straps to other nets, by layer. Shapes
# wider than 25 nm on M4 to M6 keep 72 nm from any other, and the clock's
# wider wires count as such.
set supply_strap_clearance {
    default 0.080
    M2      0.050
    M3      0.050
    V2      0.050
    V3      0.050
    V4      0.050
}

# -----------------------------------------------------------------------------
# Static IR drop on the floorplan grid
# -----------------------------------------------------------------------------
# The block's virus estimate spread by area over the block outline. The
# partition's share of the drop is measured from its own supply pins.
set ir_virus_mw      170.0
set ir_block_um2     [expr {600.0 * 240.0}]
set ir_supply_v      0.70
set ir_limit_pct     0.5
set ir_load_pitch    {5.4 1.08}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The fill data registers stand beside their pins on the south edge, low
# half west and high half east, so that a pin's path is one buffer long. Left
# free, the placer drew them up to 90 um north towards the data SRAMs' inputs,
# whose paths have the whole cycle.
set placement_regions {
    fill_low  {1.08 1.08 36.00 6.48} {
        {u_fill_write/write_data\\\[[0-9]\\\]*}
        {u_fill_write/write_data\\\[[1-9][0-9]\\\]*}
        {u_fill_write/write_data\\\[1[01][0-9]\\\]*}
        {u_fill_write/write_data\\\[12[0-7]\\\]*}
    }
    fill_high {83.70 1.08 118.58 6.48} {
        {u_fill_write/write_data\\\[12[89]\\\]*}
        {u_fill_write/write_data\\\[1[3-9][0-9]\\\]*}
        {u_fill_write/write_data\\\[2[0-4][0-9]\\\]*}
        {u_fill_write/write_data\\\[25[0-5]\\\]*}
    }
}
# Registers of the clk inputs that placement leaves more than 30 um from
# their pins are drawn to 30 um (global_place.tcl). On bank_r16's placement
# 16 stood farther, up to 86 um (accept_seen from miss_accept). Drawn to
# 10 um, 175 registers moved (bank_r17a), the lane registers' paths into
# the window then read -43.5 ps at global route against -22.9 ps on
# bank_r16, and the tree's repair took 2 hours.
set port_register_ports {
    slot_first window_limit* count_enable count_clear req_* replay_*
    defer_accept miss_accept fill_* grant_mask*
}
set port_register_depth    2
set port_register_reach_um 30.0
set place_density    0.62
set place_pad        1
# Placement splits nets over 40 loads. bank_r8's placement had 27 such
# nets, up to 139 loads on one BUFx10 in u_tag_pipe; with the limit, on the
# same floorplan, 34 buffers split them all and setup after the placement's
# repair stayed at 0.0 ps (trial, one thread).
set place_max_fanout 40
# Setup repair aims 10 ps past zero, which routing took back on earlier runs.
set setup_margin_ps  10
set detail_displacement {}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# M5 wire for the tree estimate, whose resistance per um is well under the
# platform's default clock figure.
set cts_wire_layer       M5
set cts_root_buffer      BUFx12
set cts_buffers          {BUFx8 BUFx12}
# Leaves of 20 flops within 30 um hold the flops' clock pins to 40 ps of
# slew at the slow corner, where leaves of 30 within 60 um gave 91 ps.
set cts_cluster_size     20
set cts_cluster_diameter 30
set clock_gate_fanout    24
# Registers that the builder hangs on a net between its levels get a leaf
# buffer of their own (cts.tcl): bank_r7 clocked one such port register
# 42.7 ps ahead of the mean arrival at SS, over the limit of 41.65 ps.
set cts_branch_register_cell BUFx8
set hold_margin_ps       10
set hold_buffer_percent  20
set input_buffers_at_pins 1

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
# Layers are assigned by wire resistance, so that the window's long
# broadcast nets leave the thin M2 and M3. Assigned by congestion alone, one
# such net took 100 ps and the level read -47 ps after repair, against -18 ps.
set global_route_options {-resistance_aware}

# Slew is repaired 20% under the cells' limit at global route. At 0%, 20 to
# 25 window pins read up to 338 ps against 320 ps on the routed and
# extracted bank_r6 at every corner (sign-off electrical check); at 10%,
# bank_r7 still read 321 ps at FF at four loads of a BUFx10 with 61 loads in
# u_tag_pipe, whose global-route estimate had passed under the margin.
set slew_margin_pct             20

# Hold repair after global routing takes the smallest SLVT buffer alone,
# whose delay keeps the most of its slow-corner share at the fast corner.
# Port paths have a few ps of setup slack for it to use.
set route_hold_cells            {BUFx2 SLVT}
set route_hold_margin_ps        10
set route_hold_setup_margin_ps  2
set route_hold_buffer_percent   20
set route_end_iteration         64
set filler_cells                {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# -----------------------------------------------------------------------------
# ECO on the routed level
# -----------------------------------------------------------------------------
# Fill and hand-off files start from the ECO's database.
set finish_from             eco
set eco_setup_margin_ps     5
# Setup repair swaps threshold voltage only, which keeps every cell and wire
# in place. With sizing and pin swaps as well, the ECO of bank_r6 changed 73
# cells (hold cells included) and rerouted 228 nets, which took setup from
# -21.8 ps to -26.6 ps, where the repair's own estimate had not moved the
# worst path.
set eco_setup_moves         {vt_swap}
# Slew is repaired 10% under the limit on the routed wires: in a trial on
# bank_r8's routed database this put one buffer on the u_tag_pipe net that
# read 0.328 ns at FF, and the flow's slew check then read none.
set eco_slew_margin_pct     10
set eco_hold_margin_ps      4
set eco_hold_buffer_percent 5
# SLVT delay cells keep the most of their slow-corner delay at the fast corner.
set eco_hold_cell           HB1xp67
set eco_hold_vt             SLVT
# Nets whose existing wiring stops a new router session (DRT-1231); names
# differ by database.
set eco_reroute_nets        {}
