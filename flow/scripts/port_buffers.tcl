# -----------------------------------------------------------------------------
# port_buffers.tcl  Port buffers moved to the rows nearest their pins
# -----------------------------------------------------------------------------
# Placement leaves a port's buffer where its logic pulls it, so the port's
# driver, or the buffer driving an output, can be left with a long wire. The
# buffer of each port named is moved to the point of a standard cell row
# nearest its pin, outside every macro and its halo: at a partition's edge
# that is the pin itself; for the top's L1 pins over the middle channel it
# is the channel's northern rows. The caller legalizes the buffers afterwards.
#
# patterns: port name patterns, all ports when empty
# slack_um: a buffer this close to its point stays where it is
# Each proc returns the names of the buffers moved.

# Macros with their halos, and the rows, in database units
proc port_buffer_areas {halo_um} {
    set block [ord::get_db_block]
    set halo  [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $blocked $rows]
}

proc port_matches {name patterns} {
    if {[llength $patterns] == 0} { return 1 }
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Moves one buffer to the free row point nearest its port's pin
proc move_buffer_to_pin {bterm buffer areas slack} {
    lassign $areas blocked rows
    set master [$buffer getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set pin    [$bterm getBBox]
    set px     [$pin xCenter]
    set py     [$pin yCenter]

    set best {}
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $width} { continue }
        set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
        set y $y0
        set free 1
        foreach area $blocked {
            lassign $area bx0 by0 bx1 by1
            if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
                set free 0
                break
            }
        }
        if {!$free} { continue }
        set distance [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    if {$best eq {}} {
        utl::error FLW 830 "[$bterm getName]: no free row for its buffer [$buffer getName]"
    }
    if {[$buffer isPlaced]} {
        lassign [$buffer getLocation] bx by
        if {abs($bx - [lindex $best 1]) + abs($by - [lindex $best 2]) <= $slack} {
            return 0
        }
    }
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
    return 1
}

proc is_buffer_inst {inst} {
    set master [$inst getMaster]
    set cell   [sta::find_liberty_cell [$master getName]]
    return [expr {![$master isBlock] && $cell ni {NULL {}} && [$cell is_buffer]}]
}

# Each input port that drives a single buffer has that buffer moved.
proc move_input_buffers_to_pins {patterns halo_um slack_um clock_ports} {
    set block [ord::get_db_block]
    set slack [expr {round($slack_um * [$block getDbUnitsPerMicron])}]
    set areas [port_buffer_areas $halo_um]
    set moved {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || $name in $clock_ports || [llength [$net getITerms]] != 1
            || ![port_matches $name $patterns]} {
            continue
        }
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer_inst $buffer]} { continue }
        if {[move_buffer_to_pin $bterm $buffer $areas $slack]} {
            lappend moved [$buffer getName]
        }
    }
    return $moved
}

# Each output port driven by a buffer that drives nothing else has that
# buffer moved.
proc move_output_buffers_to_pins {patterns halo_um slack_um} {
    set block [ord::get_db_block]
    set slack [expr {round($slack_um * [$block getDbUnitsPerMicron])}]
    set areas [port_buffer_areas $halo_um]
    set moved {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1
            || ![port_matches $name $patterns]} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        set buffer [$iterm getInst]
        if {![$iterm isOutputSignal] || ![is_buffer_inst $buffer]} { continue }
        if {[move_buffer_to_pin $bterm $buffer $areas $slack]} {
            lappend moved [$buffer getName]
        }
    }
    return $moved
}
