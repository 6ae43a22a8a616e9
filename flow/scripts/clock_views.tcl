# -----------------------------------------------------------------------------
# clock_views.tcl  Partition clock latency from its views, and its pin drivers
# -----------------------------------------------------------------------------

# A partition's registers lie behind its clock pin by its own tree, the
# min_clock_tree_path and max_clock_tree_path arcs of its slow view, in ps.
proc view_tree_delays {pin} {
    foreach file [env_list BLOCK_LIBS_SLOW] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set start [string first "pin(\"$pin\")" $text]
        if {$start < 0} {
            continue
        }
        set end [string first "pin(" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? [string length $text] : $end - 1}]]
        if {[regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $body -> low]
            && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $body -> high]} {
            return [list $low $high]
        }
    }
    utl::error FLW 522 "no clock tree delay of pin $pin in the partitions' slow views"
}

# -----------------------------------------------------------------------------
# Partition clock pin drivers
# -----------------------------------------------------------------------------
# The buffers that drive the partitions' clock pins take the given cell,
# keeping their places and their exemption from repair. Returns their names.
proc size_partition_clock_drivers {clock_pins cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 841 "no cell $cell"
    }
    set sized {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach pin_name $clock_pins {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} { continue }
                set buffer [$driver getInst]
                if {![string match BUF* [[$buffer getMaster] getName]]} {
                    utl::error FLW 842 "[$inst getName]/$pin_name is driven by [$buffer getName], not a buffer"
                }
                set kept [$buffer isDoNotTouch]
                $buffer setDoNotTouch 0
                $buffer swapMaster $master
                $buffer setDoNotTouch $kept
                lappend sized [$buffer getName]
            }
        }
    }
    return $sized
}
