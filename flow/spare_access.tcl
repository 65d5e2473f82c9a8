source flow/settings.tcl
set_thread_count $threads

read_db $::env(SPARE_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
file mkdir $report_dir

# spare gate outputs
# B0 rewires spares above M1 alone, but a spare gate's output is on no net in A0, so B0 would need
# a new VIA12 on every output that it uses. Each output gets its VIA12 and a short M2 piece here,
# on a special net of its own, so that B0's router keeps them. A net that only its driver is on
# gets the same on that driver. The pieces go in after the last route of the layout: on r34 they
# went in between two route stages, and 85 of them ended up in M2 corner spacing (M2.S.6) with the
# router's later line ends on the next track, which the router does not count against a special
# net's piece. The route kept each output's first via place free behind obstructions
# (spare_reserve, flow/spare_pins.tcl), which come off here before the routed shapes are read.
source flow/spare_pins.tcl
spare_release $block
set via12 [$tech findVia VIA12]
set m2 [$tech findLayer M2]

# clearances in nm (the database counts 1000 to the um)
# The via's M2 enclosure reaches 14 each side and the piece is at least 37 long (M2's minimum
# area of 0.000666 um2 at 18 wide). The router's rule check, which sign-off runs, reads a special
# wire's box as a path and extends it by half its width at both ends, so the clearances count from
# the piece lengthened by 9 at each end. To a shape on the same track the piece keeps 32 end to end
# (31 in the rules); to one on the next track it keeps the 18 of a parallel run where the two
# overlap. Corner to corner the rule asks for 20 in x or in y, not along the diagonal (the router's
# check marks a line end 18 above and 16 beside a corner), so the piece keeps 21 in one of them.
# The cut keeps 30 to every other V1 cut. The pieces within the reserved place come first, then
# longer ones up to 59 on either side, which reach past a line end on the next track where the
# short ones would meet its corner (on r37's route the spare tie nets' line ends left 33 outputs
# without a place with the short pieces alone, and none with the longer ones).
set piece_half_width $spare_piece_half_width
set piece_read_extension $spare_piece_half_width
set piece_extents {{19 19} {14 24} {24 14} {14 29} {29 14} {24 24} {19 29} {29 19} {29 29}}
set longer {}
foreach left {14 19 24 29 34 39 44 49 54 59} {
    foreach right {14 19 24 29 34 39 44 49 54 59} {
        if {$left > 29 || $right > 29} {
            lappend longer [list [expr {$left + $right}] $left $right]
        }
    }
}
foreach entry [lsort -integer -index 0 $longer] {
    lappend piece_extents [lrange $entry 1 2]
}
set end_to_end 32
set parallel_space 18
set corner_space 21
set cut_space 30
set search 120
set bin_size 2000

# routed shapes on M2 and V1
# odb hands out a wire's patches (DEF RECT) only through its decoder, which returns no coordinates
# to Tcl, so the signal wires are read back from a DEF of the layout.
set shapes [dict create]

proc add_shape {layer net xl yl xh yh} {
    global shapes bin_size
    for {set bx [expr {$xl / $bin_size}]} {$bx <= $xh / $bin_size} {incr bx} {
        for {set by [expr {$yl / $bin_size}]} {$by <= $yh / $bin_size} {incr by} {
            dict lappend shapes $layer,$bx,$by [list $net $xl $yl $xh $yh]
        }
    }
}

proc add_via {net via x y} {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M2 V1}} {
            add_shape $layer $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

set def_file $build_dir/8_spare_access_in.def
write_def $def_file
set def_vias [dict create]
set widths [dict create]
foreach layer [$tech getLayers] {
    dict set widths [$layer getName] [$layer getWidth]
}
set handle [open $def_file]
set section ""
set net ""
set layer ""
set point {}
set segments 0
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(VIAS|NETS|SPECIALNETS) [0-9]+ ;} $line -> name]} {
        set section $name
        continue
    }
    if {[string match "END *" $line]} {
        set section ""
        continue
    }
    if {$section eq "VIAS" && [regexp {^- (\S+)} $line -> name]} {
        dict set def_vias $name 1
        continue
    }
    if {$section ne "NETS"} {
        continue
    }
    set tokens [regexp -all -inline {\S+} $line]
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        set token [lindex $tokens $i]
        switch -- $token {
            "-" {
                set net [lindex $tokens [incr i]]
                set layer ""
                set point {}
            }
            "ROUTED" - "FIXED" - "COVER" - "NOSHIELD" - "NEW" {
                set layer [lindex $tokens [incr i]]
                set point {}
            }
            "(" {
                set x [lindex $tokens [incr i]]
                set y [lindex $tokens [incr i]]
                set ext {}
                if {[lindex $tokens [incr i]] ne ")"} {
                    set ext [lindex $tokens $i]
                    incr i
                }
                if {$x eq "*"} {
                    set x [lindex $point 0]
                }
                if {$y eq "*"} {
                    set y [lindex $point 1]
                }
                if {[llength $point] == 3 && $layer eq "M2"} {
                    lassign $point px py pext
                    set half [expr {[dict get $widths M2] / 2}]
                    set e0 [expr {$pext eq "" ? $half : $pext}]
                    set e1 [expr {$ext eq "" ? $half : $ext}]
                    if {$py == $y} {
                        add_shape M2 $net [expr {min($px, $x) - ($px < $x ? $e0 : $e1)}] [expr {$y - $half}] \
                            [expr {max($px, $x) + ($px < $x ? $e1 : $e0)}] [expr {$y + $half}]
                    } else {
                        add_shape M2 $net [expr {$x - $half}] [expr {min($py, $y) - ($py < $y ? $e0 : $e1)}] \
                            [expr {$x + $half}] [expr {max($py, $y) + ($py < $y ? $e1 : $e0)}]
                    }
                    incr segments
                }
                set point [list $x $y $ext]
            }
            "RECT" {
                # patch relative to the last point
                set dx1 [lindex $tokens [incr i 2]]
                set dy1 [lindex $tokens [incr i]]
                set dx2 [lindex $tokens [incr i]]
                set dy2 [lindex $tokens [incr i]]
                incr i
                if {$layer eq "M2"} {
                    lassign $point px py
                    add_shape M2 $net [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]
                }
            }
            "VIRTUAL" {
                set point {}
            }
            "MASK" - "STYLE" - "SHAPE" - "TAPERRULE" - "USE" - "SOURCE" - "WEIGHT" - "NONDEFAULTRULE" {
                incr i
            }
            "+" - ";" - "TAPER" {
            }
            default {
                if {[llength $point] == 3 && $token ne ")"} {
                    set via [$tech findVia $token]
                    if {$via eq "NULL"} {
                        set via [$block findVia $token]
                    }
                    if {$via eq "NULL"} {
                        if {[string match "*(*" $token] || ![dict exists $def_vias $token]} {
                            continue
                        }
                        error "spare access: via $token of net $net is in neither the technology nor the block"
                    }
                    lassign $point px py
                    add_via $net $via $px $py
                    # the wire goes on from the via on its other layer
                    set point [list $px $py {}]
                    set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
                }
            }
        }
    }
}
close $handle
file delete $def_file
if {$segments == 0} {
    error "spare access: no M2 wire read back from the layout's DEF"
}

# supply rails and their vias
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                add_via [$net getName] $via $x $y
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                add_shape M2 [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
puts "spare access: [dict size $shapes] bins of M2 and V1 shapes, $segments M2 wire segments"

proc nearby {layer xl yl xh yh} {
    global shapes bin_size search
    set found {}
    for {set bx [expr {($xl - $search) / $bin_size}]} {$bx <= ($xh + $search) / $bin_size} {incr bx} {
        for {set by [expr {($yl - $search) / $bin_size}]} {$by <= ($yh + $search) / $bin_size} {incr by} {
            if {[dict exists $shapes $layer,$bx,$by]} {
                lappend found {*}[dict get $shapes $layer,$bx,$by]
            }
        }
    }
    return $found
}

# a piece from x - left to x + right and its cut at (x, y), against every other net's shapes
proc clear {x y left right} {
    global piece_half_width piece_read_extension end_to_end parallel_space corner_space cut_space
    set xl [expr {$x - $left - $piece_read_extension}]
    set xh [expr {$x + $right + $piece_read_extension}]
    set yl [expr {$y - $piece_half_width}]
    set yh [expr {$y + $piece_half_width}]
    foreach shape [nearby M2 $xl $yl $xh $yh] {
        lassign $shape net sxl syl sxh syh
        set gap_x [expr {max($sxl - $xh, $xl - $sxh)}]
        set gap_y [expr {max($syl - $yh, $yl - $syh)}]
        if {$gap_y < 0} {
            if {$gap_x < $end_to_end} {
                return 0
            }
        } elseif {$gap_x < 0} {
            if {$gap_y < $parallel_space} {
                return 0
            }
        } elseif {$gap_x < $corner_space && $gap_y < $corner_space} {
            return 0
        }
    }
    set cxl [expr {$x - 9}]
    set cxh [expr {$x + 9}]
    foreach cut [nearby V1 $cxl $yl $cxh $yh] {
        lassign $cut net sxl syl sxh syh
        set gap_x [expr {max($sxl - $cxh, $cxl - $sxh)}]
        set gap_y [expr {max($syl - $yh, $yl - $syh)}]
        if {$gap_x < 0 && $gap_y < $cut_space || $gap_y < 0 && $gap_x < $cut_space} {
            return 0
        }
        if {$gap_x >= 0 && $gap_y >= 0 && $gap_x * $gap_x + $gap_y * $gap_y < $cut_space * $cut_space} {
            return 0
        }
    }
    return 1
}

lassign [spare_targets $block] targets unread
puts "spare access: [llength $targets] outputs, [llength $unread] of them on nets that nothing reads ($unread)"

set bare {}
set outputs 0
set pieces [dict create]
foreach iterm $targets {
    set inst [$iterm getInst]
    set best {}
    foreach candidate [spare_candidates $block $iterm] {
        lassign $candidate x y
        foreach extent $piece_extents {
            lassign $extent left right
            if {[clear $x $y $left $right]} {
                set best [list $x $y $left $right]
                break
            }
        }
        if {$best ne ""} {
            break
        }
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {$best eq ""} {
        lappend bare $pin_name
        continue
    }
    lassign $best x y left right

    set net [$iterm getNet]
    set created [expr {$net eq "NULL"}]
    if {$created} {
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
    odb::dbSBox_create $wire $m2 [expr {$x - $left}] [expr {$y - $piece_half_width}] \
        [expr {$x + $right}] [expr {$y + $piece_half_width}] NONE
    $net setDoNotTouch 1
    add_via [$net getName] $via12 $x $y
    add_shape M2 [$net getName] [expr {$x - $left - $piece_read_extension}] [expr {$y - $piece_half_width}] \
        [expr {$x + $right + $piece_read_extension}] [expr {$y + $piece_half_width}]
    dict set pieces [$net getName] [list $iterm $wire $created $pin_name $x $y]
    incr outputs
}

# the router's own rule check around the pieces
# Sign-off runs this check on the final layout. A piece that it marks comes off again and its
# output is listed without a place. The check over the whole die also marks false spots at its
# tiles' edges, so each marked piece is checked again in a box of its own.
proc piece_markers {box report} {
    drt::check_drc -box $box -output_file $report
    set channel [open $report]
    set text [string trimright [read $channel] "\n"]
    close $channel
    set lines [expr {$text eq "" ? {} : [split $text "\n"]}]
    if {[llength $lines] % 3 != 0} {
        error "spare access: $report is not in markers of three lines"
    }
    set marked {}
    foreach {type sources box_line} $lines {
        if {![regexp {^violation type: } $type] || ![regexp {^\s+srcs: (.*)$} $sources -> names]
            || ![regexp {^\s+bbox = } $box_line]} {
            error "spare access: marker not read in $report: $type / $sources / $box_line"
        }
        foreach source [regexp -all -inline {\S+} $names] {
            if {[string match net:* $source]} {
                lappend marked [string range $source 4 end]
            }
        }
    }
    return $marked
}

set die [$block getDieArea]
set suspects {}
foreach name [piece_markers [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $report_dir/8_spare_access_drc.rpt] {
    if {[dict exists $pieces $name] && $name ni $suspects} {
        lappend suspects $name
    }
}
set removed {}
foreach name $suspects {
    lassign [dict get $pieces $name] iterm wire created pin_name x y
    set box [list [expr {$x - 1000}] [expr {$y - 1000}] [expr {$x + 1000}] [expr {$y + 1000}]]
    if {$name ni [piece_markers $box $report_dir/8_spare_access_piece.rpt]} {
        continue
    }
    set net [$iterm getNet]
    odb::dbSWire_destroy $wire
    $net setDoNotTouch 0
    $net clearSpecial
    $iterm clearSpecial
    if {$created} {
        set inst [$iterm getInst]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch 1
        odb::dbNet_destroy $net
    }
    lappend removed $pin_name
    lappend bare $pin_name
    incr outputs -1
}
file delete $report_dir/8_spare_access_piece.rpt
puts "spare access: the router's check marked [llength $suspects] pieces over the die, [llength $removed] of them again in their own box, which came off ([lrange $removed 0 9])"

set handle [open $report_dir/8_spare_access.rpt w]
puts $handle "outputs [llength $targets]"
puts $handle "reached $outputs"
puts $handle "bare [llength $bare]"
puts $handle "marked [llength $removed]"
foreach pin_name $bare {
    puts $handle "bare $pin_name"
}
close $handle
puts "spare access: $outputs outputs given a VIA12 and an M2 piece, [llength $bare] without a clear place ([lrange $bare 0 9])"

write_db $build_dir/8_spare_access.odb
