# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched in placement order
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $scan_flop_pins si_pin se_pin qn_pin
set scan_masters [lmap vt $vt_order {cell_name $scan_flop $vt}]
set gate_masters [lmap vt $vt_order {cell_name $clock_gate_cell $vt}]

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc is_first_stage {name} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [plain_name $name]]} {
            return 1
        }
    }
    return 0
}

# buffer, inverter or other, from the cell's Liberty function
proc cell_kind {master_name} {
    if {![info exists ::cell_kinds($master_name)]} {
        set cell [sta::find_liberty_cell $master_name]
        set kind other
        if {$cell ne "NULL" && $cell ne ""} {
            if {[$cell is_buffer]} {
                set kind buffer
            } elseif {[$cell is_inverter]} {
                set kind inverter
            }
        }
        set ::cell_kinds($master_name) $kind
    }
    return $::cell_kinds($master_name)
}

proc signal_pin {inst io_type} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
            return $iterm
        }
    }
    return NULL
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none NULL}
}

# Input port behind a pin, back through buffers and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [$driver getName]
        }
        if {$kind ne "pin"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set next NULL
        if {$master in $::gate_masters} {
            set next [clock_input $inst]
        } elseif {[cell_kind $master] eq "buffer"} {
            set next [signal_pin $inst INPUT]
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    return ""
}

# Tie cell driving a net, or NULL
proc tie_driver {net} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || [signal_pin [$driver getInst] INPUT] ne "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Scan inputs that a net reaches through buffers and inverters, each with
# the inversions on the way: flop SI pins, partition scan inputs and scan
# output ports. Functional loads are left out.
proc scan_sinks {net parity} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach bterm [$net getBTerms] {
        if {[dict exists $::chain_of_output [$bterm getName]]} {
            lappend sinks [list port $bterm $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[dict exists $::block_chains [$master getName] $pin]} {
                lappend sinks [list block $iterm $parity]
            }
        } elseif {[$master getName] in $::scan_masters} {
            if {$pin eq $::si_pin} {
                lappend sinks [list flop $iterm $parity]
            }
        } else {
            switch [cell_kind [$master getName]] {
                buffer {
                    lappend sinks {*}[scan_sinks [[signal_pin $inst OUTPUT] getNet] $parity]
                }
                inverter {
                    lappend sinks {*}[scan_sinks [[signal_pin $inst OUTPUT] getNet] [expr {1 - $parity}]]
                }
            }
        }
    }
    return $sinks
}

# Follows chain k from its scan input port to its scan output port. Each
# flop inverts, and a partition's chain adds the parity of its report.
proc trace_chain {k} {
    set net    [[dict get $::chains $k in_port] getNet]
    set out    [[dict get $::chains $k out_port] getName]
    set flops  {}
    set clocks {}
    set parity 0
    while {[llength $flops] <= $::flop_limit} {
        set sinks [scan_sinks $net $parity]
        if {[llength $sinks] != 1} {
            set from [expr {[llength $flops] > 0 ? "after [lindex $flops end]" : "at its scan input"}]
            utl::error FLW 801 "chain $k has [llength $sinks] scan loads $from"
        }
        lassign [lindex $sinks 0] kind object parity
        switch $kind {
            port {
                if {[$object getName] ne $out} {
                    utl::error FLW 802 "chain $k ends on [$object getName], not on $out"
                }
                return [dict create flops $flops clocks [lsort -unique $clocks] parity $parity]
            }
            flop {
                set inst [$object getInst]
                lappend flops [plain_name [$inst getName]]
                lappend clocks [source_port [clock_input $inst]]
                set net [[$inst findITerm $::qn_pin] getNet]
                set parity [expr {1 - $parity}]
            }
            block {
                set inst   [$object getInst]
                if {[llength $flops] > 0 && [is_first_stage [lindex $flops end]]} {
                    utl::error FLW 821 "chain $k enters [$inst getName]/[[$object getMTerm] getName] from the synchronizer first stage [lindex $flops end]"
                }
                set record [dict get $::block_chains [[$inst getMaster] getName] [[$object getMTerm] getName]]
                foreach name [dict get $record flops] {
                    lappend flops [plain_name [$inst getName]]/$name
                }
                lappend clocks [source_port [$inst findITerm [dict get $record clock]]]
                set net [[$inst findITerm [dict get $record out]] getNet]
                set parity [expr {$parity ^ [dict get $record parity]}]
            }
        }
    }
    utl::error FLW 803 "chain $k runs through more flops than the design holds"
}

# Bands of the given height, run alternately east and west, starting from
# the corner nearest the entry point. A band count, if given, folds the
# flops on the far edge into the last band.
proc serpentine {flops entry band {bands 0}} {
    lassign $entry entry_x entry_y
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set upward     [expr {$entry_y - $y_low <= $y_high - $entry_y}]
    set start_west [expr {$entry_x - $x_low <= $x_high - $entry_x}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(($upward ? $y - $y_low : $y_high - $y) / $band)}]
        if {$bands > 0} {
            set row [expr {min($row, $bands - 1)}]
        }
        set eastward [expr {($row % 2 == 0) == $start_west}]
        lappend keyed [list $row [expr {$eastward ? $x : -$x}] $flop]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc path_length {points} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set length [expr {$length + [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
    }
    return $length
}

# Serpentine through a stripe in an even number of bands, so that it comes
# back to the side it started from. Bands are at least scan_band_height
# tall, and the count that gives the shortest loop is taken.
proc loop_order {flops entry} {
    if {[llength $flops] == 0} {
        return {}
    }
    set ys     [lmap flop $flops {lindex $flop 2}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set best {}
    for {set pairs 1} {$pairs == 1 || $height / (2 * $pairs) >= $::scan_band_height} {incr pairs} {
        set band   [expr {max($height / (2 * $pairs), 0.001)}]
        set order  [serpentine $flops $entry $band [expr {2 * $pairs}]]
        set length [path_length [list $entry {*}[lmap flop $order {lrange $flop 1 2}] $entry]]
        if {$best eq {} || $length < $best_length} {
            set best $order
            set best_length $length
        }
    }
    return $best
}

# Index of the flop nearest a point, leaving out synchronizer first stages
# where asked
proc nearest {flops point {skip_first_stages 0}} {
    set best -1
    set index 0
    foreach flop $flops {
        lassign $flop inst x y
        if {!($skip_first_stages && [is_first_stage [$inst getName]])} {
            set length [distance $point [list $x $y]]
            if {$best < 0 || $length < $best_length} {
                set best $index
                set best_length $length
            }
        }
        incr index
    }
    return $best
}

# A synchronizer's first stage must not end a segment: it would feed the
# next segment's flop or a partition's scan input beside its second stage.
# The last flop that is no first stage is moved to the end.
proc end_off_first_stage {order} {
    set last [expr {[llength $order] - 1}]
    set keep $last
    while {$keep >= 0 && [is_first_stage [[lindex $order $keep 0] getName]]} {
        incr keep -1
    }
    if {$keep >= 0 && $keep < $last} {
        set moved [lindex $order $keep]
        set order [linsert [lreplace $order $keep $keep] end $moved]
    }
    return $order
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [cell_kind [$master getName]] eq "buffer"}]
}

# Buffers that carry a scan input port on, in order from the port
proc buffers_from_port {bterm} {
    set buffers {}
    set net [$bterm getNet]
    while {1} {
        set loads [input_loads $net]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $buffers
        }
        set inst [[lindex $loads 0] getInst]
        lappend buffers $inst
        set net [[signal_pin $inst OUTPUT] getNet]
    }
}

# Buffers that drive a scan output port, in order from the port
proc buffers_to_port {bterm} {
    set buffers {}
    set net [$bterm getNet]
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind ne "pin" || ![is_buffer [$driver getInst]]} {
            return $buffers
        }
        if {[llength $buffers] > 0 && ([llength [input_loads $net]] != 1 || [llength [$net getBTerms]] > 0)} {
            return $buffers
        }
        set inst [$driver getInst]
        lappend buffers $inst
        set net [[signal_pin $inst INPUT] getNet]
    }
}

# Removes buffers and keeps their nets, which go once they have no pin left
proc remove_buffers_between {buffers} {
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend ::spare_nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Buffer beside a scan port, between the port's net and a new net. An input
# port's buffer drives the new net, and an output port moves to the new net,
# which the buffer drives.
proc port_buffer {bterm} {
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster [cell_name BUFx2]] scanbuf_$name]
    set net    [odb::dbNet_create $::block scannet_$name]
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect [$bterm getNet]
        [$buffer findITerm Y] connect $net
    } else {
        if {[$bterm getNet] ne "NULL"} {
            lappend ::spare_nets [$bterm getNet]
        }
        $bterm disconnect
        $bterm connect $net
        [$buffer findITerm Y] connect $net
    }

    set core   [$::block getCoreArea]
    set master [$buffer getMaster]
    lassign [port_centre $bterm] x y
    set x [expr {min(max(round($x * $::dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $::dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Links flops in order onward from a net. Returns the last flop's output
# net, the wire on the way and the last position.
proc link_flops {k flops net position} {
    set wire 0.0
    foreach flop $flops {
        lassign $flop inst x y
        set si [$inst findITerm $::si_pin]
        set se [$inst findITerm $::se_pin]
        set qn [$inst findITerm $::qn_pin]
        foreach iterm [list $si $se] {
            set tie [expr {[$iterm getNet] eq "NULL" ? "NULL" : [tie_driver [$iterm getNet]]}]
            if {$tie ne "NULL"} {
                lappend ::ties $tie
            }
            $iterm disconnect
        }
        $si connect $net
        $se connect $::enable_net
        set index [expr {[incr ::link_index($k)] - 1}]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $::block "scan_link_${k}_$index"]
        }
        set net [$qn getNet]
        set wire [expr {$wire + [distance $position [list $x $y]]}]
        set position [list $x $y]
    }
    return [list $net $wire $position]
}

# -----------------------------------------------------------------------------
# Partition chains
# -----------------------------------------------------------------------------
# Each hardened partition's chains come from its own stitch report, keyed by
# master and scan input pin.
set block_chains [dict create]
foreach report [env_list BLOCK_SCAN_REPORT] {
    set handle [open $report r]
    set design_name ""
    set records [dict create]
    set flop_lists [dict create]
    while {[gets $handle line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        switch [lindex $fields 0] {
            design {
                set design_name [lindex $fields 1]
            }
            chain {
                lassign $fields - index in out clock count parity
                dict set records $index [dict create in $in out $out clock $clock count $count parity $parity]
                dict set flop_lists $index {}
            }
            flop {
                dict lappend flop_lists [lindex $fields 1] [lindex $fields 2]
            }
        }
    }
    close $handle
    dict for {index record} $records {
        set names [dict get $flop_lists $index]
        if {[llength $names] != [dict get $record count]} {
            utl::error FLW 804 "$report: chain $index lists [llength $names] flops, not [dict get $record count]"
        }
        dict set record flops $names
        dict set block_chains $design_name [dict get $record in] $record
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![dict exists $block_chains [$master getName]]} {
        foreach mterm [$master getMTerms] {
            if {[string match $scan_in_port* [$mterm getName]]} {
                utl::error FLW 805 "[$inst getName]: no scan chain report for [$master getName]"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Scan ports and enable
# -----------------------------------------------------------------------------
set chains [dict create]
set chain_of_output [dict create]
set chain_count [llength $scan_chain_clocks]
for {set k 0} {$k < $chain_count} {incr k} {
    set in_port  [$block findBTerm "$scan_in_port\[$k\]"]
    set out_port [$block findBTerm "$scan_out_port\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 806 "no scan ports $scan_in_port\[$k\] and $scan_out_port\[$k\]"
    }
    if {[$in_port getNet] eq "NULL"} {
        $in_port connect [odb::dbNet_create $block [$in_port getName]]
    }
    dict set chains $k [dict create in_port $in_port out_port $out_port \
        clock [lindex $scan_chain_clocks $k]]
    dict set chain_of_output [$out_port getName] $k
}

# The port buffer's output, if the port has one
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [cell_kind [[[[lindex $loads 0] getInst] getMaster] getName]] eq "buffer"} {
    set enable_net [[signal_pin [[lindex $loads 0] getInst] OUTPUT] getNet]
}

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------
set flops_by_clock [dict create]
set flop_limit 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [source_port [clock_input $inst]]
    if {$clock ni $scan_chain_clocks} {
        utl::error FLW 807 "[$inst getName] is clocked from '$clock', which no chain takes"
    }
    dict lappend flops_by_clock $clock [list $inst {*}[centre $inst]]
    incr flop_limit
}
dict for {name record} $block_chains {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            dict for {pin chain} $record {
                incr flop_limit [dict get $chain count]
            }
        }
    }
}

# Registers that are neither scan flops nor exempt would be left out.
foreach register [all_registers -edge_triggered -cells] {
    set inst   [sta::sta_to_db_inst $register]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $scan_masters} {
        continue
    }
    set exempt 0
    foreach pattern $scan_exempt_masters {
        if {[string match $pattern [$master getName]]} {
            set exempt 1
        }
    }
    if {!$exempt} {
        utl::error FLW 808 "[$inst getName] ([$master getName]) is a register without scan"
    }
}

# -----------------------------------------------------------------------------
# Insertion points
# -----------------------------------------------------------------------------
# Where a chain already runs through partitions, this level's flops go in
# two segments, out from the scan input to the first partition and home
# from the last partition to the scan output. Otherwise they go between the
# scan input and the tie that holds the scan output low.
set ties {}
set spare_nets {}
for {set k 0} {$k < $chain_count} {incr k} {
    set in_port  [dict get $chains $k in_port]
    set out_port [dict get $chains $k out_port]
    set sinks [scan_sinks [$in_port getNet] 0]
    if {[llength $sinks] > 1} {
        utl::error FLW 809 "$scan_in_port\[$k\] already has [llength $sinks] scan loads"
    }

    if {[llength $sinks] == 1} {
        lassign [lindex $sinks 0] kind object
        if {$kind ne "block"} {
            utl::error FLW 810 "$scan_in_port\[$k\] already reaches a $kind"
        }
        set traced [trace_chain $k]
        dict set chains $k block_length [llength [dict get $traced flops]]
        dict set chains $k in_pin $object

        # Placement buffered the RTL wires between the ports and the
        # partitions. Those buffers are removed, since both wires now end
        # at flops beside the ports, and the port buffers stay.
        set buffers [buffers_from_port $in_port]
        set head_net [$in_port getNet]
        if {[llength $buffers] > 0} {
            set head_net [[signal_pin [lindex $buffers 0] OUTPUT] getNet]
            remove_buffers_between [lrange $buffers 1 end]
        }
        lappend spare_nets [$object getNet]
        $object disconnect
        dict set chains $k head_net $head_net

        set buffers [buffers_to_port $out_port]
        set net [expr {[llength $buffers] > 0 ? [[signal_pin [lindex $buffers end] INPUT] getNet] : [$out_port getNet]}]
        lassign [net_driver $net] kind driver
        if {$kind ne "pin" || ![[[$driver getInst] getMaster] isBlock]} {
            utl::error FLW 819 "[$out_port getName] is not driven by a partition's scan output"
        }
        dict set chains $k out_pin $driver
        if {[llength $buffers] > 0} {
            dict set chains $k tail [list pin [signal_pin [lindex $buffers 0] INPUT]]
            remove_buffers_between [lrange $buffers 1 end]
        } else {
            dict set chains $k tail [list port $out_port]
        }
        lappend spare_nets $net
        $driver disconnect
    } else {
        set tail [list port $out_port]
        set net [$out_port getNet]
        while {$net ne "NULL"} {
            lassign [net_driver $net] kind driver
            if {$kind ne "pin" || [cell_kind [[[$driver getInst] getMaster] getName]] eq "other"} {
                break
            }
            set tail [list pin [signal_pin [$driver getInst] INPUT]]
            set net [[lindex $tail 1] getNet]
        }
        if {$net ne "NULL" && [lindex [net_driver $net] 0] ne "none"} {
            set tie [tie_driver $net]
            if {$tie eq "NULL"} {
                utl::error FLW 811 "[$out_port getName] is driven by logic, not by a tie"
            }
            lappend ties $tie
        }
        dict set chains $k block_length 0
        dict set chains $k head_net [$in_port getNet]
        dict set chains $k tail $tail
    }

    # A chain end on a port's own net gets a buffer beside the port, so that
    # no flop pin meets the port directly.
    if {[dict get $chains $k head_net] eq [$in_port getNet]} {
        set buffer [port_buffer $in_port]
        dict set chains $k head_net [[$buffer findITerm Y] getNet]
    }
    if {[lindex [dict get $chains $k tail] 0] eq "port"} {
        set buffer [port_buffer $out_port]
        dict set chains $k tail [list pin [$buffer findITerm A]]
    }

    lassign [net_driver [dict get $chains $k head_net]] kind driver
    if {$kind eq "pin"} {
        dict set chains $k entry [centre [$driver getInst]]
    } else {
        dict set chains $k entry [port_centre $in_port]
    }
    lassign [dict get $chains $k tail] kind object
    if {$kind eq "port"} {
        dict set chains $k exit [port_centre $object]
    } else {
        lassign [$object getAvgXY] found x y
        dict set chains $k exit [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# -----------------------------------------------------------------------------
# Chain lengths and segments
# -----------------------------------------------------------------------------
# Slice sizes even out the lengths of one clock's chains, partitions
# included.
dict for {clock flops} $flops_by_clock {
    set members {}
    for {set k 0} {$k < $chain_count} {incr k} {
        if {[dict get $chains $k clock] eq $clock} {
            lappend members [list $k [lindex [dict get $chains $k exit] 0]]
        }
    }
    set members [lmap item [lsort -real -index 1 $members] {lindex $item 0}]

    set sizes [dict create]
    foreach k $members {
        dict set sizes $k 0
    }
    foreach flop $flops {
        set shortest {}
        foreach k $members {
            set length [expr {[dict get $chains $k block_length] + [dict get $sizes $k]}]
            if {$shortest eq {} || $length < $best} {
                set shortest $k
                set best $length
            }
        }
        dict incr sizes $shortest
    }

    set partitioned 0
    foreach k $members {
        if {[dict exists $chains $k in_pin]} {
            set partitioned 1
        }
    }

    # Without partitions the flops are sorted west to east and cut into one
    # slice per chain, in the order of the chains' exits.
    if {!$partitioned} {
        set flops [lsort -real -index 1 $flops]
        set start 0
        foreach k $members {
            set size [dict get $sizes $k]
            dict set chains $k segment [lrange $flops $start [expr {$start + $size - 1}]]
            incr start $size
        }
        continue
    }

    # Chain ends: the free flops nearest the scan ports, so that the port
    # paths stay short. Scan outputs choose first, since the flop's clock to
    # output delay and functional load count against the output budget, and
    # the port farthest from a free flop chooses first. No synchronizer
    # first stage ends a chain.
    set free $flops
    set through {}
    foreach k $members {
        dict set chains $k first_flop {}
        dict set chains $k last_flop {}
        if {[dict exists $chains $k in_pin]} {
            lappend through $k
        }
    }
    foreach end {last_flop first_flop} point {exit entry} skip {1 0} needed {1 2} {
        set queue {}
        foreach k $through {
            if {[dict get $sizes $k] >= $needed} {
                set index [nearest $free [dict get $chains $k $point] $skip]
                if {$index < 0} {
                    utl::error FLW 820 "no $clock flop can end chain $k"
                }
                lappend queue [list $k [distance [dict get $chains $k $point] [lrange [lindex $free $index] 1 2]]]
            }
        }
        foreach item [lsort -real -decreasing -index 1 $queue] {
            set k [lindex $item 0]
            set index [nearest $free [dict get $chains $k $point] $skip]
            dict set chains $k $end [list [lindex $free $index]]
            set free [lreplace $free $index $index]
        }
    }

    # The other flops lie in one stripe a chain, from south to north in
    # chain order. Each stripe is run as a loop out from its first flop and
    # back, cut at the flops nearest the partition pins.
    set free [lsort -real -index 2 $free]
    set start 0
    foreach k [lsort -integer $members] {
        set first [dict get $chains $k first_flop]
        set last  [dict get $chains $k last_flop]
        set size  [expr {[dict get $sizes $k] - [llength $first] - [llength $last]}]
        set stripe [lrange $free $start [expr {$start + $size - 1}]]
        incr start $size
        if {![dict exists $chains $k in_pin]} {
            dict set chains $k segment $stripe
            continue
        }

        set from [dict get $chains $k entry]
        if {[llength $first] > 0} {
            set from [lrange [lindex $first 0] 1 2]
        }
        set to [dict get $chains $k exit]
        if {[llength $last] > 0} {
            set to [lrange [lindex $last 0] 1 2]
        }
        set loop   [loop_order $stripe $from]
        set points [list $from {*}[lmap flop $loop {lrange $flop 1 2}] $to]
        set in_point  [pin_centre [dict get $chains $k in_pin]]
        set out_point [pin_centre [dict get $chains $k out_pin]]
        for {set cut 0} {$cut <= [llength $loop]} {incr cut} {
            set before [lindex $points $cut]
            set after  [lindex $points [expr {$cut + 1}]]
            set pin_wire [expr {[distance $before $in_point] + [distance $out_point $after]}]
            if {$cut == 0 || $pin_wire < $shortest} {
                set best_cut $cut
                set shortest $pin_wire
            }
        }
        # The outward part ends at the partition's scan input.
        dict set chains $k outward  [end_off_first_stage [concat $first [lrange $loop 0 [expr {$best_cut - 1}]]]]
        dict set chains $k homeward [concat [lrange $loop $best_cut end] $last]
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [dict get $chains $k tail] kind object
    set entry [dict get $chains $k entry]
    set exit  [dict get $chains $k exit]

    if {[dict exists $chains $k in_pin]} {
        set in_pin   [dict get $chains $k in_pin]
        set out_pin  [dict get $chains $k out_pin]
        set outward  [dict get $chains $k outward]
        set homeward [dict get $chains $k homeward]
        lassign [link_flops $k $outward [dict get $chains $k head_net] $entry] net wire position
        $in_pin connect $net
        set wire [expr {$wire + [distance $position [pin_centre $in_pin]]}]

        set net [odb::dbNet_create $block "scan_return_$k"]
        $out_pin connect $net
        lassign [link_flops $k $homeward $net [pin_centre $out_pin]] net home_wire position
        set wire [expr {$wire + $home_wire + [distance $position $exit]}]
        $object disconnect
        $object connect $net
        puts [format "scan stitch: chain %d, %d flops of this level, %d out and %d home, %.0f um of scan wire" \
            $k [expr {[llength $outward] + [llength $homeward]}] [llength $outward] [llength $homeward] $wire]
        continue
    }

    # Out through the half of the slice nearer the entry, and back through
    # the other half, so that the chain also ends near its exit.
    set segment {}
    if {[dict exists $chains $k segment]} {
        set segment [dict get $chains $k segment]
    }
    set segment [lsort -real -index 1 $segment]
    set half [expr {[llength $segment] / 2}]
    set outward  [lrange $segment 0 [expr {$half - 1}]]
    set homeward [lrange $segment $half end]
    set entry_x  [lindex $entry 0]
    if {$half > 0 && abs([lindex $outward end 1] - $entry_x) > abs([lindex $homeward 0 1] - $entry_x)} {
        lassign [list $homeward $outward] outward homeward
    }
    set order {}
    if {[llength $outward] > 0} {
        set order [serpentine $outward $entry $scan_band_height]
    }
    if {[llength $homeward] > 0} {
        lappend order {*}[lreverse [serpentine $homeward $exit $scan_band_height]]
    }

    set order [end_off_first_stage $order]

    lassign [link_flops $k $order [dict get $chains $k head_net] $entry] net wire position
    set wire [expr {$wire + [distance $position $exit]}]
    $object disconnect
    $object connect $net
    puts [format "scan stitch: chain %d, %d flops of this level, %.0f um of scan wire" \
        $k [llength $order] $wire]
}

# Nets left without pins
foreach net [lsort -unique $spare_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Gates from synthesis have their test enable tied low. Shift needs every
# gated clock running, so each tied test pin joins the scan enable.
set joined 0
set off_enable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} {
        continue
    }
    set iterm [$inst findITerm $clock_gate_test_pin]
    set net [$iterm getNet]
    set tie [expr {$net eq "NULL" ? "NULL" : [tie_driver $net]}]
    if {$net eq "NULL" || $tie ne "NULL"} {
        if {$tie ne "NULL"} {
            lappend ties $tie
        }
        $iterm disconnect
        $iterm connect $enable_net
        incr joined
    }
    if {[source_port $iterm] ne $scan_enable_port} {
        lappend off_enable [$inst getName]
    }
}
if {[llength $off_enable] > 0} {
    utl::error FLW 812 "clock gates off the scan enable: [lrange $off_enable 0 9]"
}
puts "scan stitch: $joined clock gate test pins joined to $scan_enable_port"

# Tie cells left without a load
set removed 0
foreach tie [lsort -unique $ties] {
    set net [[signal_pin $tie OUTPUT] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan stitch: $removed tie cells removed"

# -----------------------------------------------------------------------------
# Chain checks
# -----------------------------------------------------------------------------
set traced_chains [dict create]
set chained [dict create]
set lengths [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
    set traced [trace_chain $k]
    set clocks [dict get $traced clocks]
    set flops  [dict get $traced flops]
    if {$clocks ne [list [dict get $chains $k clock]]} {
        utl::error FLW 813 "chain $k runs on clocks '$clocks', not on [dict get $chains $k clock] alone"
    }
    if {[llength $flops] == 0} {
        utl::error FLW 814 "chain $k holds no flops"
    }
    if {[is_first_stage [lindex $flops end]]} {
        utl::error FLW 815 "chain $k ends on the synchronizer first stage [lindex $flops end]"
    }
    foreach name $flops {
        if {[dict exists $chained $name]} {
            utl::error FLW 816 "$name is in chains [dict get $chained $name] and $k"
        }
        dict set chained $name $k
    }
    dict set traced_chains $k $traced
    dict lappend lengths [dict get $chains $k clock] [llength $flops]
}

dict for {clock flops} $flops_by_clock {
    foreach flop $flops {
        set name [plain_name [[lindex $flop 0] getName]]
        if {![dict exists $chained $name]} {
            utl::error FLW 817 "$name is in no chain"
        }
    }
}

dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > $scan_length_spread} {
        utl::error FLW 818 "$clock chains differ by $spread flops ($counts), over $scan_length_spread"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set handle [open $reports_dir/scan_chains.txt w]
puts $handle "# Scan chains of $design, written by scan_stitch.tcl"
puts $handle "# Parity 1: the scan output carries the inverse of the bit shifted in."
puts $handle "design $design"
puts $handle [format "%-7s %-5s %-14s %-14s %-10s %6s %6s" "#" index scan_in scan_out clock flops parity]
dict for {k traced} $traced_chains {
    puts $handle [format "%-7s %-5d %-14s %-14s %-10s %6d %6d" chain $k \
        [[dict get $chains $k in_port] getName] [[dict get $chains $k out_port] getName] \
        [dict get $chains $k clock] [llength [dict get $traced flops]] [dict get $traced parity]]
}
dict for {k traced} $traced_chains {
    puts $handle ""
    puts $handle "# chain $k, scan input first"
    foreach name [dict get $traced flops] {
        puts $handle "flop $k $name"
    }
}
close $handle

dict for {k traced} $traced_chains {
    puts [format "scan chain %d: %s, %d flops, parity %d" $k [dict get $chains $k clock] \
        [llength [dict get $traced flops]] [dict get $traced parity]]
}

global_connect

# -----------------------------------------------------------------------------
# Scan enable and scan links
# -----------------------------------------------------------------------------
# scan_en and test_mode are constants in both modes, which repair leaves
# alone, so their nets of some thousand pins and the new scan links are
# buffered here under the shift mode's constraints without the constants.
set ::clock_tree_built 0
read_sdc [string map {.func. .shift.} $::env(SDC)]
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

read_constraints
estimate_parasitics -placement
report_timing_summary stitch
report_cells stitch
save_stage stitch
write_verilog $out_dir/stitch.v
