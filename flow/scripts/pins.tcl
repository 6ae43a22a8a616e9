# -----------------------------------------------------------------------------
# pins.tcl  Pins by interface and edge
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage macro
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_x1 - $die_x0}]
set centre    [expr {$die_x0 + $die_width / 2.0}]
set core_x0   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1   [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Ports in declaration order, buses in bit order
proc signal_ports {} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lappend names [$bterm getName]
    }
    return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> bus_a bit_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> bus_b bit_b
    if {$bus_a ne $bus_b} {
        return [expr {[dict get $::port_rank $bus_a] - [dict get $::port_rank $bus_b]}]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

set port_rank [dict create]
foreach bterm [$block getBTerms] {
    regexp {^([^\[]+)} [$bterm getName] -> bus
    if {![dict exists $port_rank $bus]} {
        dict set port_rank $bus [dict size $port_rank]
    }
}

# -----------------------------------------------------------------------------
# Partition: every signal on the south edge but the ring
# -----------------------------------------------------------------------------
# The clock sits at the south centre on an M5 track, so that the top's trunk
# drops straight onto it. Ring pins go on the sides below the data SRAMs.
# Bit i of every flank bus sits next to bit i of the others, low half west
# and high half east beside its data SRAM. The rest fill the middle of the
# south edge in declaration order, which groups them by interface, split on
# either side of the clock pin.
proc place_partition_pins {} {
    global block dbu die_x0 die_x1 die_y1 die_width centre core_x0 core_x1
    global clock_port west_pins east_pins flank_buses flank_fraction
    global macro_halo side_layers south_layers

    place_pin_row [list $clock_port] bottom [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M5}

    set lowest_macro $die_y1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin] / double($dbu))}]
        }
    }
    set side_low  [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set side_high [expr {$lowest_macro - $macro_halo}]
    place_pin_row $west_pins left  $side_low $side_high $side_layers
    place_pin_row $east_pins right $side_low $side_high $side_layers

    set flank_span [expr {$flank_fraction * $die_width}]
    set bus_width  [llength [get_ports [lindex $flank_buses 0]\[*\]]]
    set half       [expr {$bus_width / 2}]
    set flank_pins {}
    foreach {first last low high} [list \
            0     [expr {$half - 1}]      $core_x0 [expr {$die_x0 + $flank_span}] \
            $half [expr {$bus_width - 1}] [expr {$die_x1 - $flank_span}] $core_x1] {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            foreach bus $flank_buses {
                lappend names "$bus\[$bit\]"
            }
        }
        place_pin_row $names bottom $low $high $south_layers
        lappend flank_pins {*}$names
    }

    set placed [concat $clock_port $west_pins $east_pins $flank_pins]
    set middle_pins {}
    foreach name [signal_ports] {
        if {$name ni $placed} {
            lappend middle_pins $name
        }
    }
    set split [expr {[llength $middle_pins] / 2}]
    place_pin_row [lrange $middle_pins 0 [expr {$split - 1}]] bottom \
        [expr {$die_x0 + $flank_span}] [expr {$centre - 0.5}] $south_layers
    place_pin_row [lrange $middle_pins $split end] bottom \
        [expr {$centre + 0.5}] [expr {$die_x1 - $flank_span}] $south_layers
}

# -----------------------------------------------------------------------------
# Top: lanes south, L1 north, ring and test west
# -----------------------------------------------------------------------------
# Lane i's bits of every lane bus sit under the lane's own segment of the
# south edge, interface by interface. Clock and reset take the south
# centre, between lanes 3 and 4. The L1 ports lie over the channel between
# the two middle partitions, centred on it, so that their buffers can stand
# in its rows.
proc place_top_pins {} {
    global block dbu die_x0 die_x1 die_y1 die_width centre core_x0 core_x1
    global lane_count lane_pattern l1_pattern l1_layers l1_span west_patterns centre_pins
    global block_master side_layers south_layers

    place_pin_row $centre_pins bottom [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}

    set lanes [dict create]
    foreach name [signal_ports] {
        if {![string match $lane_pattern $name]} continue
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
        set width [llength [get_ports $bus\[*\]]]
        set lane [expr {$bit / ($width / $lane_count)}]
        dict lappend lanes $lane $name
    }
    set segment [expr {$die_width / double($lane_count)}]
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set low  [expr {max($core_x0, $die_x0 + $lane * $segment)}]
        set high [expr {min($core_x1, $die_x0 + ($lane + 1) * $segment)}]
        if {$low < $centre && $high > $centre - 1.0} { set high [expr {min($high, $centre - 1.0)}] }
        if {$high > $centre && $low < $centre + 1.0} { set low  [expr {max($low, $centre + 1.0)}] }
        place_pin_row [dict get $lanes $lane] bottom $low $high $south_layers
    }

    set middle_blocks [lrange [lsort -command compare_names [instances_of $block_master]] 1 2]
    set channel_low  [expr {[[[lindex $middle_blocks 0] getBBox] xMax] / double($dbu)}]
    set channel_high [expr {[[[lindex $middle_blocks 1] getBBox] xMin] / double($dbu)}]
    set channel_centre [expr {($channel_low + $channel_high) / 2.0}]
    set l1_pins [lsearch -all -inline -glob [signal_ports] $l1_pattern]
    place_pin_row $l1_pins top [expr {$channel_centre - $l1_span / 2.0}] \
        [expr {$channel_centre + $l1_span / 2.0}] $l1_layers

    set west_pins {}
    foreach name [signal_ports] {
        foreach pattern $west_patterns {
            if {[string match $pattern $name]} {
                lappend west_pins $name
                break
            }
        }
    }
    set core [$block getCoreArea]
    place_pin_row $west_pins left [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] $side_layers
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

place_${floorplan_kind}_pins

save_stage pins
