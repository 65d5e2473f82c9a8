source flow/settings.tcl
set_thread_count $threads

set start [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "7_droute_first"}]
read_db $build_dir/$start.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# spare gate outputs
# B0 rewires spares above M1 alone, but a spare gate's output is on no net in A0, so B0 would need
# a new VIA12 on every output that it uses. Each output gets its VIA12 and a short M2 piece here,
# on a special net of its own, so that the router of this layout and of B0 keeps them. A net that
# only its driver is on gets the same on that driver.
set via12 [$tech findVia VIA12]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set tracks [[$block findTrackGrid $m2] getGridY]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the via's M2 enclosure (28 x 18 nm) is under M2's minimum area (0.000666 um2), so the piece is
# 38 nm long; two pieces on one track keep 80 nm between centres (end to end 31 nm), and on
# neighbouring tracks 70 nm (corner spacing 20 nm)
set half_piece 19
set via_half_height 11
set same_track 80
set next_track 70
set track_pitch 36

proc conflicts {x y placed} {
    global same_track next_track track_pitch
    set count 0
    foreach stub $placed {
        lassign $stub px py
        set dx [expr {abs($x - $px)}]
        set dy [expr {abs($y - $py)}]
        if {($dy == 0 && $dx < $same_track) || ($dy > 0 && $dy <= $track_pitch && $dx < $next_track)} {
            incr count
        }
    }
    return $count
}

# via places on the pin's vertical M1 bars, on M2 tracks, the via's M1 inside the bar
proc candidates {iterm} {
    global m1 tracks via_half_height row_height
    set found {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer ne $m1 || [$rect dx] > 18 || [$rect dy] < 2 * $via_half_height} {
            continue
        }
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        foreach y $tracks {
            if {$y - $via_half_height < [$rect yMin] || $y + $via_half_height > [$rect yMax]} {
                continue
            }
            # away from the rails at the row edges
            set in_row [expr {$y % $row_height}]
            set edge [expr {min($in_row, $row_height - $in_row)}]
            lappend found [list $x $y $edge]
        }
    }
    return $found
}

set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match spare_* [$inst getName]] || [$master isSequential] || [string match TIE* [$master getName]]} {
        continue
    }
    lappend spares $inst
}

# outputs to reach: spare gate outputs on no net, and drivers of nets that nothing reads in A0
# (drop_pulse and status_sel, kept for B0)
set targets {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
            continue
        }
        lappend targets $iterm
    }
}
set unread {}
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength $iterms] != 1 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set iterm [lindex $iterms 0]
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [$net getWire] eq "NULL"} {
        lappend targets $iterm
        lappend unread [$net getName]
    }
}
puts "spare access: [llength $targets] outputs, [llength $unread] of them on nets that nothing reads ($unread)"

set placed {}
set crowded {}
set outputs 0
foreach iterm $targets {
    set inst [$iterm getInst]
    set best {}
    set best_score {}
    foreach candidate [candidates $iterm] {
        lassign $candidate x y edge
        set score [list [conflicts $x $y $placed] [expr {-$edge}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "spare access: no via place on [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best x y
    if {[lindex $best_score 0] > 0} {
        lappend crowded [$inst getName]/[[$iterm getMTerm] getName]
    }
    lappend placed [list $x $y]

    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_out"]
        # the spares are dont_touch from placement, and odb refuses the connection until it is lifted
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch 1
    }
    $net setSpecial
    $iterm setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $via12 $x $y NONE
    odb::dbSBox_create $wire $m2 [expr {$x - $half_piece}] [expr {$y - 9}] [expr {$x + $half_piece}] [expr {$y + 9}] NONE
    $net setDoNotTouch 1
    incr outputs
}
puts "spare access: $outputs outputs given a VIA12 and an M2 piece, [llength $crowded] too near another ($crowded)"
if {[llength $crowded] > 0} {
    error "spare access: [llength $crowded] spare outputs without a clear place"
}

write_db $build_dir/7_spare_access.odb
