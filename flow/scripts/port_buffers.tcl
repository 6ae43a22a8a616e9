# -----------------------------------------------------------------------------
# port_buffers.tcl  Input buffers moved to the rows nearest their pins
# -----------------------------------------------------------------------------
# Placement leaves an input port's buffer where its logic pulls it, so the
# port's driver can be left with a long wire. Each input port that drives a
# single buffer has that buffer moved to the point of a standard cell row
# nearest its pin, outside every macro and its halo: at a partition's edge
# that is the pin itself; for the top's L1 pins above the partitions it is
# the first row below them. The caller legalizes the buffers afterwards.
#
# patterns: port name patterns, all ports when empty
# slack_um: a buffer this close to its point stays where it is
# Returns the names of the buffers moved.
proc move_input_buffers_to_pins {patterns halo_um slack_um clock_ports} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($halo_um * $dbu)}]
    set slack [expr {round($slack_um * $dbu)}]

    # Areas no buffer may take: the macros with their halos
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

    set moved {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || $name in $clock_ports || [llength [$net getITerms]] != 1} {
            continue
        }
        if {[llength $patterns] > 0} {
            set wanted 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} { set wanted 1; break }
            }
            if {!$wanted} { continue }
        }
        set buffer [[lindex [$net getITerms] 0] getInst]
        set master [$buffer getMaster]
        set cell   [sta::find_liberty_cell [$master getName]]
        if {[$master isBlock] || $cell in {NULL {}} || ![$cell is_buffer]} {
            continue
        }
        set width  [$master getWidth]
        set height [$master getHeight]
        set pin    [$bterm getBBox]
        set px     [$pin xCenter]
        set py     [$pin yCenter]

        # Nearest free point over the rows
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
            utl::error FLW 830 "$name: no free row for its buffer [$buffer getName]"
        }
        lassign [$buffer getLocation] bx by
        if {abs($bx - [lindex $best 1]) + abs($by - [lindex $best 2]) <= $slack} {
            continue
        }
        $buffer setLocation [lindex $best 1] [lindex $best 2]
        $buffer setPlacementStatus PLACED
        lappend moved [$buffer getName]
    }
    return $moved
}
