# -----------------------------------------------------------------------------
# nfb_bank.eco.tcl  ECO settings of the partition on its routed database
# -----------------------------------------------------------------------------
# The level's settings, with the ECO's changed where they follow the routed
# database. Only the ECO stage reads this file (flow/Makefile.flow).
source [file join [file dirname [info script]] nfb_bank.tcl]

# Setup is repaired 10 ps past zero by threshold swaps and upsizing. With
# swaps alone the ECO of bank_r9 left -3.5 ps on its estimate and -8.2 ps at
# sign-off. With upsizing as well (67 cells), a trial on the same database
# left -3.4 ps on its estimate and -4.7 ps at sign-off, the worst path then a
# port path's wire (fill_valid into u_fill_write/fill_seen, 80 um). With the
# wires kept through the incremental route's end as well, the same repair
# read -5.9 ps at sign-off (trials, three threads, runs/bank_eco_1.rst).
set eco_setup_margin_ps 10
set eco_setup_moves     "vt_swap,sizeup"

# Hold is repaired 6 ps past zero. The repair reads its new nets from
# estimates: at 3 ps, bank_r16's repair left every hold path at 3.1 ps or
# more at FF and its routed result read -0.6 ps behind a skew cell, and a
# rebuild of d022aed read -0.5 ps from fill_data[110]. A port path's setup
# and hold can share a window narrower than the setup margin (bank_r13's
# fill_valid into u_fill_write/fill_seen: -21.8 and +35.8 ps at SS at the
# tree stage), so hold repair may take setup down to 3 ps. Where the routed
# result still misses at any corner, a second round repairs it on the routed
# and extracted wires (eco_route.tcl).
set eco_hold_margin_ps        6
set eco_hold_setup_margin_ps  3
set eco_rounds                2

# Useful skew on registers within the repair's setup margin, each with a
# launch side and a hold slack that can give the cell's delay. BUFx2 adds
# about 21 ps at SS. On bank_r13's first ECO, with registers below zero
# only, a 30 ps launch bound and 16 cells, the repair's estimate read 0.0 ps
# and the routed ECO -14.2 ps at five of the window's entry_valid registers.
# All five had been kept off, entry_valid[5] and [6] by the launch bound
# (26.7 and 27.5 ps), [2] by the cell limit, [3] by its hold (12.5 ps) and
# [1] by its launch side (8.3 ps).
# eco_skew_span_ps keeps the registers' clock arrivals within 70 ps at SS,
# under the 80 ps skew target. The hold bound is the slack at the worst
# corner, FF, where the cell adds less than at SS, and the hold repair
# behind the step takes what the cell leaves under its margin. The second
# ECO of bank_r13 kept entry_valid[3] off at a bound of 15 ps for its
# 12.5 ps and missed setup there by 7.1 ps at sign-off.
# A register whose data input an input port drives takes a cell only where
# its hold from the port stays at eco_skew_port_hold_ps or more at every
# corner after the cell's delay there, above the hold repair's margin, so
# that no hold repair lands on the port path, and where its clock then
# arrives within eco_skew_port_offset_ps of the mean at every corner, under
# the 41.65 ps (5% of the period) that sign-off's clocks check allows such
# registers. BUFx2 ahead of u_fill_write/fill_seen on bank_r16's routed
# database took that hold from 29.0 to 9.3 ps at SS and from 22.6 to
# 12.2 ps at FF (placement estimates), and gave its setup 16 ps; the
# typical delay is set between the two.
set eco_skew_cell              BUFx2
set eco_skew_slack_ps          10
set eco_skew_max_cells         48
set eco_skew_delay_ps          30
set eco_skew_span_ps           70
set eco_skew_launch_slack_ps   25
set eco_skew_hold_slack_ps     12
set eco_skew_cell_delay_ps     {slow 22 typical 17 fast 12}
set eco_skew_port_hold_ps      8
set eco_skew_port_offset_ps    36
