# -----------------------------------------------------------------------------
# eco_route.tcl  Detailed routing and timing after the ECO's repair
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/extracted_parasitics.tcl

open_stage eco_repair {slow typical fast}
read_constraints 1
set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)

# -----------------------------------------------------------------------------
# Nets routed again from their guides
# -----------------------------------------------------------------------------
# A new router session can stop with DRT-1231 on a pin of a net that no
# repair touched, where the net's kept wire ends on a pin shape that crosses
# a gcell edge and every access point of the pin lies on the other side. A
# second run in the same session keeps the first one's partial wiring as
# shorts, so each attempt is a session of its own. The nets of eco_reroute_nets
# and those that stopped earlier attempts of this stage lose their wires here.
set added_file $reports_dir/eco.added_nets.txt
set names $eco_reroute_nets
set handle [open $added_file r]
foreach line [split [read $handle] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend names [lindex $line 1]
    }
}
close $handle

set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 800 "eco_reroute_nets: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: attempt $attempt, $rerouted named or added nets to route again from their guides"

# Where every net keeps its wire, the router is not started: a new router
# session goes over the whole level again even then (bank_r7: 19 minutes,
# the same passes and counts with 521 nets removed or none).
set skip_routing [expr {[design_is_routed] && $rerouted == 0}]
if {$skip_routing} {
    puts "eco: no net to route again, detailed routing skipped"
}

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
# A stop at a pin goes into the added nets with this attempt's number, and
# the stage's next attempt routes that net again. A net that stops the router
# once more after losing its wire fails the stage.
if {!$skip_routing} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $reports_dir/eco.drc.rpt \
            -output_maze $out_dir/eco.maze.log \
            -droute_end_iter $route_end_iteration \
            -drc_report_iter_step 10 \
            -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
            set net [[$block findITerm $pin] getNet]
            set name [$net getName]
            if {$name in $names} {
                utl::error FLW 806 "detailed routing stopped at $pin again, with $name routed from its guides"
            }
            set handle [open $added_file a]
            puts $handle [list $attempt $name $pin]
            close $handle
            utl::error FLW 802 "detailed routing stopped at $pin, net $name recorded for routing again"
        }
        utl::error FLW 803 "detailed routing failed: $message"
    }

    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
        utl::error FLW 804 "$violations detailed routing violations"
    }
}
if {![design_is_routed]} {
    utl::error FLW 805 "unrouted nets after detailed routing"
}

# -----------------------------------------------------------------------------
# Timing on the new wires
# -----------------------------------------------------------------------------
# The figures are read as the repair reads them (eco.tcl): three corners,
# and the port budgets' reference taken again on the extracted wires.
define_process_corner -ext_model_index 0 X
set parasitic_corners {slow typical fast}
read_extracted_parasitics eco
read_constraints 1
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco_round$round"}]
report_timing_summary $tag
report_cells $tag
utl::redirectFileBegin $reports_dir/eco.checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
save_stage eco

# -----------------------------------------------------------------------------
# Another round
# -----------------------------------------------------------------------------
# The repair reads new and changed nets from estimates, and their routed
# wires differ: bank_r16's repair left hold at 3.1 ps or more at FF, and its
# routed result read -0.6 ps behind a skew cell. Where the routed and
# extracted result misses setup or hold at any corner, the stage repairs it
# again from this database, up to eco_rounds rounds in all (default one).
set setup_worst 1e9
set hold_worst  1e9
foreach scene {slow typical fast} {
    set setup_worst [expr {min($setup_worst, [sta::worst_slack_scene [sta::find_scene $scene] max] * 1e12)}]
    set hold_worst  [expr {min($hold_worst,  [sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12)}]
}
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
set again [expr {$round < $rounds && ($setup_worst < 0 || $hold_worst < 0)}]
set handle [open $reports_dir/eco.round.txt w]
puts $handle [format "round %d setup %.2f hold %.2f again %d" $round $setup_worst $hold_worst $again]
close $handle
puts [format "eco: round %d of %d routed, setup worst %.1f ps, hold worst %.1f ps over the corners%s" \
    $round $rounds $setup_worst $hold_worst [expr {$again ? ", another round follows" : ""}]]
