# -----------------------------------------------------------------------------
# global_route.tcl  Global routing, congestion and repair on its parasitics
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage cts
read_constraints 1

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Options of the level's own, such as layer assignment by wire resistance
set route_options {}
if {[info exists global_route_options]} {
    set route_options $global_route_options
}

# Layers named in route_layer_adjustments keep that share of their tracks
# free here alone, since the placer would read it as congestion too.
if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The verbose report holds the track use of each layer.
utl::teeFileBegin $reports_dir/global_route.usage.txt
global_route {*}$route_options \
    -congestion_iterations 50 \
    -congestion_report_file $reports_dir/global_route.congestion.rpt \
    -verbose
utl::teeFileEnd

set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -global_routing
report_timing_summary global_route

# -----------------------------------------------------------------------------
# Repair on routed parasitics
# -----------------------------------------------------------------------------
# Repairs move cells, so the level is routed again after each of them, in
# whole: the incremental mode stopped once on the bank with an edge usage of
# 65535 (GRT-0228) at its end. Repair buffers on nets that cross a partition
# land over it and must move to the nearest free rows, further than the
# default search reaches, before the next repair legalizes its own cells.
proc legalize_and_route {tag} {
    if {[llength $::detail_displacement] > 0} {
        detailed_placement -max_displacement $::detail_displacement
    } else {
        detailed_placement
    }
    global_route {*}$::route_options \
        -congestion_iterations 50 \
        -congestion_report_file $::reports_dir/global_route.$tag.congestion.rpt
    estimate_parasitics -global_routing
}

# Slew and capacitance are repaired to slew_margin_pct and cap_margin_pct
# under the limits, where the level's settings name them: the estimate of
# global routing reads lower than the extracted routed wires.
set design_margins {}
if {[info exists slew_margin_pct] && $slew_margin_pct > 0} {
    lappend design_margins -slew_margin $slew_margin_pct
}
if {[info exists cap_margin_pct] && $cap_margin_pct > 0} {
    lappend design_margins -cap_margin $cap_margin_pct
}
repair_design {*}$design_margins
legalize_and_route design
repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
legalize_and_route setup
if {[remove_buffer_chains] > 0} {
    legalize_and_route chains
    repair_timing -setup -setup_margin $setup_margin_ps -skip_last_gasp
    legalize_and_route setup_again
}
# Hold is repaired route_hold_margin_ps over its target where the level's
# settings name that margin, else hold_margin_ps as after the tree. Hold
# repair takes the buffer with the most delay for its area, and that delay
# exceeds the setup slack of many port paths. Where route_hold_cells names a
# cell, hold repair here gets that cell alone, with its own setup margin and
# buffer share.
set hold_margin         $hold_margin_ps
set hold_setup_margin   $setup_margin_ps
set hold_buffer_share   $hold_buffer_percent
if {[info exists route_hold_margin_ps]} {
    set hold_margin $route_hold_margin_ps
}
if {[info exists route_hold_cells] && [llength $route_hold_cells] > 0} {
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use [get_lib_cells */[cell_name {*}$route_hold_cells]]
    set hold_setup_margin $route_hold_setup_margin_ps
    set hold_buffer_share $route_hold_buffer_percent
}
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_share
legalize_and_route repaired

# Where the level's settings ask for more hold passes, hold is repaired
# again on each new route, which takes back what legalizing the buffers and
# routing them lost.
if {[info exists route_hold_passes]} {
    for {set pass 2} {$pass <= $route_hold_passes} {incr pass} {
        repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin \
            -max_buffer_percent $hold_buffer_share
        legalize_and_route hold_$pass
    }
}

set violations [check_placement -verbose -report_file_name $reports_dir/global_route.placement.txt]
if {$violations > 0} {
    utl::error FLW 600 "$violations placement violations"
}

global_connect
report_timing_summary global_route_repaired
report_cells global_route
save_stage global_route
