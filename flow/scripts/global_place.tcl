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
# Port buffers at their pins
# -----------------------------------------------------------------------------
# The buffers of the ports named in pin_cell_ports go to the row points
# nearest their pins (port_buffers.tcl) and are held there through global
# placement, so that each port's driver, or each buffer driving an output
# pin, has a short wire to its pin.
source [file dirname [info script]]/port_buffers.tcl
set block [ord::get_db_block]
set pin_cells {}
if {[info exists pin_cell_ports] && [llength $pin_cell_ports] > 0} {
    set pin_cells [concat \
        [move_input_buffers_to_pins $pin_cell_ports $macro_halo 0 $clock_ports] \
        [move_output_buffers_to_pins $pin_cell_ports $macro_halo 0]]
}
foreach name $pin_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "global place: [llength $pin_cells] port buffers held at their pins"

# -----------------------------------------------------------------------------
# Placement regions
# -----------------------------------------------------------------------------
# Each region keeps the units named by its patterns inside its box, in um;
# other cells may share it.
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

# After global placement the port buffers join an exclusive region over the
# rows between the partitions, the middle channel's, for the legalization
# below, which moves every other cell out of the channel. The region goes
# after it, so that repair and hold buffers may stand beside the port
# buffers later. Left in the channel, the fill aligner's input registers were
# clocked 94 ps after the level's mean at FF (trial at the tree stage). Held
# in the region through global placement instead, the level placed with a
# TNS of -43.0 ns against -0.59 ns, and with the region kept, the tree stage
# found no legal site for 87 hold buffers (trials).
set region NULL
if {[llength $pin_cells] > 0} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_master} {
            lappend partitions [$inst getBBox]
        }
    }
    set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
    set box {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set between 0
        foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
            if {[$row_box xMin] >= [$west xMax] && [$row_box xMax] <= [$east xMin]
                && [$row_box yMin] >= [$west yMin]} {
                set between 1
            }
        }
        if {!$between} continue
        if {$box eq {}} {
            set box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$row_box xMin])}] [expr {min($y0, [$row_box yMin])}] \
                          [expr {max($x1, [$row_box xMax])}] [expr {max($y1, [$row_box yMax])}]]
        }
    }
    if {$box eq {}} {
        utl::error FLW 230 "no rows between the partitions for the port buffers"
    }
    set region [odb::dbRegion_create $block pin_cells]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region pin_cells]
    foreach name $pin_cells {
        set inst [$block findInst $name]
        $group addInst $inst
        $inst setPlacementStatus PLACED
    }
}

# Where legalize_before_repair is set, the cells take legal sites before
# repair, which then sizes and buffers the wires they will keep.
if {$region ne "NULL" || ([info exists legalize_before_repair] && $legalize_before_repair)} {
    if {[llength $detail_displacement] > 0} {
        detailed_placement -max_displacement $detail_displacement
    } else {
        detailed_placement
    }
}
if {$region ne "NULL"} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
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

# Before scan stitching, a level whose chains pass through partitions has its
# scan input ports wired straight to the first partition's chain input and
# its scan output ports to the last partition's chain end. Stitching puts
# this level's flops in between, so these port paths do not exist in the
# stitched netlist and no repair here can mend them. Left in, they stay the
# worst endpoints and repair_timing spends its passes on them: on the top at
# 55db889 (8 threads) it stopped at -225.3 ps on scan_out[7], with the worst
# functional endpoint at -81.7 ps. With the outputs set apart it stopped on
# u_bank3/scan_in[1] (-40.6 ps, from scan_in[7]), the steering at -37.7 ps;
# with the inputs set apart as well, the functional endpoints read the same.
# The exception lives in this session only, for the repair; the summaries
# report every path.
set unstitched {}
if {[info exists place_unstitched_ports]} {
    foreach port [get_ports $place_unstitched_ports] {
        lappend unstitched $port
        if {[get_property $port direction] eq "input"} {
            set_false_path -from $port
        } else {
            set_false_path -to $port
        }
    }
    puts "global place: [llength $unstitched] unstitched scan ports set apart from repair"
}
# A level may repair in more than one call (place_repair_passes): each call
# stops once its passes no longer gain, and a second call starts over from
# the worst endpoints.
set repair_passes [expr {[info exists place_repair_passes] ? $place_repair_passes : 1}]
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
}
foreach port $unstitched {
    if {[get_property $port direction] eq "input"} {
        unset_path_exceptions -from $port
    } else {
        unset_path_exceptions -to $port
    }
}
report_timing_summary global_place_repaired
report_cells global_place

# Cells added since the grid was built join the supply nets.
global_connect

save_stage global_place
