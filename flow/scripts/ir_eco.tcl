# -----------------------------------------------------------------------------
# ir_eco.tcl  Supply straps on the spare tracks of a routed level
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage final
# The straps of the ir_eco_* settings, on the tracks that routing left free
set block [ord::get_db_block]
set strap_layer_name $ir_eco_layer
set strap_nets       $ir_eco_nets
set strap_track_step $ir_eco_track_step
set strap_clearance  $ir_eco_clearance
set strap_windows    {}
source [file dirname [info script]]/supply_straps.tcl

set handle [open $reports_dir/ir_eco.txt w]
puts $handle "Supply straps added on $ir_eco_layer between the grid's"
puts $handle [format "%-32s %d" "straps copied" [llength $source_straps]]
dict for {key value} $counts {
    puts $handle [format "%-32s %s" $key [expr {[string match "*um" $key] ? [format %.1f $value] : $value}]]
}
close $handle
puts [exec cat $reports_dir/ir_eco.txt]
if {[llength $added] == 0} {
    utl::error FLW 902 "no strap of $ir_eco_layer could be added"
}

# -----------------------------------------------------------------------------
# Database, parasitics and timing
# -----------------------------------------------------------------------------
# Written ahead of extraction, which rewrites the signal wires.
write_verilog $out_dir/ir_eco.v
write_def $out_dir/ir_eco.def
save_stage ir_eco

read_constraints 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/ir_eco.spef.tmp
file rename -force $out_dir/ir_eco.spef.tmp $out_dir/ir_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/ir_eco.spef
}
report_timing_summary ir_eco
utl::redirectFileBegin $reports_dir/ir_eco.clock.txt
foreach scene {slow fast} {
    puts "Corner $scene"
    report_clock_skew -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
}
utl::redirectFileEnd
