# -----------------------------------------------------------------------------
# eco_stage.tcl  Repair session and routing attempts of the ECO
# -----------------------------------------------------------------------------
set script_dir  [file dirname [info script]]
set reports_dir $env(OUT_DIR)/reports
set attempts    $env(ECO_ROUTE_ATTEMPTS)
set added_file  $reports_dir/eco.added_nets.txt
fconfigure stdout -buffering line

if {![string is integer -strict $attempts] || $attempts < 1} {
    puts "eco: ECO_ROUTE_ATTEMPTS must be a whole number from 1, not '$attempts'"
    exit 1
}

# One OpenROAD session, its output in the stage's log; true if it passed
proc session {script} {
    global env script_dir
    set command [list {*}$env(OPENROAD) -no_init -no_splash -threads $env(THREADS) \
        -exit [file join $script_dir $script]]
    return [expr {![catch {exec {*}$command >@ stdout 2>@ stderr}]}]
}

proc added_nets {} {
    set handle [open $::added_file r]
    set records {}
    foreach line [split [read $handle] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lappend records $line
        }
    }
    close $handle
    return $records
}

# Added nets of this build only
file mkdir $reports_dir
set handle [open $added_file w]
puts $handle "# attempt net pin"
close $handle

# Repair
if {![session eco.tcl]} {
    puts "eco: repair session FAILED"
    exit 1
}

# Routing attempts
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set env(ECO_ATTEMPT) $attempt
    set before [llength [added_nets]]
    if {[session eco_route.tcl]} {
        puts "eco: routed in attempt $attempt of $attempts, [llength [added_nets]] nets added"
        exit 0
    }
    set records [added_nets]
    if {[llength $records] == $before} {
        puts "eco: attempt $attempt of $attempts FAILED"
        exit 1
    }
    lassign [lindex $records end] stopped net pin
    puts "eco: attempt $attempt of $attempts stopped at $pin, net $net added"
}
puts "eco: FAILED, detailed routing stopped at a pin in each of $attempts attempts,\
    nets added: [join [lmap record [added_nets] {lindex $record 1}] {, }]"
exit 1
