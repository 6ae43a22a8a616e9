# -----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair on the routed level
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/extracted_parasitics.tcl

# The ECO runs in rounds (eco_stage.tcl, ECO_ROUND): the first repairs the
# routed level, and a later one repairs the previous round's routed and
# extracted result, where that still misses. Skew cells and input buffer
# moves belong to the first round only.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source_stage [expr {$round == 1 ? "route" : "eco"}]
set tag [expr {$round == 1 ? "eco" : "eco_round$round"}]
puts "eco: round $round from the $source_stage stage"

# The port budgets are taken from the register nearest the mean clock
# arrival over the corners loaded. Sign-off times each corner in a session
# of its own; the ECO loads its three corners and reads its constraints on
# the extracted wires. On the first round of a trial on bank_r16's routed
# database, the routed result read so gave setup -15.3 ps at SS against
# -15.1 ps at sign-off, and read with two corners and the constraints taken
# before extraction, -7.0 ps. With two corners and no wires, an earlier ECO
# read the bank's fill_valid hold 6 ps better than sign-off.
open_stage $source_stage {slow typical fast}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics from the routed wires
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
set parasitic_corners {slow typical fast}
read_extracted_parasitics $source_stage
read_constraints 1
report_timing_summary ${tag}_before

# -----------------------------------------------------------------------------
# State before repair
# -----------------------------------------------------------------------------
# Each net is described by its pins with their cells' footprints and
# positions. A net whose description changes through repair and legalization
# is routed again. The threshold flavours of a cell share its footprint and
# pin shapes (the kit's LEFs differ only in the implant layers), so a
# threshold swap alone keeps the wires: in bank_r7 the swaps had 521 nets
# routed again.
proc cell_footprint {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master {} footprint
    return $footprint
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [cell_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [cell_footprint [[$inst getMaster] getName]]
}

# Every wire is kept as its net's global wire through the repair. Repair
# under the incremental global route takes the wires of the nets around the
# cells it changes, threshold swaps included: on top_t25's route, 707 swaps
# and no other change left over a thousand nets unrouted, and the router's
# new session then went over the whole level (as on every earlier ECO). A
# net whose pins are unchanged gets its wire back below.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
        [odb::dbWire_create $net 1] append $wire
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Buffer removal, rebuffering and cloning build trees from global routes,
# which a routed level has only as its stored guides, and those miss pins
# (RSZ-0074). Setup is therefore repaired by threshold swaps, sizing and pin
# swaps alone.
global_route -start_incremental

# Input buffers of the ports named in eco_input_buffer_ports go to the row
# nearest their pins (port_buffers.tcl) where placement left them more than
# eco_input_buffer_slack_um away. Their nets are routed again below.
source [file dirname [info script]]/port_buffers.tcl
set moved_buffers {}
if {$round == 1 && [info exists eco_input_buffer_ports] && [llength $eco_input_buffer_ports] > 0} {
    set moved_buffers [move_input_buffers_to_pins $eco_input_buffer_ports $macro_halo \
        $eco_input_buffer_slack_um $clock_ports]
}
puts "eco: [llength $moved_buffers] input buffers moved towards their pins"

# Useful skew
# A register within eco_skew_slack_ps of missing setup on the extracted
# wires takes a delay cell (eco_skew_cell) ahead of its clock pin where its
# launch side and its hold can give the cell's delay, and where its clock
# then arrives within eco_skew_span_ps of the earliest register of its clock
# at SS. Sizing alone left the last few picoseconds on registers whose data
# arrive over long port or enable nets.
# Each register's clock arrival less the mean of its clock, in ps by corner,
# as the port budgets (::clock_arrival in the SDC's helper) measure them
proc clock_offsets_ps {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set found [dict create]
    dict for {pin corners} $pins {
        set offsets [dict create]
        dict for {corner time} $corners {
            dict set offsets $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
        dict set found [get_full_name $pin] $offsets
    }
    return $found
}

set skewed_registers {}
if {$round == 1 && [info exists eco_skew_cell] && $eco_skew_cell ne ""} {
    set clock_offsets [dict create]
    set skew_master   [cell_name $eco_skew_cell]
    set earliest      [dict create]
    set candidates    {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
        set register [get_cells -of_objects $clock_pin]
        if {[get_property $register ref_name] in $sram_masters} {
            continue
        }
        set arrival [get_property $clock_pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set clock [get_property [lindex [get_property $clock_pin clocks] 0] name]
        if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
            dict set earliest $clock $arrival
        }
        set data_slack 1e9
        set hold_slack 1e9
        foreach pin [get_pins -of_objects $register -filter "direction==input"] {
            if {[get_property $pin full_name] eq [get_property $clock_pin full_name]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $data_slack} {
                set data_slack $slack
            }
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $hold_slack} {
                set hold_slack $slack
            }
        }
        if {$data_slack >= $eco_skew_slack_ps} {
            continue
        }
        # A register whose hold path from an input port would be left under
        # eco_skew_port_hold_ps at a corner by the cell's delay there
        # (eco_skew_cell_delay_ps) takes no skew cell, so that no hold
        # repair lands on the port path, whose window between setup and
        # hold is narrow: on the partition's fill_seen (hold 18.3 ps from
        # fill_valid) a cell and the hold repair behind it read +0.9 ps in
        # the ECO and -3.0 ps at sign-off (bank_r15). Only the data pin is
        # traced; the scan pins come from scan_en and the chain.
        # A register on a port path also stays within eco_skew_port_offset_ps
        # of the mean clock arrival at every corner with the cell's delay,
        # under the sign-off clocks check's window for such registers.
        set port_reason ""
        set on_port 0
        foreach pin [get_pins -of_objects $register -filter "lib_pin_name==D"] {
            dict for {scene cell_delay} $eco_skew_cell_delay_ps {
                set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
                if {$path eq "" || [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] == 0} {
                    continue
                }
                set on_port 1
                set port_hold [get_property $path slack]
                if {$port_hold - $cell_delay < $eco_skew_port_hold_ps && $port_reason eq ""} {
                    set port_reason [format "hold %.1f ps at %s from an input port" $port_hold $scene]
                }
            }
        }
        if {$on_port && $port_reason eq ""} {
            if {![dict exists $clock_offsets $clock]} {
                dict set clock_offsets $clock [clock_offsets_ps $clock]
            }
            set name [get_full_name $clock_pin]
            if {![dict exists $clock_offsets $clock $name]} {
                set port_reason "no clock arrival measured"
            } else {
                dict for {scene offset} [dict get $clock_offsets $clock $name] {
                    set cell_delay [expr {[dict exists $eco_skew_cell_delay_ps $scene]
                        ? [dict get $eco_skew_cell_delay_ps $scene]
                        : [tcl::mathfunc::max {*}[dict values $eco_skew_cell_delay_ps]]}]
                    if {$offset + $cell_delay > $eco_skew_port_offset_ps && $port_reason eq ""} {
                        set port_reason [format "clock %.1f ps from the mean at %s" $offset $scene]
                    }
                }
            }
        }
        if {$port_reason ne ""} {
            puts [format "eco: skew kept off %s at %.1f ps, %s" [get_full_name $register] $data_slack $port_reason]
            continue
        }
        set launch_slack 1e9
        foreach pin [get_pins -of_objects $register -filter "direction==output"] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $launch_slack} {
                set launch_slack $slack
            }
        }
        lappend candidates [list $data_slack [get_full_name $register] $clock_pin $clock $arrival $launch_slack $hold_slack]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate data_slack register clock_pin clock arrival launch_slack hold_slack
        set earliest_clock [dict get $earliest $clock]
        set reason ""
        if {[llength $skewed_registers] >= $eco_skew_max_cells} {
            set reason "cell limit"
        } elseif {$launch_slack < $eco_skew_launch_slack_ps} {
            set reason "launch slack [format %.1f $launch_slack]"
        } elseif {$hold_slack < $eco_skew_hold_slack_ps} {
            set reason "hold slack [format %.1f $hold_slack]"
        } elseif {$arrival + $eco_skew_delay_ps > $earliest_clock + $eco_skew_span_ps} {
            set reason "clock arrival [format %.1f $arrival]"
        }
        if {$reason ne ""} {
            puts [format "eco: skew kept off %s at %.1f ps, %s" $register $data_slack $reason]
            continue
        }
        set index [llength $skewed_registers]
        set dbu   [$block getDbUnitsPerMicron]
        set place [[sta::sta_to_db_inst [get_cells $register]] getLocation]
        insert_buffer -buffer_cell $skew_master -load_pins [list [get_full_name $clock_pin]] \
            -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
            -buffer_name eco_skew_$index -net_name eco_skew_net_$index
        lappend skewed_registers $register
        puts [format "eco: skew cell ahead of %s at %.1f ps (launch %.1f, hold %.1f, clock %.1f, earliest %.1f ps)" \
            $register $data_slack $launch_slack $hold_slack $arrival $earliest_clock]
    }
}
puts "eco: [llength $skewed_registers] registers given a skew cell"

# The buffers into the partitions' clock pins take eco_partition_clock_cell,
# which brings the partitions' latest registers closer to the level's
# earliest (clock_views.tcl). The project's clock check measures the result.
if {[info exists eco_partition_clock_cell] && $eco_partition_clock_cell ne ""} {
    source [file dirname [info script]]/clock_views.tcl
    set sized [size_partition_clock_drivers $clock_trunk_pins [cell_name $eco_partition_clock_cell]]
    puts "eco: [llength $sized] partition clock drivers to $eco_partition_clock_cell"
}

# The port budgets are read against the register nearest the mean clock
# arrival, which the skew cells and the partition clock drivers move, and a
# skew cell on that register itself moves every port path with it. The
# constraints are therefore read again with the cells in place, so that the
# repair below reads the ports against the register that sign-off will take.
read_constraints 1
foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "eco: port budget reference $key"
}

# Slew and capacitance are repaired on the extracted wires first, slew
# eco_slew_margin_pct under its limit, where the level's settings name it.
if {[info exists eco_slew_margin_pct]} {
    repair_design -slew_margin $eco_slew_margin_pct
}

repair_timing -setup -setup_margin $eco_setup_margin_ps -sequence $eco_setup_moves -skip_last_gasp

# Hold repair takes the buffer with the most delay per area, and that delay
# exceeds the setup slack of most port paths. Only the smallest delay cell is
# offered to it, which the flavour-wide exclusion otherwise keeps out.
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells */[cell_name $eco_hold_cell $eco_hold_vt]]
# A port path's setup and hold can share a window narrower than the setup
# margin, so the level may let hold repair take setup down to
# eco_hold_setup_margin_ps.
if {[info exists eco_hold_setup_margin_ps]} {
    set hold_setup_margin $eco_hold_setup_margin_ps
} else {
    set hold_setup_margin $eco_setup_margin_ps
}
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $eco_hold_margin_ps \
    -max_buffer_percent $eco_hold_buffer_percent
report_timing_summary ${tag}_repaired
puts [format "eco: hold worst %.1f ps at slow after repair" [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]]

# -----------------------------------------------------------------------------
# Legal placement of new and resized cells
# -----------------------------------------------------------------------------
# Unchanged cells
set statuses [dict create]
set moving 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [cell_footprint [[$inst getMaster] getName]]
        && $name ni $moved_buffers} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    } else {
        incr moving
    }
}
puts "eco: $moving new or resized cells to legalize"

detailed_placement

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}

set violations [check_placement -verbose -report_file_name $reports_dir/eco.placement.txt]
if {$violations > 0} {
    utl::error FLW 801 "$violations placement violations"
}
global_connect

# -----------------------------------------------------------------------------
# Wires for the routing sessions
# -----------------------------------------------------------------------------
# Nets with unchanged pins keep their wires; nets with changed pins lose
# theirs and are routed again from their guides by eco_route.tcl, in a
# session of its own for each attempt.
set changed_nets {}
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed_nets $name
    }
}
puts "eco: [llength $changed_nets] nets with changed pins"

# The incremental route may report overflow in a few cells around the
# repaired and moved cells (GRT-0116 on top_t21's ECO, which routed 965
# nets); the detailed router has the last word, and the stage stops on any
# violation it leaves.
if {[llength $changed_nets] > 0} {
    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $reports_dir/eco.congestion.rpt
}

# The wires go back after the incremental route's end, which takes the wires
# of the nets it routes again, unchanged nets beside swapped and moved cells
# among them. Put back before that end, on a trial ECO of bank_r8 that added
# nine cells, 402 unchanged nets lost their wires again, and the router's
# first pass left 2,939 violations against 455 with them kept.
set changed [dict create]
foreach name $changed_nets {
    dict set changed $name 1
}
set restored 0
foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    } elseif {$wire eq "NULL" && $copy ne "NULL"} {
        [odb::dbWire_create $net] append $copy
        incr restored
    }
    if {$copy ne "NULL"} {
        odb::dbWire_destroy $copy
    }
}
puts "eco: $restored wires put back on nets with unchanged pins"

# -----------------------------------------------------------------------------
# Kept wires across gcell edges in pin shapes
# -----------------------------------------------------------------------------
# The router's workers are whole gcells. A kept wire with a vertex on a gcell
# edge inside a pin shape of its net that crosses that edge hands the pin to
# the worker beyond the edge, which stops the new session with DRT-1231 where
# all the pin's access points lie on the near side. The bank's repaired
# database held 19 such wires, 13 of them on SDFHx1 M2 pins. They are dropped
# and their nets routed again from their guides.
proc gcell_edge_pin_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set edges_x [dict create]
    set edges_y [dict create]
    foreach x [$grid getGridX] {
        dict set edges_x $x 1
    }
    foreach y [$grid getGridY] {
        dict set edges_y $y 1
    }

    set names {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }

        # Wire vertices on gcell edges
        set vertices {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {[dict exists $edges_x $x] || [dict exists $edges_y $y]} {
                    lappend vertices [list $x $y [$decoder getLayer]]
                }
            }
        }
        if {[llength $vertices] == 0} {
            continue
        }

        # Pin shapes across the same edge
        set found 0
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                foreach vertex $vertices {
                    lassign $vertex x y vertex_layer
                    if {$vertex_layer ne $layer
                        || $x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
                        continue
                    }
                    if {([dict exists $edges_x $x] && $x > [$rect xMin] && $x < [$rect xMax])
                        || ([dict exists $edges_y $y] && $y > [$rect yMin] && $y < [$rect yMax])} {
                        set found 1
                    }
                }
            }
        }
        if {$found} {
            lappend names [$net getName]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $names
}

set edge_nets [gcell_edge_pin_nets]
foreach name $edge_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
puts "eco: [llength $edge_nets] kept wires across gcell edges in pin shapes dropped: [join $edge_nets {, }]"
save_stage eco_repair
