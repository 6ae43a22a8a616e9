# -----------------------------------------------------------------------------
# abstract.tcl  Partition LEF and timing views for the top
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

set stage $::env(STAGE)
set view  $::env(VIEW)

# -----------------------------------------------------------------------------
# Physical abstract
# -----------------------------------------------------------------------------
# The obstruction of each routing and cut layer is widened to the whole
# outline, and the implant layers' are dropped. The bloated boxes otherwise
# grow as cells are placed and filled, and the abstract of the power grid
# stage would differ from the routed partition's by a strip along one edge.
proc write_lef_view {stage} {
    read_db $::out_dir/$stage.odb
    set file $::out_dir/$::design.lef.tmp
    write_abstract_lef -bloat_occupied_layers $file

    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]
        || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        utl::error FLW 703 "$file: no SIZE or OBS section"
    }
    set outline {}
    foreach layer [regexp -all -inline {LAYER \S+ ;} $obstructions] {
        if {[regexp {LAYER (M|V)[0-9]+ ;} $layer]} {
            append outline "\n    $layer\n     RECT  0 0 $width $height ;"
        }
    }
    if {$outline eq {}} {
        utl::error FLW 704 "$file: no routing layer in OBS"
    }
    set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS$outline\n  END\n"] $text]
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle

    file rename -force $file $::out_dir/$::design.lef
    puts "abstract: $::out_dir/$::design.lef from $stage"
}

# -----------------------------------------------------------------------------
# Slew limit of the pins
# -----------------------------------------------------------------------------
# The timing model carries no slew limit, so the top's repair and the
# sign-off's slew check passed long nets into the partition's pins unbuffered:
# in top_t21, 1.435 ns of slew at u_bank3/req_node[4], where the model's setup
# arc, read far outside its table, gave +83.3 ps and flat timing -121.3 ps.
# Each input pin of the partition drives the corner's cells, so the view
# gives it the smallest default_max_transition of their libraries, which
# every one of their pins carries.
proc library_slew_limit {corner} {
    set limit {}
    foreach lib [stdcell_libs $corner] {
        set handle [open $lib rb]
        if {[string match *.gz $lib]} {
            zlib push gunzip $handle
        }
        set head [read $handle 20000]
        close $handle
        if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $head -> unit]
            || ![regexp {default_max_transition\s*:\s*([0-9.]+)} $head -> value]} {
            utl::error FLW 700 "$lib: no time_unit or default_max_transition in its header"
        }
        set ps [expr {$unit eq "ns" ? $value * 1000.0 : double($value)}]
        if {$limit eq {} || $ps < $limit} {
            set limit $ps
        }
    }
    return $limit
}

# The limit, in ps, goes into every input pin of the model, in the model's
# time unit. The library's default alone does not reach input pins in sta.
proc add_slew_limit {file limit_ps} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"\s*;} $text -> unit]} {
        utl::error FLW 701 "$file: no time_unit"
    }
    set value [expr {$unit eq "ns" ? $limit_ps / 1000.0 : $limit_ps}]
    set count [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : [format %g $value];" text]
    if {$count == 0} {
        utl::error FLW 702 "$file: no input pin"
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    puts "abstract: slew limit of [format %g $limit_ps] ps on $count input pins"
}

# -----------------------------------------------------------------------------
# Timing view of one corner
# -----------------------------------------------------------------------------
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. The clock ports' driving cell is left out, because the
# model would count its delay into every arc; the top drives the pins itself.
proc write_timing_view {stage corner} {
    open_stage $stage [list $corner]

    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {
        set skipped $::clock_ports
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend skipped [get_full_name $source]
            }
        }
        set objects {}
        foreach object [lindex $args end] {
            if {[get_full_name $object] ni $skipped} {
                lappend objects $object
            }
        }
        if {[llength $objects] > 0} {
            sdc_set_driving_cell {*}[lrange $args 0 end-1] $objects
        }
    }
    read_constraints [expr {$stage ne "place"}]
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell

    if {$stage in {final ir_eco}} {
        read_spef $::out_dir/$stage.spef
    } else {
        estimate_parasitics -placement
    }
    set_clock_latency -source 0 [all_clocks]
    set name [expr {$stage eq "final" ? "${::design}_$corner" : "${::design}_${stage}_$corner"}]
    write_timing_model -library_name $name -cell_name $::design $::out_dir/$name.lib.tmp
    add_slew_limit $::out_dir/$name.lib.tmp [library_slew_limit $corner]
    file rename -force $::out_dir/$name.lib.tmp $::out_dir/$name.lib
    puts "abstract: $::out_dir/$name.lib from $stage"
}

if {$view eq "lef"} {
    write_lef_view $stage
} else {
    write_timing_view $stage $view
}
