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

# Hold is repaired 3 ps past zero. bank_r13's ECO, repaired to zero with the
# setup margin held, left -2.4 ps at SS in sign-off from the port fill_valid
# into u_fill_write/fill_seen. That register is clocked 40 ps after the
# port budget's mean arrival and its scan flop needs 32.7 ps of setup, so at
# the tree stage the path's setup and hold slack at SS summed to 14.0 ps
# (-21.8 and +35.8), less than the setup margin leaves. Hold repair may
# therefore take setup down to 3 ps.
set eco_hold_margin_ps        3
set eco_hold_setup_margin_ps  3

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
# ECO kept entry_valid[3] off at a bound of 15 ps for its 12.5 ps and
# missed setup there by 7.1 ps at sign-off.
set eco_skew_cell              BUFx2
set eco_skew_slack_ps          10
set eco_skew_max_cells         32
set eco_skew_delay_ps          30
set eco_skew_span_ps           70
set eco_skew_launch_slack_ps   25
set eco_skew_hold_slack_ps     12
