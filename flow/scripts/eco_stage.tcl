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

# Rounds: a repair session, then routing attempts, each in a session of its
# own. eco_route.tcl writes whether another round follows.
proc route_attempts {} {
    global env attempts
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set env(ECO_ATTEMPT) $attempt
        set before [llength [added_nets]]
        if {[session eco_route.tcl]} {
            puts "eco: round $env(ECO_ROUND) routed in attempt $attempt of $attempts, [llength [added_nets]] nets added"
            return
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
}

for {set round 1} {1} {incr round} {
    set env(ECO_ROUND) $round
    file delete $reports_dir/eco.round.txt
    if {![session eco.tcl]} {
        puts "eco: round $round repair session FAILED"
        exit 1
    }
    route_attempts
    if {![file exists $reports_dir/eco.round.txt]} {
        puts "eco: round $round wrote no eco.round.txt"
        exit 1
    }
    set handle [open $reports_dir/eco.round.txt r]
    set result [string trim [read $handle]]
    close $handle
    if {![regexp {^round \d+ setup \S+ hold \S+ again ([01])$} $result -> again]} {
        puts "eco: unreadable round result '$result'"
        exit 1
    }
    if {!$again} {
        exit 0
    }
}
