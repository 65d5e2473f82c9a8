# wide clock leaves
# The tree builder clusters sinks to 40 um, but the sinks left over at the end of its clustering
# can land on one leaf buffer from across the core: on r14 and r15 two leaves of 24 flops spanned
# 131 and 141 um (tracker, issue and reply flops with two groups of spare flops), and their pins
# read 86 ps of clock slew at TT against the limit of 60, and on r15's final layout a gated
# tracker leaf of 95 um read 253 ps at its one far flop. A leaf whose sinks span more than max_span
# um (80 in the flow, twice the tree builder's cluster diameter) is cut into groups whose members
# lie within link um of one another; the largest group keeps the leaf buffer, moved to its centre,
# and each other group gets a buffer of its own at its centre, fed from the leaf buffer's input
# net, so that every sink keeps its tree depth.
# On an ungated tree, a group of spare flops alone, or of four sinks or fewer, joins the nearest
# ungated leaf of the same clock at the same depth that clocks functional flops instead; a gated
# leaf keeps all of its sinks behind its gate. Spare flops must sit on the leaves that the logic
# uses (r15 gave 12 of them leaves of their own), a gated leaf would clock a spare only when its
# gate opens, and on r15 a buffer of its own at the core's edge clocked two host reply registers
# 74 ps after the mean at SS, over the port register skew limit.
# With all_leaves (the clock tree and ECO stages) leaves of two sinks or more are split, not only
# those of more than eight, and the split leaves the tree builder's dummy loads (clkload*, some of them buffers) on
# the leaf buffer: on r17b three flops of a tracker clock gate's copy, up to 62 um from their
# leaf buffer, read 168.7 ps of clock slew at TT.
# split_wide_leaves returns the nets whose pins changed or moved.

# the clock port that feeds a net through buffers alone, with the number of those buffers, as
# PORT/DEPTH, or "" behind a clock gate; the register tree hangs behind delay buffers, so a leaf
# of the clock gates' tree at the same port has another depth
proc ungated_root {net} {
    set depth 0
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [expr {[$port getIoType] eq "INPUT" ? "[$port getName]/$depth" : ""}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        incr depth
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc split_wide_leaves {prefix max_span link {all_leaves 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set small_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set large_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set touched {}
    set index 0
    set leaves {}
    set functional_leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {$all_leaves && [string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        if {!$leaf} {
            continue
        }
        set functional 0
        foreach sink $sinks {
            if {![string match spare_* [[[lindex $sink 0] getInst] getName]]} {
                set functional 1
                break
            }
        }
        set root [ungated_root $net]
        if {$functional && $root ne ""} {
            lassign [[$driver getInst] getLocation] x y
            lappend functional_leaves [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $root]
        }
        if {[llength $sinks] <= ($all_leaves ? 1 : 8)} {
            continue
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $max_span} {
            lappend leaves [list $net $driver $sinks $span $root]
        }
    }
    foreach leaf $leaves {
        lassign $leaf net driver sinks span root
        # single-linkage groups
        set count [llength $sinks]
        set group [lrepeat $count -1]
        set groups 0
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $group $i] >= 0} {
                continue
            }
            lset group $i $groups
            set queue [list $i]
            while {[llength $queue] > 0} {
                set j [lindex $queue 0]
                set queue [lrange $queue 1 end]
                lassign [lindex $sinks $j] pin_j x_j y_j
                for {set k 0} {$k < $count} {incr k} {
                    if {[lindex $group $k] >= 0} {
                        continue
                    }
                    lassign [lindex $sinks $k] pin_k x_k y_k
                    if {abs($x_j - $x_k) + abs($y_j - $y_k) <= $link} {
                        lset group $k $groups
                        lappend queue $k
                    }
                }
            }
            incr groups
        }
        if {$groups < 2} {
            puts [format "leaf split: %s spans %.1f um in one group, left as it is" [$net getName] $span]
            continue
        }
        set members [lrepeat $groups {}]
        for {set i 0} {$i < $count} {incr i} {
            set g [lindex $group $i]
            lset members $g [concat [lindex $members $g] [list [lindex $sinks $i]]]
        }
        set largest 0
        for {set g 1} {$g < $groups} {incr g} {
            if {[llength [lindex $members $g]] > [llength [lindex $members $largest]]} {
                set largest $g
            }
        }
        set leaf_buffer [$driver getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        dict set touched [$net getName] $net
        dict set touched [$parent getName] $parent
        set sizes {}
        for {set g 0} {$g < $groups} {incr g} {
            set group_sinks [lindex $members $g]
            set centre_x [expr {round([tcl::mathop::+ {*}[lmap sink $group_sinks {lindex $sink 1}]] /
                [llength $group_sinks] * $dbu)}]
            set centre_y [expr {round([tcl::mathop::+ {*}[lmap sink $group_sinks {lindex $sink 2}]] /
                [llength $group_sinks] * $dbu)}]
            lappend sizes [llength $group_sinks]
            if {$g == $largest} {
                $leaf_buffer setLocation $centre_x $centre_y
                $leaf_buffer setPlacementStatus PLACED
                continue
            }
            set spares_only 1
            foreach sink $group_sinks {
                if {![string match spare_* [[[lindex $sink 0] getInst] getName]]} {
                    set spares_only 0
                }
            }
            # only a leaf of an ungated tree gives sinks away, and only to a leaf of the same clock
            if {$root ne "" && ($spares_only || [llength $group_sinks] <= 4)} {
                set nearest ""
                foreach candidate $functional_leaves {
                    lassign $candidate other x y other_root
                    if {$other eq $net || $other_root ne $root} {
                        continue
                    }
                    set distance [expr {abs($x - double($centre_x) / $dbu) + abs($y - double($centre_y) / $dbu)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                        set nearest [list $other $distance]
                    }
                }
                if {$nearest ne ""} {
                    set other [lindex $nearest 0]
                    foreach sink $group_sinks {
                        set iterm [lindex $sink 0]
                        $iterm disconnect
                        $iterm connect $other
                    }
                    dict set touched [$other getName] $other
                    lset sizes end "[lindex $sizes end] joined to [$other getName]"
                    continue
                }
            }
            set master [expr {[llength $group_sinks] > 12 ? $large_buffer : $small_buffer}]
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
            set group_net [odb::dbNet_create $block "${prefix}_clock_$index"]
            $group_net setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $group_net
            foreach sink $group_sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            $buffer setLocation $centre_x $centre_y
            $buffer setPlacementStatus PLACED
            dict set touched [$group_net getName] $group_net
            incr index
        }
        puts [format "leaf split: %s spanned %.1f um, %d sinks in groups of %s" [$net getName] $span \
            $count [join $sizes /]]
    }
    puts "leaf split: [llength $leaves] wide leaves, $index buffers added"
    return $touched
}

# spare flops and small groups on leaves of their own
# A leaf buffer that clocks spare flops alone (r15's first leaf split left 12 spare flops so), or
# that an earlier leaf split gave four sinks or fewer (on r15 the two host reply data registers
# 241 and 243 at the core's edge, 74 to 79 ps after the mean at SS), gives its sinks to the
# nearest ungated leaf of the same clock at the same depth that clocks functional flops, and is
# removed. join_spare_leaves returns the nets whose pins changed.
proc join_spare_leaves {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set functional_leaves {}
    set spare_leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks {}
        set leaf 1
        set functional 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set leaf 0
                break
            }
            if {![string match spare_* [$inst getName]]} {
                set functional 1
            }
            lappend sinks $iterm
        }
        set root [ungated_root $net]
        if {!$leaf || [llength $sinks] == 0 || $root eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set entry [list $net $driver $sinks [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $root]
        set small_split [expr {[string match *leaf_split_clock_* [$net getName]] && [llength $sinks] <= 4}]
        if {$functional && !$small_split} {
            lappend functional_leaves $entry
        } else {
            lappend spare_leaves $entry
        }
    }
    set touched {}
    foreach leaf $spare_leaves {
        lassign $leaf net driver sinks x y root
        set nearest ""
        foreach candidate $functional_leaves {
            lassign $candidate other - - other_x other_y other_root
            if {$other_root ne $root} {
                continue
            }
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $other $distance]
            }
        }
        if {$nearest eq ""} {
            puts "spare leaves: [$net getName] has no functional leaf at $root, left as it is"
            continue
        }
        lassign $nearest other distance
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $other
        }
        set buffer [$driver getInst]
        set parent [[$buffer findITerm A] getNet]
        dict set touched [$other getName] $other
        dict set touched [$parent getName] $parent
        puts [format "spare leaves: %d sinks of %s joined to %s, %.1f um away; %s removed" \
            [llength $sinks] [$net getName] [$other getName] $distance [$buffer getName]]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    puts "spare leaves: [llength $spare_leaves] leaves of spare flops alone or small split groups"
    return $touched
}
