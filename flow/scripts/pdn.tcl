# -----------------------------------------------------------------------------
# pdn.tcl  Power grid
# -----------------------------------------------------------------------------
source [file dirname [info script]]/session.tcl

open_stage pins

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Via arrays between wide straps, with the cut pitch that the kit's rules
# need above M5
proc connect_layers {grid pairs} {
    foreach pair $pairs {
        lassign $pair lower upper cut_pitch
        if {$cut_pitch eq ""} {
            add_pdn_connect -grid $grid -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [list $cut_pitch $cut_pitch]
        }
    }
}

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
dict for {layer strap} $grid_straps {
    add_pdn_stripe -grid core -layer $layer \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset] \
        -extend_to_core_ring
}
connect_layers core $grid_connects

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set srams {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] in $sram_masters} {
        lappend srams [$master getName]
    } else {
        lappend blocks [$master getName]
    }
}

if {[llength $srams] > 0} {
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $srams] \
        -halo [lrepeat 4 $macro_halo]
    connect_layers srams $sram_connects
}
if {[llength $blocks] > 0} {
    define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [lsort -unique $blocks] \
        -halo [lrepeat 4 0]
    connect_layers blocks $block_connects
}

pdngen

# -----------------------------------------------------------------------------
# Reserved straps
# -----------------------------------------------------------------------------
# Where the level names windows (reserved_strap_windows), each grid strap of
# reserved_strap_layer that crosses one is copied into it at half the grid's
# pitch, with its via stacks, ahead of placement and routing, so that the
# supply there does not rest on the tracks that routing leaves free.
if {[info exists reserved_strap_windows] && [llength $reserved_strap_windows] > 0} {
    set strap_layer_name $reserved_strap_layer
    set strap_nets       {VDD VSS}
    set strap_track_step 1
    set strap_clearance  $supply_strap_clearance
    set strap_windows    $reserved_strap_windows
    source [file dirname [info script]]/supply_straps.tcl

    set handle [open $reports_dir/pdn_straps.txt w]
    puts $handle "Supply straps reserved on $reserved_strap_layer in [llength $reserved_strap_windows] windows"
    dict for {key value} $counts {
        puts $handle [format "%-32s %s" $key [expr {[string match "*um" $key] ? [format %.1f $value] : $value}]]
    }
    close $handle
    puts [exec cat $reports_dir/pdn_straps.txt]
    if {[llength $added] == 0} {
        utl::error FLW 903 "no strap of $reserved_strap_layer could be reserved"
    }
}
save_stage pdn
