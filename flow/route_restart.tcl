# detailed route of a routed database that restarts on pins without access points
#
# On r22's routed layout the router of the B0 change and of the ECO stage stopped with DRT-1231
# (a pin without an access point) at the end of its first pass, on the D pin of entry_dest[186]'s
# flop, whose net neither of them touches: the existing wire at the pin left it no access. The
# net of such a pin loses its wire, keeps its guides, and the stage runs again in a new session
# (the Makefile's route_stage), which reads the pins named so far from ROUTE_NO_ACCESS. On r34 the
# route was restarted inside the session instead, and both routes that did so stalled: the ECO
# stage's after two restarts at 729 markers for eleven passes, the repair round's after one at
# 5,292 over the whole die, while the routes without a restart converged.
#
# The clock tree's nets carry a non-default rule (double spacing). On r22's unchanged routed
# layout the router's first pass counted 1,985 violations, 1,937 of them at clock nets (M1 and M2
# metal spacing, 1,527 against VDD/VSS), and 47 with the rule taken off the 726 nets that had it
# (scripts/reroute_check.tcl); sign-off's DRC holds every net to the LEF's spacing. A route of a
# routed database therefore takes the rule off first: the clock wires that it keeps keep their
# double spacing, and the wires that it rips up come back at the LEF's spacing.

# every net with a non-default rule loses it; returns how many did
proc clear_nondefault_rules {tag} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "$tag: $cleared nets lose their non-default rule"
    return $cleared
}

# the net of the pin (instance/terminal, with the database's escapes or without) loses its wire
proc unroute_pin_net {tag pin_name} {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
        error "$tag: no instance and terminal in $pin_name"
    }
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "$tag: no instance for the pin without access point, $pin_name"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$tag: the pin without access point, $pin_name, has no net"
    }
    set net [$iterm getNet]
    if {[llength [$net getGuides]] == 0} {
        error "$tag: the net of the pin without access point, [$net getName], has no guides"
    }
    puts "$tag: $pin_name has no access point; [$net getName] loses its wire"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# detailed_route with the given arguments; the pins in known, and those that earlier sessions of
# the stage listed in ROUTE_NO_ACCESS, lose their nets' wires first. A pin that DRT-1231 names is
# added to that list, and the session ends with status 75 so that the stage runs again.
proc detailed_route_restarting {tag known max_restarts args} {
    if {![info exists ::env(ROUTE_NO_ACCESS)]} {
        error "$tag: ROUTE_NO_ACCESS names no file for pins without access points"
    }
    set list_file $::env(ROUTE_NO_ACCESS)
    set listed {}
    if {[file exists $list_file]} {
        set handle [open $list_file]
        set listed [split [string trim [read $handle]] "\n"]
        close $handle
    }
    foreach pin_name [concat $known $listed] {
        unroute_pin_net $tag $pin_name
    }
    set restarts [llength $listed]

    # the error's text names the pin in the log, not in the Tcl error ("DRT-1231" alone): the
    # router's output is read back through a tee
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return $restarts
    }
    set named [regexp -all -inline {Pin (\S+) does not have access point} "$output\n$message"]
    if {[llength $named] == 0} {
        error "$tag: detailed route stopped: $message"
    }
    set pin_name [lindex $named end]
    if {$pin_name in $listed || [incr restarts] > $max_restarts} {
        error "$tag: detailed route stopped after $restarts restarts: $message"
    }
    set handle [open $list_file a]
    puts $handle $pin_name
    close $handle
    puts "$tag: route restart $restarts in a new session, $pin_name has no access point"
    exit 75
}
