# -----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair on the routed level
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage route
read_constraints 1

set block [ord::get_db_block]
set reroute_nets {}
foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 800 "eco_reroute_nets: no net $name"
    }
    lappend reroute_nets $net
}

# -----------------------------------------------------------------------------
# Parasitics from the routed wires
# -----------------------------------------------------------------------------
# Extraction rewrites every wire in path order and drops the router's patch
# rectangles, which leaves area and spacing errors in the layout. Each wire is
# therefore copied into its net's global wire first and put back afterwards.
# The kit's extraction rules have one corner, which serves both.
proc read_extracted_parasitics {name} {
    set block [ord::get_db_block]

    # Wire copies
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            [odb::dbWire_create $net 1] append $wire
        }
    }

    # Extraction
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::out_dir/$name.spef
    }

    # Wires back
    foreach net [$block getNets] {
        set copy [$net getGlobalWire]
        if {$copy ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            [odb::dbWire_create $net] append $copy
            odb::dbWire_destroy $copy
        }
    }
}

define_process_corner -ext_model_index 0 X
read_extracted_parasitics route
report_timing_summary eco_before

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
if {[info exists eco_input_buffer_ports] && [llength $eco_input_buffer_ports] > 0} {
    set moved_buffers [move_input_buffers_to_pins $eco_input_buffer_ports $macro_halo \
        $eco_input_buffer_slack_um $clock_ports]
}
puts "eco: [llength $moved_buffers] input buffers moved towards their pins"

# The buffers into the partitions' clock pins take eco_partition_clock_cell,
# which brings the partitions' latest registers closer to the level's
# earliest (clock_views.tcl). The project's clock check measures the result.
if {[info exists eco_partition_clock_cell] && $eco_partition_clock_cell ne ""} {
    source [file dirname [info script]]/clock_views.tcl
    set sized [size_partition_clock_drivers $clock_trunk_pins [cell_name $eco_partition_clock_cell]]
    puts "eco: [llength $sized] partition clock drivers to $eco_partition_clock_cell"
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
repair_timing -hold -setup_margin $eco_setup_margin_ps -hold_margin $eco_hold_margin_ps \
    -max_buffer_percent $eco_hold_buffer_percent
report_timing_summary eco_repaired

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
# Incremental routing
# -----------------------------------------------------------------------------
# Nets with unchanged pins keep their wires; nets with changed pins are
# routed again. A net named under eco_reroute_nets is routed again from its
# guides in every run: a new router session can stop with DRT-1231 on a pin
# of a net that no repair touched, and a second run in the same session
# keeps the first one's partial wiring as shorts.
set changed_nets {}
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed_nets $name
    }
}
foreach net $reroute_nets {
    lappend changed_nets [$net getName]
}
puts "eco: [llength $changed_nets] nets to route again"

# Where no net changed and none is named for rerouting, the wires stand as
# routed and the router is not started: a new router session goes over the
# whole level again even then (bank_r7: 19 minutes, the same passes and
# counts with 521 nets removed or none).
set skip_routing [expr {[llength $changed_nets] == 0}]
if {$skip_routing} {
    puts "eco: no net to route again, detailed routing skipped"
}

# The incremental route may report overflow in a few cells around the
# repaired and moved cells (GRT-0116 on top_t21's ECO, which routed 965
# nets); the detailed router below has the last word, and the stage stops on
# any violation it leaves.
if {!$skip_routing} {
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

if {!$skip_routing} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $reports_dir/eco.drc.rpt \
            -output_maze $out_dir/eco.maze.log \
            -droute_end_iter $route_end_iteration \
            -drc_report_iter_step 10 \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
            set net [[$block findITerm $pin] getNet]
            utl::error FLW 802 "detailed routing stopped at $pin: add [$net getName] to eco_reroute_nets"
        }
        utl::error FLW 803 "detailed routing failed: $message"
    }

    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 804 "$violations detailed routing violations"
    }
}
if {![design_is_routed]} {
    utl::error FLW 805 "unrouted nets after detailed routing"
}

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
read_extracted_parasitics eco
report_timing_summary eco
report_cells eco
utl::redirectFileBegin $reports_dir/eco.checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
save_stage eco
