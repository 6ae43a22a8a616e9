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

# Hold is repaired to zero only. The routed bank_r9 read +3.0 ps at FF before
# its ECO and +4.3 ps at sign-off, and the 4 ps margin had added two hold
# buffers whose nets the router session then had to route.
set eco_hold_margin_ps  0
