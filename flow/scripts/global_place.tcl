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

# -----------------------------------------------------------------------------
# Port registers near their pins
# -----------------------------------------------------------------------------
# A port's budget leaves its register the input buffer and a gate or two
# (every port but the reset is registered at its pin), and once the tree is
# built a port path also loses a tenth of the registers' clock latency to the
# derates, since the budget's reference register shares no clock path with
# the capture register below the root. Timing-driven placement still draws a
# port register with few loads towards them, across the level: on bank_r16
# fill_seen stood 74 um north of fill_valid's pin and accept_seen 80 um from
# miss_accept's, and both missed setup by 23 ps at SS after the ECO. Each
# register whose data input a port named in port_register_ports reaches
# through at most port_register_depth gates (buffers not counted) and that
# lies more than port_register_reach_um from that pin is drawn along the
# line to the pin until it lies that far from it, before the repair below;
# legalization places it. Registers in a placement region stay in it.
set register_data_pin D

proc port_register_loads {net depth max_depth seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} { continue }
        dict set seen $name 1
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        set cell [sta::find_liberty_cell [$master getName]]
        if {$cell in {NULL {}}} { continue }
        if {[$master findMTerm $::register_clock_pin] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq $::register_data_pin} {
                lappend found $inst
            }
            continue
        }
        set next [expr {[$cell is_buffer] ? $depth : $depth + 1}]
        if {$next > $max_depth} { continue }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[port_register_loads [$out getNet] $next $max_depth $seen]
            }
        }
    }
    return $found
}

if {[info exists port_register_ports] && [llength $port_register_ports] > 0} {
    set reach [expr {$port_register_reach_um * $dbu}]
    set drawn 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"
            || ![port_matches [$bterm getName] $port_register_ports]} {
            continue
        }
        set pin [$bterm getBBox]
        set px  [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set py  [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        foreach inst [port_register_loads $net 0 $port_register_depth [dict create]] {
            if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} { continue }
            set box [$inst getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $px}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $py}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $reach} { continue }
            set farthest [expr {max($farthest, $distance / $dbu)}]
            set scale [expr {$reach / $distance}]
            set x [expr {round($px + $dx * $scale - [$box getDX] / 2.0)}]
            set y [expr {round($py + $dy * $scale - [$box getDY] / 2.0)}]
            $inst setLocation $x $y
            incr drawn
        }
    }
    puts [format "global place: %d port registers drawn to %.1f um of their pins, the farthest from %.1f um" \
        $drawn $port_register_reach_um $farthest]
}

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
