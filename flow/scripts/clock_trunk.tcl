# -----------------------------------------------------------------------------
# clock_trunk.tcl  Top clock trunk to partitions and register groups
# -----------------------------------------------------------------------------

set trunk_block [ord::get_db_block]
set trunk_dbu   [$trunk_block getDbUnitsPerMicron]
set trunk_port  [$trunk_block findBTerm $clock_port]
if {$trunk_port eq "NULL"} {
    utl::error FLW 520 "no clock port $clock_port"
}
set trunk_source [$trunk_port getNet]

# -----------------------------------------------------------------------------
# Sinks of the clock port
# -----------------------------------------------------------------------------
set partition_pins {}
set group_pins     {}
set ungated_pins   {}
foreach iterm [$trunk_source getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {[$inst isBlock] && [[$iterm getMTerm] getName] in $clock_trunk_pins} {
        lappend partition_pins [list $iterm $x $y]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend group_pins [list $iterm $x $y]
    } else {
        lappend ungated_pins [list $iterm $x $y]
    }
    $iterm disconnect
}
if {[llength $partition_pins] == 0} {
    utl::error FLW 521 "no partition pin named $clock_trunk_pins on $clock_port"
}

# Trunk buffers are marked as the tree builder's own, so that its later run
# for the other clocks leaves their nets alone. Tap and group buffers are
# marked only once their trees are built, since the builder builds nothing
# on a net that one of its own buffers drives.
proc clock_buffer {name x y input {source TIMING} {cell ""}} {
    if {$cell eq ""} {
        set cell $::cts_root_buffer
    }
    set master [[ord::get_db] findMaster [cell_name $cell]]
    set inst [odb::dbInst_create $::trunk_block $master clkbuf_$name]
    set net [odb::dbNet_create $::trunk_block clknet_$name]
    $net setSigType CLOCK
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm Y] connect $net
    $inst setSourceType $source
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------
# Ungated registers are grouped like the clock gate copies, each group
# behind a buffer at its centre. Every register of the level then sits at
# one depth below the trunk, behind a gate or a group buffer and a small
# tree, and no padding is needed between gated and ungated registers.
set group_nets {}
foreach sink $group_pins {
    lappend group_nets [[[[lindex $sink 0] getInst] findITerm GCLK] getNet]
}
set index 0
foreach group [register_groups $ungated_pins] {
    if {[llength $group] == 0} {
        continue
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set net [clock_buffer group$index $x $y "" NETLIST]
    foreach sink $group {
        [lindex $sink 0] connect $net
    }
    lappend group_pins [list [[[$net getFirstOutput] getInst] findITerm A] $x $y]
    lappend group_nets $net
    incr index
}
puts "trunk: [llength $partition_pins] partition pins, [llength $group_pins] register groups, $index of them ungated"

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# A binary tree along the middle of the spine, from the middle of the
# partitions' clock pins to a leaf under each pin, every node at the middle
# of the pins that it serves. Every leaf sees the same wire and the same
# number of buffers, with a repeater at least every clock_trunk_span.
set partition_pins [lsort -integer -index 1 $partition_pins]
set root_x [expr {[::tcl::mathop::+ {*}[lmap pin $partition_pins {lindex $pin 1}]] / [llength $partition_pins]}]
set trunk_row [expr {([[$trunk_block getCoreArea] yMin] + [tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex $pin 2}]]) / 2}]
set trunk_span [expr {round($clock_trunk_span * $trunk_dbu)}]

# A macro over the root would push it aside and leave one side of the trunk
# longer, so the row moves to the nearer edge of such a macro.
set clearance [expr {round($macro_halo * $trunk_dbu)}]
foreach inst [$trunk_block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] - $clearance < $root_x && $root_x < [$box xMax] + $clearance
        && [$box yMin] - $clearance < $trunk_row && $trunk_row < [$box yMax] + $clearance} {
        set below [expr {[$box yMin] - $clearance}]
        set above [expr {[$box yMax] + $clearance}]
        set trunk_row [expr {$trunk_row - $below < $above - $trunk_row ? $below : $above}]
    }
}

set trunk_nets   {}
set trunk_leaves {}

proc trunk_node {name x from_x input} {
    set steps [expr {max(1, int(ceil(abs($x - $from_x) / double($::trunk_span))))}]
    for {set step 1} {$step < $steps} {incr step} {
        set at [expr {$from_x + ($x - $from_x) * $step / $steps}]
        set input [clock_buffer trunk_${name}_$step $at $::trunk_row $input]
        lappend ::trunk_nets $input
    }
    set net [clock_buffer trunk_$name $x $::trunk_row $input]
    lappend ::trunk_nets $net
    return $net
}

proc trunk_branch {name pins from_x input} {
    if {[llength $pins] == 1} {
        lappend ::trunk_leaves [concat [list $name $input] [lindex $pins 0]]
        return
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set net [trunk_node $name $x $from_x $input]
    set half [expr {[llength $pins] / 2}]
    trunk_branch ${name}0 [lrange $pins 0 [expr {$half - 1}]] $x $net
    trunk_branch ${name}1 [lrange $pins $half end] $x $net
}

trunk_branch root $partition_pins $root_x $trunk_source

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------
# At each leaf, one buffer drives the spur up to the partition's clock pin
# and others drive the taps, clock_leaf_taps to a buffer, so that the
# partition and the register taps see the same trunk. Each register group
# joins the leaf nearest to it along the spine, in taps of at most
# clock_tap_groups groups, which gives trees of one depth below the taps.
set leaf_of [dict create]
foreach sink $group_pins {
    set nearest {}
    foreach leaf $trunk_leaves {
        set distance [expr {abs([lindex $leaf 3] - [lindex $sink 1])}]
        if {$nearest eq {} || $distance < $best} {
            set best $distance
            set nearest [lindex $leaf 0]
        }
    }
    dict lappend leaf_of $nearest $sink
}

# Where clock_tap_delay_cells names cells, each leaf buffer of the taps is
# fed through them in series, which clocks the level's registers later
# against the partitions' (the level's settings give the figures).
set tap_delay_cells {}
if {[info exists clock_tap_delay_cells]} {
    set tap_delay_cells $clock_tap_delay_cells
}

set tap_nets {}
set index 0
foreach leaf $trunk_leaves {
    lassign $leaf name parent iterm pin_x pin_y
    set partition [[$iterm getInst] getName]
    set net [clock_buffer trunk_$partition $pin_x $trunk_row $parent]
    $iterm connect $net
    lappend trunk_nets $net
    if {![dict exists $leaf_of $name]} {
        continue
    }

    set taps [bisect_sinks [dict get $leaf_of $name] $clock_tap_groups]
    for {set first 0} {$first < [llength $taps]} {incr first $clock_leaf_taps} {
        set tap_source $parent
        set stage 0
        foreach cell $tap_delay_cells {
            set tap_source [clock_buffer trunk_${name}_${first}_delay$stage $pin_x $trunk_row $tap_source TIMING $cell]
            lappend trunk_nets $tap_source
            incr stage
        }
        set leaf_net [clock_buffer trunk_${name}_$first $pin_x $trunk_row $tap_source]
        lappend trunk_nets $leaf_net
        foreach tap [lrange $taps $first [expr {$first + $clock_leaf_taps - 1}]] {
            set net [clock_buffer tap$index $pin_x $trunk_row $leaf_net NETLIST]
            foreach sink $tap {
                [lindex $sink 0] connect $net
            }
            lappend tap_nets $net
            incr index
        }
    }
    puts "trunk: leaf at $partition with [llength [dict get $leaf_of $name]] register groups on [llength $taps] taps"
}

# The buffers into the partitions' clock pins take partition_clock_cell
# where the level's settings name one (clock_views.tcl).
source [file dirname [info script]]/clock_views.tcl
if {[info exists partition_clock_cell] && $partition_clock_cell ne ""} {
    set sized [size_partition_clock_drivers $clock_trunk_pins [cell_name $partition_clock_cell]]
    puts "trunk: [llength $sized] partition clock drivers to $partition_clock_cell"
}

# -----------------------------------------------------------------------------
# Spaced wires
# -----------------------------------------------------------------------------
# The trunk keeps twice the spacing on its layers at the default width. At
# twice the width its M5 wires met vias and pins in notches that broke the
# layer's rectangles-only rule, which the router could not clear (198 of 203
# violations after ten passes, top_t21), and the wide nets into the
# partitions' clock pins broke spacing to the partitions' blockage. Nets
# that reach a partition's pin take no rule.
set rule_widths   {}
set rule_spacings {}
foreach layer_name $clock_trunk_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend rule_widths $layer_name [expr {1.0 * [$layer getWidth] / $trunk_dbu}]
    lappend rule_spacings $layer_name [expr {2.0 * [$layer getSpacing] / $trunk_dbu}]
}
create_ndr -name clock_trunk -width $rule_widths -spacing $rule_spacings
foreach net [concat [list $trunk_source] $trunk_nets] {
    set to_block 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set to_block 1
        }
    }
    if {!$to_block} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# -----------------------------------------------------------------------------
# Trees below the taps and the groups
# -----------------------------------------------------------------------------
# The builder's own latency balancing is left off, since it pads with delay
# buffers. Its dummy loads are left out too: they have no output, and the
# stage's later run for the other clocks stops on them.
set_wire_rc -clock -layer $cts_wire_layer
set buffers {}
foreach buffer $cts_buffers {
    lappend buffers [cell_name $buffer]
}
clock_tree_synthesis \
    -clk_nets [join [lmap net [concat $tap_nets $group_nets] {$net getName}]] \
    -root_buf [cell_name $cts_root_buffer] \
    -buf_list $buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -no_insertion_delay \
    -dont_use_dummy_load

# The builder keeps its options from one run to the next. The stage's later
# run must not take these nets again, nor this run's wire unit, which it
# would scale to database units a second time. It warns once for every net
# of this tree.
cts::set_clock_nets ""
reset_cts_config -wire_unit
suppress_message CTS 105
suppress_message CTS 110
foreach net [concat $tap_nets $group_nets] {
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
        $driver setSourceType TIMING
    }
}

# -----------------------------------------------------------------------------
# Padding of early register groups
# -----------------------------------------------------------------------------
# The trees below the taps differ in depth with their groups' size and
# spread, and the builder balances nothing between them. Where
# clock_pad_ps is set, each register group whose registers are clocked on
# average more than clock_pad_ps before the level's mean, at the slow corner
# on placement parasitics, is fed through one more clock_pad_cell beside its
# input in each round, for at most clock_pad_rounds rounds.
proc group_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $::register_clock_pins [$inst getId]]} {
                lappend registers [dict get $::register_clock_pins [$inst getId]]
            } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
if {[info exists clock_pad_ps] && $clock_pad_ps ne ""} {
    set pad_master [[ord::get_db] findMaster [cell_name $clock_pad_cell]]
    if {$pad_master eq "NULL"} {
        utl::error FLW 524 "clock_pad_cell: no cell [cell_name $clock_pad_cell]"
    }
    set register_clock_pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
            dict set register_clock_pins [$inst getId] $pin
        }
    }
    set pad_groups {}
    set level_pins {}
    foreach sink $group_pins {
        set iterm [lindex $sink 0]
        set inst [$iterm getInst]
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        set registers [group_registers [$output getNet]]
        if {[llength $registers] > 0} {
            lappend pad_groups [list $iterm $registers]
            lappend level_pins {*}$registers
        }
    }
    set pads 0
    for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
        estimate_parasitics -placement
        set mean [mean_arrival $level_pins]
        set early {}
        foreach group $pad_groups {
            lassign $group iterm registers
            if {[mean_arrival $registers] < $mean - $clock_pad_ps} {
                lappend early $iterm
            }
        }
        puts [format "trunk: pad round %d, level mean %.1f ps, %d groups over %.1f ps early" \
            $round $mean [llength $early] $clock_pad_ps]
        if {[llength $early] == 0} {
            break
        }
        foreach iterm $early {
            lassign [$iterm getAvgXY] found x y
            set pad [odb::dbInst_create $trunk_block $pad_master clkbuf_pad_$pads]
            set net [odb::dbNet_create $trunk_block clknet_pad_$pads]
            $net setSigType CLOCK
            set feed [$iterm getNet]
            $iterm disconnect
            [$pad findITerm A] connect $feed
            [$pad findITerm Y] connect $net
            $iterm connect $net
            $pad setSourceType TIMING
            $pad setLocation [expr {round($x)}] [expr {round($y)}]
            $pad setPlacementStatus PLACED
            incr pads
        }
    }
    puts "trunk: $pads pad buffers ahead of early register groups"
}

# -----------------------------------------------------------------------------
# Balance against the partitions
# -----------------------------------------------------------------------------
# A partition's registers lie behind its clock pin by its own tree, the
# min_clock_tree_path and max_clock_tree_path arcs of its slow view. The
# middle of that range is set against the mean late arrival at the level's
# own registers, at the slow corner on placement parasitics.

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {$clock_port in $clocks && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "trunk: %d registers at %.1f to %.1f ps, %.1f ps on average" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
foreach pin $partition_pins {
    set iterm [lindex $pin 0]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [view_tree_delays [[$iterm getMTerm] getName]] low high
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set offset [expr {$arrival + ($low + $high) / 2 - $mean}]
    puts [format "trunk: %s at %.1f ps, its registers at %.1f to %.1f ps, %+.1f ps from the average" \
        $name $arrival [expr {$arrival + $low}] [expr {$arrival + $high}] $offset]
    if {abs($offset) > $clock_balance_ps} {
        utl::warn FLW 523 "$name registers stand [format %+.1f $offset] ps from the level's, over $clock_balance_ps ps"
    }
}
