# -----------------------------------------------------------------------------
# macro_place.tcl  SRAM placement, keep-outs and tap cells
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage floorplan
read_constraints
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Macros that a port feeds, through up to three register stages
proc macros_fed_by {port} {
    set frontier [get_ports $port]
    set found {}
    for {set stage 0} {$stage < 3 && [llength $frontier] > 0} {incr stage} {
        set next {}
        foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
            set inst [get_cells -of_objects $pin]
            if {$inst eq ""} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock]} {
                lappend found $db_inst
            } else {
                lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

# Every fakeram pin is an M4 bar, on the M4 tracks when the SRAM's origin
# is on a multiple of the M4 pitch, so the origin is rounded down to one.
set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]

proc place_sram {inst x y orientation} {
    set y [expr {floor($y / $::pin_pitch + 1e-6) * $::pin_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    report_macro $inst $orientation
}

proc report_macro {inst orientation} {
    set box [$inst getBBox]
    puts [format "macro %-28s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] $orientation \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# -----------------------------------------------------------------------------
# Partition: data SRAMs on the flanks, tag SRAMs at the north centre
# -----------------------------------------------------------------------------
# The data SRAM that the low bit of the first flank bus reaches goes west and
# is mirrored, so that its pins face the middle; the other stands east
# upright. The tag SRAMs stand back to back with their pins facing away from
# each other, so that each way's lookup logic has its own side.
proc place_partition_macros {} {
    global core_x0 core_y0 core_x1 core_y1
    global data_sram_master tag_sram_master flank_buses tag_sram_gap

    set data_srams [macros_of $data_sram_master]
    if {[llength $data_srams] != 2} {
        utl::error FLW 110 "expected two $data_sram_master, found [llength $data_srams]"
    }
    set flank_bus  [lindex $flank_buses 0]
    set bus_width  [llength [get_ports $flank_bus\[*\]]]
    set west_fed   [macros_fed_by $flank_bus\[0\]]
    set east_fed   [macros_fed_by $flank_bus\[[expr {$bus_width - 1}]\]]
    set west_data  [lindex $data_srams 0]
    set east_data  [lindex $data_srams 1]
    foreach sram $data_srams {
        if {$sram in $west_fed && $sram ni $east_fed} { set west_data $sram }
        if {$sram in $east_fed && $sram ni $west_fed} { set east_data $sram }
    }
    if {$west_data eq $east_data} {
        utl::error FLW 111 "$flank_bus does not separate the data SRAMs"
    }

    lassign [master_size $west_data] data_width data_height
    place_sram $west_data $core_x0 [expr {$core_y1 - $data_height}] MY
    place_sram $east_data [expr {$core_x1 - $data_width}] [expr {$core_y1 - $data_height}] R0

    set tag_srams [macros_of $tag_sram_master]
    if {[llength $tag_srams] != 2} {
        utl::error FLW 112 "expected two $tag_sram_master, found [llength $tag_srams]"
    }
    lassign [master_size [lindex $tag_srams 0]] tag_width tag_height
    set middle [expr {($core_x0 + $core_x1) / 2.0}]
    place_sram [lindex $tag_srams 0] [expr {$middle - $tag_sram_gap / 2.0 - $tag_width}] [expr {$core_y1 - $tag_height}] R0
    place_sram [lindex $tag_srams 1] [expr {$middle + $tag_sram_gap / 2.0}] [expr {$core_y1 - $tag_height}] MY
}

# -----------------------------------------------------------------------------
# Top: partitions along the north edge, pool SRAMs in the spine
# -----------------------------------------------------------------------------
# All four partitions stand upright, so that one abstract serves them. Each
# is placed on a multiple of the M3 and M5 pitches, which keeps its pins on
# the top's tracks. The channels between them lose their rows, because they
# carry only the ring and power, except the middle one under the L1 pins:
# it is l1_channel wide and keeps its rows for l1_row_depth from the north,
# where the L1 ports' buffers stand at their pins.
proc place_top_macros {} {
    global core_x0 core_y0 core_x1 core_y1 dbu block
    global block_master block_channel l1_channel l1_row_depth
    global pool_sram_master pool_sram_gap macro_halo

    set blocks [macros_of $block_master]
    if {[llength $blocks] == 0} {
        utl::error FLW 113 "no $block_master found"
    }
    lassign [master_size [lindex $blocks 0]] block_width block_height
    set widths [lrepeat [expr {[llength $blocks] - 1}] $block_channel]
    set l1_index [expr {[llength $blocks] / 2 - 1}]
    lset widths $l1_index $l1_channel
    set row_width [expr {[llength $blocks] * $block_width + [tcl::mathop::+ {*}$widths]}]
    set x [expr {($core_x0 + $core_x1 - $row_width) / 2.0}]
    set y [expr {floor(($core_y1 - $block_height) / $::pin_pitch + 1e-6) * $::pin_pitch}]
    set step 0.144
    set previous {}
    set channels {}
    foreach inst $blocks width [concat $widths 0] {
        set snapped [expr {round($x / $step) * $step}]
        place_macro -macro_name [$inst getName] -location [list $snapped $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        report_macro $inst R0
        if {$previous ne ""} {
            set kept_from [[$inst getBBox] yMax]
            if {[llength $channels] / 4 == $l1_index} {
                set kept_from [expr {$kept_from - round($l1_row_depth * $dbu)}]
            }
            lappend channels [[$previous getBBox] xMax] [[$inst getBBox] xMin] [[$inst getBBox] yMin] $kept_from
            puts [format "macro channel %.3f um wide at x = %.3f um" \
                [expr {([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / double($dbu)}] \
                [expr {[[$previous getBBox] xMax] / double($dbu)}]]
        }
        set previous $inst
        set x [expr {$x + $block_width + $width}]
    }

    set pool_srams [macros_of $pool_sram_master]
    if {[llength $pool_srams] != 2} {
        utl::error FLW 114 "expected two $pool_sram_master, found [llength $pool_srams]"
    }
    lassign [master_size [lindex $pool_srams 0]] pool_width pool_height
    set middle [expr {($core_x0 + $core_x1) / 2.0}]
    set spine_middle [expr {($core_y0 + $y - $macro_halo) / 2.0}]
    set pool_y [expr {$spine_middle - $pool_height / 2.0}]
    place_sram [lindex $pool_srams 0] [expr {$middle - $pool_sram_gap / 2.0 - $pool_width}] $pool_y R0
    place_sram [lindex $pool_srams 1] [expr {$middle + $pool_sram_gap / 2.0}] $pool_y MY

    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    set channel_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach {channel_x0 channel_x1 channel_y0 kept_from} $channels {
            if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0
                && [$box yMin] < $kept_from} {
                lappend channel_rows $row
                break
            }
        }
    }
    foreach row $channel_rows {
        odb::dbRow_destroy $row
    }
    puts "macro channels: [llength $channel_rows] rows removed"
}

place_${floorplan_kind}_macros

# -----------------------------------------------------------------------------
# Keep-outs and taps
# -----------------------------------------------------------------------------
# Rows are cut back by the halo around every macro, which keeps standard
# cells off the SRAM edges.
tapcell \
    -distance       $tap_distance \
    -tapcell_master [cell_name TAPCELL] \
    -endcap_master  [cell_name TAPCELL] \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage macro
