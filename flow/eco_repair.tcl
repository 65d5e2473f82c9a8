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

# legalization of the repair's cells, with their nets estimated again at their legal places
#
# The resizer estimates each net that it changes from the places that it gives its cells, and
# detailed_placement then moves new and resized cells to legal sites beside locked neighbours. A
# move renews no estimate (OpenROAD's parasitic estimator follows new cells, resizes and
# connections, not moves), so the report after legalization read the nets of moved cells at
# their places before it. This proc locks every cell whose master, place and orientation are as
# in `before`, legalizes the rest, estimates again from placement each net on a cell that
# legalization moved, and reports how many moved and how far, so that the stage's report after
# the repair stands for the legal places. On the placed r36 database 300 upsized gates moved
# 0.09 um on average and 0.59 um at most.
proc eco_legalize {prefix block before} {
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [dict get $before $name] eq $state} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            dict set free $name [list $inst {*}[$inst getLocation]]
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set moved 0
    set farthest 0.0
    set total 0.0
    dict for {name entry} $free {
        lassign $entry inst x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
        if {$distance == 0} {
            continue
        }
        incr moved
        set total [expr {$total + $distance}]
        set farthest [expr {max($farthest, $distance)}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set sta_net [sta::find_net $name]
        if {$sta_net eq "" || $sta_net eq "NULL"} {
            error "$prefix: net $name of a moved cell is not in the timing network"
        }
        est::estimate_parasitic_net $sta_net
    }
    sta::delays_invalid
    puts [format "%s: legalization moved %d of %d new, resized or moved cells (%.2f um on average, %.2f um at most); %d nets estimated again at the legal places" \
        $prefix $moved [dict size $free] [expr {$moved > 0 ? $total / $moved : 0.0}] $farthest [dict size $nets]]
}
