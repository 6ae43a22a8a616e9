# -----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and electrical repair
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage pdn
read_constraints

# -----------------------------------------------------------------------------
# Tie cells and port buffers
# -----------------------------------------------------------------------------
# One tie cell for each load, placed with the rest. Every port gets its own
# buffer, so that the top sees one known load and drive at each pin.
repair_tie_fanout [get_lib_pins */[cell_name TIELOx1]/L]
repair_tie_fanout [get_lib_pins */[cell_name TIEHIx1]/H]
buffer_ports -buffer_cell [cell_name BUFx2]

# -----------------------------------------------------------------------------
# Placement regions
# -----------------------------------------------------------------------------
# Each region keeps the units named by its patterns inside its box, in um;
# other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name box patterns} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells in $box"
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven \
    -density   $place_density \
    -pad_left  $place_pad \
    -pad_right $place_pad
estimate_parasitics -placement
report_timing_summary global_place

# -----------------------------------------------------------------------------
# Electrical and setup repair
# -----------------------------------------------------------------------------
# Nets over place_max_fanout loads are split: placement's own buffering
# follows slew alone and left one BUFx10 with 139 loads in the partition
# (bank_r8), which missed slew at FF after routing.
if {[info exists place_max_fanout] && $place_max_fanout > 0} {
    set_max_fanout $place_max_fanout [current_design]
}
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
report_timing_summary global_place_repaired
report_cells global_place

# Cells added since the grid was built join the supply nets.
global_connect

save_stage global_place
