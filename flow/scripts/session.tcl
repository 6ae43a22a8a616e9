# -----------------------------------------------------------------------------
# session.tcl  Common setup of the OpenROAD stage sessions
# -----------------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/kit.tcl
source $::env(SETTINGS)

set out_dir     $::env(OUT_DIR)
set reports_dir $out_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

# Lists that the top adds for its hardened partitions
proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat [stdcell_lefs] [sram_lefs] [env_list BLOCK_LEFS]] {
        read_lef $lef
    }
}

proc read_timing_views {{corners {slow fast}}} {
    suppress_message STA 1212
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [stdcell_libs $corner] [sram_libs] [env_list BLOCK_LIBS_[string toupper $corner]]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire parasitics, excluded cells and routing layers need a linked design.
proc prepare_design {} {
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
        set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
        set_global_routing_layer_adjustment [join $::signal_layers -] $::routing_adjustment
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup repair rebuffers a net again after each pass, and can leave a string
# of buffers, each driving the next alone, on a critical path (four of them
# after the top's tree in top_t19, 74 ps). Such strings are taken out, and
# the caller repairs once more.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$sinks == 1 && $driver ne "" && [string match rebuffer* [$driver getName]]
            && [string match BUF* [[$driver getMaster] getName]]} {
            lappend chained [$inst getName]
        }
    }
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
    puts "repair: [llength $chained] chained buffers removed"
    return [llength $chained]
}

# -----------------------------------------------------------------------------
# Stage databases
# -----------------------------------------------------------------------------
proc open_netlist {netlist} {
    read_physical_views
    read_timing_views
    read_verilog $netlist
    link_design $::design
    prepare_design
}

proc open_stage {name {corners {slow fast}}} {
    read_timing_views $corners
    read_db $::out_dir/$name.odb
    prepare_design
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb.tmp
    file rename -force $::out_dir/$name.odb.tmp $::out_dir/$name.odb
}

# Constraints take ideal clocks until the clock tree is built.
proc read_constraints {{clock_tree_built 0}} {
    set ::clock_tree_built $clock_tree_built
    read_sdc $::env(SDC)
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_timing_summary {tag} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set setup_wns [expr {min(0.0, [sta::worst_slack_scene $slow max]) * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
    set hold_fast [expr {[sta::worst_slack_scene $fast min] * 1e12}]
    set summary [format "setup WNS %.1f ps, TNS %.1f ps at slow; hold worst %.1f ps at fast" \
        $setup_wns $setup_tns $hold_fast]

    set file $::reports_dir/$tag.timing.txt
    utl::redirectFileBegin $file
    puts "$tag: $summary"
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
    utl::redirectFileEnd
    puts "timing $tag: $summary"
}

# Cells by threshold flavour and by unit, physical cells left out
proc report_cells {tag} {
    set counts [dict create]
    set units [dict create]
    set total 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
            continue
        }
        set name [$master getName]
        set flavour other
        foreach {vt tag_} $::vt_tags {
            if {[string match *_ASAP7_75t_$tag_ $name]} { set flavour $vt }
        }
        dict incr counts $flavour
        set unit [lindex [split [$inst getName] /] 0]
        if {$unit eq [$inst getName]} { set unit (top) }
        dict incr units $unit
        incr total
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set file $::reports_dir/$tag.cells.txt
    set handle [open $file w]
    puts $handle [format "%-24s %8d" "cells" $total]
    puts $handle [format "%-24s %8.1f um2" "area" $area]
    foreach vt $::vt_order {
        set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
        puts $handle [format "%-24s %8d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    }
    foreach unit [lsort [dict keys $units]] {
        puts $handle [format "%-24s %8d" $unit [dict get $units $unit]]
    }
    close $handle
    puts "cells $tag: $total cells, [format %.1f $area] um2"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Spreads pins evenly along part of one die edge in the order given, taking
# the layers in turn, each pin 0.4 um long on its layer's nearest track.
proc place_pin_row {names side low high layers} {
    set count [llength $names]
    if {$count == 0} return
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set step  [expr {($high - $low) / double($count)}]
    set inset [expr {0.2 * $dbu}]
    set index 0
    foreach name $names {
        set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
        set along [expr {$low + ($index + 0.5) * $step}]
        if {$side in {bottom top}} {
            set grid [$block findTrackGrid $layer]
            set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
            set pitch  [expr {[$layer getPitchX] / double($dbu)}]
            set x [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
            set y [expr {($side eq "bottom" ? [$die yMin] + $inset : [$die yMax] - $inset) / double($dbu)}]
            set size [list [expr {[$layer getWidth] / double($dbu)}] 0.400]
        } else {
            set grid [$block findTrackGrid $layer]
            set origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
            set pitch  [expr {[$layer getPitchY] / double($dbu)}]
            set y [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
            set x [expr {($side eq "left" ? [$die xMin] + $inset : [$die xMax] - $inset) / double($dbu)}]
            set size [list 0.400 [expr {[$layer getWidth] / double($dbu)}]]
        }
        place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size $size
        incr index
    }
}
