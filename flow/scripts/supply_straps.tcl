# -----------------------------------------------------------------------------
# supply_straps.tcl  Supply straps copied between a level's grid straps
# -----------------------------------------------------------------------------
# Sourced with the level's database open, by pdn.tcl for the straps that the
# grid reserves ahead of routing and by ir_eco.tcl for those on the tracks
# that routing left free. Inputs, set by the caller:
#   strap_layer_name   routing layer of the grid straps to copy
#   strap_nets         supply nets whose straps are copied
#   strap_track_step   shifts tried, in tracks of that layer
#   strap_clearance    clearance in um to other nets, by layer and default
#   strap_windows      boxes in um {x1 y1 x2 y2} that the copies must lie in,
#                      or empty for the whole level
# Outputs: source_straps, the straps copied, and added and counts, the new
# straps with their via groups and their numbers by net, which are in the
# database as one special wire of each net.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set strap_layer [$tech findLayer $strap_layer_name]
set strap       [dict get $grid_straps $strap_layer_name]
set strap_width [expr {round([dict get $strap width] * $dbu)}]
set strap_shift [expr {round([dict get $strap pitch] * $dbu / 2.0)}]
set vertical    [expr {[$strap_layer getDirection] eq "VERTICAL"}]
set bucket      [expr {2 * $dbu}]

# Box coordinates across and along the strap direction
proc across {box} {
    lassign $box x1 y1 x2 y2
    return [expr {$::vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
}

proc along {box} {
    lassign $box x1 y1 x2 y2
    return [expr {$::vertical ? [list $y1 $y2] : [list $x1 $x2]}]
}

proc width_across {box} {
    lassign $box x1 y1 x2 y2
    return [expr {$::vertical ? $x2 - $x1 : $y2 - $y1}]
}

proc shifted {box shift} {
    lassign $box x1 y1 x2 y2
    if {$::vertical} {
        return [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
    }
    return [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
}

# Boxes of a via placed at x y, each as {layer x1 y1 x2 y2}
array set via_shapes {}
proc via_boxes {via x y} {
    if {![info exists ::via_shapes($via)]} {
        set ::via_shapes($via) {}
        foreach box [$via getBoxes] {
            lappend ::via_shapes($via) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes {}
    foreach box $::via_shapes($via) {
        lassign $box layer x1 y1 x2 y2
        lappend boxes [list $layer [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]]
    }
    return $boxes
}

# -----------------------------------------------------------------------------
# Source straps and their vias
# -----------------------------------------------------------------------------
# Each existing strap of a supply net on the strap layer is copied onto a
# free track between the grid's straps, with every via and landing pad
# centred on it, grouped by their place along the strap: a via stack down to
# a rail, or a via up to the strap above.
set source_straps {}
set layers [list $strap_layer_name]
foreach net_name $strap_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 900 "strap_nets: no net $net_name"
    }
    set straps {}
    set pieces {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                lappend pieces [list via $via $x $y [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            } elseif {[[$sbox getTechLayer] getName] eq $strap_layer_name} {
                set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[width_across $box] == $strap_width} {
                    lappend straps $box
                } else {
                    lappend pieces [list box [$sbox getTechLayer] 0 0 $box]
                }
            } else {
                lappend pieces [list box [$sbox getTechLayer] 0 0 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            }
        }
    }

    # Pieces centred on a strap, no wider than it and not above it, by strap
    # and place along it
    set columns [dict create]
    foreach piece $pieces {
        lassign $piece kind object x y piece_box
        if {[width_across $piece_box] > $strap_width} continue
        if {$kind eq "via"} {
            set levels {}
            foreach box [$object getBoxes] {
                if {[[$box getTechLayer] getType] eq "ROUTING"} {
                    lappend levels [[$box getTechLayer] getRoutingLevel]
                }
            }
            set level [tcl::mathfunc::min {*}$levels]
        } else {
            set level [$object getRoutingLevel]
        }
        if {$level > [$strap_layer getRoutingLevel]} continue
        dict lappend columns [expr {[across $piece_box] / $strap_width}] $piece
    }
    set reach [expr {$strap_width / 2}]
    foreach box $straps {
        set centre [across $box]
        set groups [dict create]
        set nearby_pieces {}
        foreach column [list [expr {$centre / $strap_width - 1}] [expr {$centre / $strap_width}] [expr {$centre / $strap_width + 1}]] {
            if {[dict exists $columns $column]} {
                lappend nearby_pieces {*}[dict get $columns $column]
            }
        }
        foreach piece $nearby_pieces {
            set piece_box [lindex $piece 4]
            if {abs([across $piece_box] - $centre) > $reach} continue
            lassign [along $piece_box] low high
            dict lappend groups [expr {($low + $high) / 2}] $piece
            if {[lindex $piece 0] eq "via"} {
                foreach via_box [via_boxes [lindex $piece 1] [lindex $piece 2] [lindex $piece 3]] {
                    lappend layers [lindex $via_box 0]
                }
            } else {
                lappend layers [[lindex $piece 1] getName]
            }
        }
        lappend source_straps [list $net_name $box $groups]
    }
}
set layers [lsort -unique $layers]
puts "supply straps: [llength $source_straps] straps of $strap_layer_name to copy, layers $layers"

# -----------------------------------------------------------------------------
# Shapes already on those layers
# -----------------------------------------------------------------------------
# Every shape is kept in buckets of 2 um with its net, so that a new shape
# can be checked against the other nets and joined to its own.
array set shapes {}
proc add_shape {layer net x1 y1 x2 y2} {
    if {$layer ni $::layers} return
    set b $::bucket
    for {set i [expr {$x1 / $b}]} {$i <= $x2 / $b} {incr i} {
        for {set j [expr {$y1 / $b}]} {$j <= $y2 / $b} {incr j} {
            lappend ::shapes($layer,$i,$j) [list $x1 $y1 $x2 $y2 $net]
        }
    }
}

# Supply wires
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                foreach via_box [via_boxes $via $x $y] {
                    add_shape [lindex $via_box 0] [$net getName] {*}[lrange $via_box 1 end]
                }
            } else {
                add_shape [[$sbox getTechLayer] getName] [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}

# Signal wires
array set via_origin {}
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {![info exists via_origin($via)]} {
                    set origin [$via getBBox]
                    set via_origin($via) [list [$origin xMin] [$origin yMin]]
                }
                lassign $via_origin($via) origin_x origin_y
                set x [expr {[$shape xMin] - $origin_x}]
                set y [expr {[$shape yMin] - $origin_y}]
                foreach via_box [via_boxes $via $x $y] {
                    add_shape [lindex $via_box 0] $name {*}[lrange $via_box 1 end]
                }
            } else {
                add_shape [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# Port pins
foreach bterm [$block getBTerms] {
    set name [[$bterm getNet] getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            add_shape [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Pins and obstructions of the cells and macros. A macro's obstruction
# counts as a net of its own, so that only its supply pins can be joined.
proc placed_box {inst box} {
    set bbox   [$inst getBBox]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
        R0   { }
        MX   { lassign [list $x1 [expr {$h - $y2}] $x2 [expr {$h - $y1}]] x1 y1 x2 y2 }
        MY   { lassign [list [expr {$w - $x2}] $y1 [expr {$w - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$w - $x2}] [expr {$h - $y2}] [expr {$w - $x1}] [expr {$h - $y1}]] x1 y1 x2 y2 }
        default { utl::error FLW 901 "[$inst getName]: orientation [$inst getOrient] not handled" }
    }
    return [list [expr {$x1 + [$bbox xMin]}] [expr {$y1 + [$bbox yMin]}] [expr {$x2 + [$bbox xMin]}] [expr {$y2 + [$bbox yMin]}]]
}

set master_shapes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set found {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
                        lappend found [list [$mterm getName] $box]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
                lappend found [list {} $box]
            }
        }
        if {[llength $found] > 0} {
            dict set master_shapes [$master getName] $found
        }
    }
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $master_shapes $master_name]} continue
    foreach item [dict get $master_shapes $master_name] {
        lassign $item mterm box
        set name "[$inst getName] obstruction"
        if {$mterm ne ""} {
            set net [[$inst findITerm $mterm] getNet]
            set name [expr {$net eq "NULL" ? "[$inst getName]/$mterm" : [$net getName]}]
        }
        add_shape [[$box getTechLayer] getName] $name {*}[placed_box $inst $box]
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        add_shape [[$box getTechLayer] getName] blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# -----------------------------------------------------------------------------
# Checks of a new shape
# -----------------------------------------------------------------------------
# Clearance to every other net's shape, by layer, above the kit's spacing
# rules for these widths. A shape that lies inside metal of its own net adds
# no edge, and needs none: a via onto a partition's supply pin lies inside
# the partition's obstruction.
proc clearance {layer} {
    set table $::strap_clearance
    set um [expr {[dict exists $table $layer] ? [dict get $table $layer] : [dict get $table default]}]
    return [expr {round($um * $::dbu)}]
}

proc nearby {layer x1 y1 x2 y2 margin} {
    set b $::bucket
    set found {}
    for {set i [expr {($x1 - $margin) / $b}]} {$i <= ($x2 + $margin) / $b} {incr i} {
        for {set j [expr {($y1 - $margin) / $b}]} {$j <= ($y2 + $margin) / $b} {incr j} {
            if {[info exists ::shapes($layer,$i,$j)]} {
                lappend found {*}$::shapes($layer,$i,$j)
            }
        }
    }
    return $found
}

proc is_clear {layer net x1 y1 x2 y2} {
    set c [clearance $layer]
    foreach other [nearby $layer $x1 $y1 $x2 $y2 $c] {
        lassign $other ox1 oy1 ox2 oy2 other_net
        if {$other_net eq $net} continue
        if {$ox1 < $x2 + $c && $ox2 > $x1 - $c && $oy1 < $y2 + $c && $oy2 > $y1 - $c} {
            return 0
        }
    }
    return 1
}

proc joins_net {layer net x1 y1 x2 y2} {
    foreach other [nearby $layer $x1 $y1 $x2 $y2 0] {
        lassign $other ox1 oy1 ox2 oy2 other_net
        if {$other_net eq $net && $ox1 <= $x1 && $ox2 >= $x2 && $oy1 <= $y1 && $oy2 >= $y2} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# New straps
# -----------------------------------------------------------------------------
# A copy keeps the spans along it that are clear of other nets. A via group
# joins when all its shapes are clear and each via lands on metal of its own
# net. A span is kept from its first joined group to its last, and only when
# it joins both a layer below and the layer above. Each strap is copied once
# into each window, at the shift that joins the most groups, nearest half a
# pitch on a tie. A copy lies wholly inside its window across the strap and
# is cut to the window along it, and it takes no span that a strap of its
# own net already covers.
set strap_level [$strap_layer getRoutingLevel]

proc copy_strap {net_name source groups shift window} {
    global vertical strap_level strap_layer_name tech
    set box [shifted $source $shift]
    lassign [along $box] low high
    if {$window ne ""} {
        lassign $window wx1 wy1 wx2 wy2
        lassign $box x1 y1 x2 y2
        if {$vertical} {
            set inside [expr {$x1 >= $wx1 && $x2 <= $wx2}]
            set low  [expr {max($low, $wy1)}]
            set high [expr {min($high, $wy2)}]
            set box  [list $x1 $low $x2 $high]
        } else {
            set inside [expr {$y1 >= $wy1 && $y2 <= $wy2}]
            set low  [expr {max($low, $wx1)}]
            set high [expr {min($high, $wx2)}]
            set box  [list $low $y1 $high $y2]
        }
        if {!$inside || $low >= $high} {
            return {0 {}}
        }
    }

    # Free spans along the copy
    set c [clearance $strap_layer_name]
    set blocked {}
    lassign $box x1 y1 x2 y2
    foreach other [nearby $strap_layer_name $x1 $y1 $x2 $y2 $c] {
        lassign $other ox1 oy1 ox2 oy2 other_net
        if {$other_net eq $net_name} {
            if {[width_across [list $ox1 $oy1 $ox2 $oy2]] >= $::strap_width
                && $ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
                lappend blocked [along [list $ox1 $oy1 $ox2 $oy2]]
            }
            continue
        }
        if {$ox1 < $x2 + $c && $ox2 > $x1 - $c && $oy1 < $y2 + $c && $oy2 > $y1 - $c} {
            lassign [along [list $ox1 $oy1 $ox2 $oy2]] other_low other_high
            lappend blocked [list [expr {$other_low - $c}] [expr {$other_high + $c}]]
        }
    }
    set spans {}
    set start $low
    foreach range [lsort -integer -index 0 $blocked] {
        lassign $range block_low block_high
        if {$block_low > $start} {
            lappend spans [list $start [expr {min($block_low, $high)}]]
        }
        set start [expr {max($start, $block_high)}]
    }
    if {$start < $high} {
        lappend spans [list $start $high]
    }

    # Via groups that can join
    set joined {}
    dict for {place pieces} $groups {
        set in_span 0
        foreach span $spans {
            if {$place > [lindex $span 0] && $place < [lindex $span 1]} { set in_span 1 }
        }
        if {!$in_span} continue
        set new_boxes {}
        set vias {}
        set items {}
        foreach piece $pieces {
            lassign $piece kind object x y piece_box
            if {$kind eq "via"} {
                lassign [shifted [list $x $y $x $y] $shift] nx ny
                lappend vias [list $object $nx $ny]
                lappend items [list via $object $nx $ny]
                lappend new_boxes {*}[via_boxes $object $nx $ny]
            } else {
                set moved [shifted $piece_box $shift]
                lappend items [list box $object {*}$moved]
                lappend new_boxes [list [$object getName] {*}$moved]
            }
        }
        set ok 1
        set low_group {}
        set high_group {}
        foreach new_box $new_boxes {
            lassign $new_box layer bx1 by1 bx2 by2
            if {![joins_net $layer $net_name $bx1 $by1 $bx2 $by2] && ![is_clear $layer $net_name $bx1 $by1 $bx2 $by2]} {
                set ok 0
                break
            }
            lassign [along [lrange $new_box 1 end]] box_low box_high
            if {$low_group eq "" || $box_low < $low_group} { set low_group $box_low }
            if {$high_group eq "" || $box_high > $high_group} { set high_group $box_high }
        }
        if {!$ok} continue

        # Each via's metal must meet its own net's metal, the copied strap or
        # another shape of the group
        set direction {}
        foreach via_item $vias {
            lassign $via_item via nx ny
            foreach via_box [via_boxes $via $nx $ny] {
                lassign $via_box layer bx1 by1 bx2 by2
                set tech_layer [$tech findLayer $layer]
                if {[$tech_layer getType] ne "ROUTING"} continue
                set level [$tech_layer getRoutingLevel]
                if {$level > $strap_level} { lappend direction up }
                if {$level < $strap_level} { lappend direction down }
                if {$layer eq $strap_layer_name} continue
                set met [joins_net $layer $net_name $bx1 $by1 $bx2 $by2]
                foreach other $new_boxes {
                    if {$met} break
                    lassign $other other_layer ox1 oy1 ox2 oy2
                    if {$other_layer eq $layer && $other ne $via_box && $ox1 < $bx2 && $ox2 > $bx1 && $oy1 < $by2 && $oy2 > $by1} {
                        set met 1
                    }
                }
                if {!$met} { set ok 0 }
            }
        }
        if {!$ok} continue
        lappend joined [list $low_group $high_group [lsort -unique $direction] $items $new_boxes]
    }

    # Spans that join a layer below and the layer above
    set kept {}
    set score 0
    foreach span $spans {
        lassign $span span_low span_high
        set inside {}
        foreach group $joined {
            lassign $group group_low group_high
            if {$group_low >= $span_low && $group_high <= $span_high} {
                lappend inside $group
            }
        }
        set directions [lsort -unique [concat {*}[lmap group $inside {lindex $group 2}]]]
        if {"up" ni $directions || "down" ni $directions} continue
        set first [tcl::mathfunc::min {*}[lmap group $inside {lindex $group 0}]]
        set last  [tcl::mathfunc::max {*}[lmap group $inside {lindex $group 1}]]
        lassign $box x1 y1 x2 y2
        if {$vertical} {
            lassign [list $first $last] y1 y2
        } else {
            lassign [list $first $last] x1 x2
        }
        lappend kept [list [list $x1 $y1 $x2 $y2] $inside]
        incr score [llength $inside]
    }
    return [list $score $kept]
}

set pitch [dict get $strap pitch]
set track [expr {round([$strap_layer getPitch] * $strap_track_step)}]
set lowest [expr {$strap_width + [clearance $strap_layer_name]}]
set shifts {}
for {set k 0} {$strap_shift - $k * $track >= $lowest} {incr k} {
    lappend shifts [expr {$strap_shift - $k * $track}]
    if {$k > 0} {
        lappend shifts [expr {$strap_shift + $k * $track}]
    }
}

set windows [list {}]
if {[llength $strap_windows] > 0} {
    set windows [lmap window $strap_windows {lmap value $window {expr {round($value * $dbu)}}}]
}
set added {}
foreach item $source_straps {
    lassign $item net_name source groups
    foreach window $windows {
        set best {0 {}}
        foreach shift $shifts {
            set result [copy_strap $net_name $source $groups $shift $window]
            if {[lindex $result 0] > [lindex $best 0]} {
                set best $result
            }
        }
        foreach span [lindex $best 1] {
            lassign $span box inside
            add_shape $strap_layer_name $net_name {*}$box
            foreach group $inside {
                foreach new_box [lindex $group 4] {
                    add_shape [lindex $new_box 0] $net_name {*}[lrange $new_box 1 end]
                }
            }
            lappend added [list $net_name $box $inside]
        }
    }
}

# -----------------------------------------------------------------------------
# Shapes into the database
# -----------------------------------------------------------------------------
# The new straps of each net go into one special wire of their own, so that
# the copies can be told apart from the grid's straps.
set eco_wires [dict create]
set counts [dict create]
foreach item $added {
    lassign $item net_name box inside
    if {![dict exists $eco_wires $net_name]} {
        dict set eco_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    set swire [dict get $eco_wires $net_name]
    lassign $box x1 y1 x2 y2
    odb::dbSBox_create $swire $strap_layer $x1 $y1 $x2 $y2 STRIPE
    dict incr counts "$net_name straps"
    dict incr counts "$net_name strap um" [expr {($vertical ? $y2 - $y1 : $x2 - $x1) / $dbu}]
    foreach group $inside {
        foreach shape_item [lindex $group 3] {
            if {[lindex $shape_item 0] eq "via"} {
                lassign $shape_item kind via x y
                odb::dbSBox_create $swire $via $x $y STRIPE
                dict incr counts "$net_name via [$via getName]"
            } else {
                lassign $shape_item kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
                dict incr counts "$net_name pad [$layer getName]"
            }
        }
    }
}

