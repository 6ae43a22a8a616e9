# -----------------------------------------------------------------------------
# nfb_bank.ir_eco.tcl  IR ECO settings of the node store bank
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] nfb_bank.tcl]

# M5 straps between the grid's, with their via stacks to the rails and vias
# to the M6 supply pins. Shifts are tried on every M5 track, because the
# peak lies among the pins and bus wires under the west data SRAM, where
# spans that clear them are few.
set ir_eco_layer      M5
set ir_eco_nets       {VDD VSS}
set ir_eco_track_step 1

# Clearance in um to other nets. Shapes wider than 25 nm on M4 to M6 keep
# 72 nm from any other, and the clock's wider wires count as such.
set ir_eco_clearance {
    default 0.080
    M2      0.050
    M3      0.050
    V2      0.050
    V3      0.050
    V4      0.050
}
