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

# Clearance to other nets as for the reserved straps (flow/nfb_bank.tcl)
set ir_eco_clearance $supply_strap_clearance
