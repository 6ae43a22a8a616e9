# -----------------------------------------------------------------------------
# nfb_top.eco.tcl  ECO settings of the top on its routed database
# -----------------------------------------------------------------------------
# The level's settings, with the ECO's changed where they follow the routed
# database. Only the ECO stage reads this file (flow/Makefile.flow).
source [file join [file dirname [info script]] nfb_top.tcl]

# The ECO changes no wire of the top, since a router session there has not
# been seen to end in a session's time: on top_t25's route (10,434 s with
# fourteen threads, 0 violations), the ECO's router session read 5,471
# violations at 60% of its first pass after 20 minutes, about the route's
# own pace. That session also had the nets of 707 threshold-swapped cells
# to route, whose wires the repair had taken; eco.tcl now puts those back.
# Its changed nets were 24: one L1 input buffer moved towards its pin and
# hold buffers at 10 endpoints. So:
# - the L1 ports' input buffers stay where the tree stage put them;
# - hold is repaired only below -10 ps at FF (top_t25's route: -7.5 ps at 10
#   endpoints), and misses above that stay open for the next route.
set eco_input_buffer_ports  {}
set eco_hold_margin_ps      -10
