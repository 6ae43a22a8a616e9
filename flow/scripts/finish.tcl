# -----------------------------------------------------------------------------
# finish.tcl  Fill, extraction, final timing and hand-off files
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

if {![info exists finish_from]} {
    set finish_from route
}
open_stage $finish_from
read_constraints 1

# -----------------------------------------------------------------------------
# Fill and checks
# -----------------------------------------------------------------------------
# Fill cells must match the threshold implant of their neighbours, so every
# flavour's fill is offered.
set fillers {}
foreach filler $filler_cells {
    foreach vt $vt_order {
        lappend fillers [cell_name $filler $vt]
    }
}
filler_placement $fillers
global_connect

set violations [check_placement -verbose -report_file_name $reports_dir/finish.placement.txt]
if {$violations > 0} {
    utl::error FLW 700 "$violations placement violations"
}
check_antennas -report_file $reports_dir/finish.antenna.txt

# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------
# Written ahead of extraction, which rewrites every wire and drops the
# router's patch shapes: the bank saved after it had lost 55,575 of them.
write_verilog $out_dir/final.v
write_def $out_dir/final.def
save_stage final

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit's extraction rules have one corner, which serves both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef.tmp
file rename -force $out_dir/final.spef.tmp $out_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/final.spef
}

report_timing_summary final
report_cells final
# One corner at a time: with both loaded, the latency report takes its
# minimum from the fast corner and its maximum from the slow one.
utl::redirectFileBegin $reports_dir/final.clock.txt
foreach scene {slow fast} {
    puts "Corner $scene"
    report_clock_skew -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
}
utl::redirectFileEnd
utl::redirectFileBegin $reports_dir/final.checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns -digits 1
report_wns -digits 1
utl::redirectFileEnd
