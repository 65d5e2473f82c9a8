# spare gate outputs and the places of their VIA12s (flow/spare_access.tcl, flow/detail_route.tcl)
#
# B0 rewires spares above M1 alone, so every spare gate output gets a VIA12 and a short M2 piece in
# A0 (8_spare_access). The outputs are the spare gates' outputs that are on no net, and the drivers
# of nets that nothing reads in A0 (drop_pulse and status_sel, kept for B0).

# via places in nm (the database counts 1000 to the um): the via's M1 inside the pin's vertical M1
# bar, on an M2 track, those farther from the rails at the row edges first
set spare_via_half_height 11
set spare_piece_half_width 9

proc spare_targets {block} {
    set targets {}
    set unread {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match spare_* [$inst getName]] || [$master isSequential] || [string match TIE* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
                continue
            }
            lappend targets $iterm
        }
    }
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
    return [list $targets $unread]
}

proc spare_candidates {block iterm} {
    global spare_via_half_height
    set tech [[$block getDataBase] getTech]
    set m1 [$tech findLayer M1]
    set tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set found {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer ne $m1 || [$rect dx] > 18 || [$rect dy] < 2 * $spare_via_half_height} {
            continue
        }
        set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
        foreach y $tracks {
            if {$y - $spare_via_half_height < [$rect yMin] || $y + $spare_via_half_height > [$rect yMax]} {
                continue
            }
            set in_row [expr {$y % $row_height}]
            set edge [expr {min($in_row, $row_height - $in_row)}]
            lappend found [list $x $y $edge]
        }
    }
    return [lsort -integer -decreasing -index 2 $found]
}

# places kept free through the route
# On r35's detailed route 46 of 1,600 outputs had no clear place for a via and piece after the
# route: every M2 track over the pin carried a wire within the clearances. Ahead of the first
# detailed route each output's first via place gets an obstruction on M2 from 41 nm left to 41 nm
# right of the via, which holds a piece of up to 29 nm each side (38 nm as the router's check reads
# it) on its track, and one on V1 over the via's cut. Wires on the next tracks may still end beside
# the place. 8_spare_access takes the obstructions off and puts the via and a piece there, or at
# another place where the route leaves room.
set spare_reserve_half_length 41

proc spare_reserve {block} {
    global spare_reserve_half_length spare_piece_half_width
    set tech [[$block getDataBase] getTech]
    set m2 [$tech findLayer M2]
    set v1 [$tech findLayer V1]
    set cut {}
    foreach box [[$tech findVia VIA12] getBoxes] {
        if {[$box getTechLayer] eq $v1} {
            set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$cut eq ""} {
        error "spare reserve: VIA12 has no V1 cut"
    }
    lassign $cut cxl cyl cxh cyh
    lassign [spare_targets $block] targets unread
    set reserved 0
    set without {}
    foreach iterm $targets {
        set candidates [spare_candidates $block $iterm]
        if {[llength $candidates] == 0} {
            lappend without [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            continue
        }
        lassign [lindex $candidates 0] x y
        odb::dbObstruction_create $block $m2 [expr {$x - $spare_reserve_half_length}] \
            [expr {$y - $spare_piece_half_width}] [expr {$x + $spare_reserve_half_length}] \
            [expr {$y + $spare_piece_half_width}]
        odb::dbObstruction_create $block $v1 [expr {$x + $cxl}] [expr {$y + $cyl}] [expr {$x + $cxh}] [expr {$y + $cyh}]
        incr reserved
    }
    if {[llength $without] > 0} {
        error "spare reserve: [llength $without] outputs without a via place on their pin ([lrange $without 0 9])"
    }
    puts "spare reserve: $reserved of [llength $targets] outputs hold an M2 and a V1 obstruction for their VIA12 and piece"
    return $reserved
}

# the obstructions of spare_reserve come off: every obstruction on M2 or V1 that belongs to no
# instance, in the same number on each layer
proc spare_release {block} {
    set counts {M2 0 V1 0}
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$obstruction getInstance] ne "NULL"} {
            continue
        }
        set name [$layer getName]
        if {$name ni {M2 V1}} {
            continue
        }
        dict incr counts $name
        lappend found $obstruction
    }
    foreach obstruction $found {
        odb::dbObstruction_destroy $obstruction
    }
    if {[dict get $counts M2] == 0 || [dict get $counts M2] != [dict get $counts V1]} {
        error "spare release: [dict get $counts M2] M2 and [dict get $counts V1] V1 obstructions found, none or unpaired"
    }
    puts "spare release: [dict get $counts M2] M2 and [dict get $counts V1] V1 obstructions taken off"
    return [dict get $counts M2]
}
