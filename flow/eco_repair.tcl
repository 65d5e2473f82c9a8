# setup repair of the ECO stage, the repair round and the last fix (flow/eco.tcl, flow/eco_round.tcl,
# flow/eco_fix.tcl)
#
# On r29 the last fix's setup repair stopped with RSZ-0074: rebuffering builds its tree from the
# global route, and the route loaded for u_tracker.g_entry[9].atomic's output reached one of its
# three pins; on r34 the ECO stage stopped so on u_tracker.g_entry[27].atomic's output. Where
# the repair stops so, it runs again without rebuffering (sizing, pin swaps, cloning and load
# splitting), and says so in the log.
proc eco_repair_setup {prefix args} {
    if {[catch {repair_timing -setup {*}$args} message]} {
        if {![string match *RSZ-0074* $message] && ![string match {*Failed to build tree from global routes*} $message]} {
            error $message
        }
        puts "$prefix: the setup repair stopped ($message); again without rebuffering"
        repair_timing -setup {*}$args -skip_buffering
    }
}
