# -----------------------------------------------------------------------------
# nfb_top.ir_eco.tcl  IR ECO settings of the block top level
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] nfb_top.tcl]

# M7 straps between the grid's, with vias down to the M6 straps and the
# partitions' supply pins and up to the M8 mesh. Shifts are tried every
# fourth M7 track, which keeps the search over the level's 221 straps to
# about ten minutes.
set ir_eco_layer      M7
set ir_eco_nets       {VDD VSS}
set ir_eco_track_step 4

# Clearance in um to other nets, above the 72 nm that M6 and M7 keep beside
# any shape wider than 33 nm
set ir_eco_clearance {
    default 0.100
}
