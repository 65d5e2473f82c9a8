# wire reading and writing shared by B0's route
#
# A wire is kept as a list of steps, each a list:
#   path LAYER TYPE | branch STEP TYPE | short STEP LAYER TYPE | virtual STEP LAYER TYPE
#   point X Y | point X Y EXT | via NAME | rect DX1 DY1 DX2 DY2 | iterm INST/PIN | bterm NAME
# where STEP is the index of the step whose junction a new path starts from.

# a patch's offsets from the last point
# The decoder returns them through references that have no Tcl form; odb keeps them as the
# patch's step and the three after it.
proc rect_offsets {wire junction} {
    set offsets {}
    for {set k 0} {$k < 4} {incr k} {
        lappend offsets [$wire getData [expr {$junction + $k}]]
    }
    return $offsets
}

proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    set step_of [dict create]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set junction [$decoder getJunctionId]
        if {$op == $::odb::dbWireDecoder_PATH} {
            set step [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
            set step [list branch [dict get $step_of [$decoder getJunctionValue]] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_SHORT} {
            set step [list short [dict get $step_of [$decoder getJunctionValue]] \
                [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
            set step [list virtual [dict get $step_of [$decoder getJunctionValue]] \
                [[$decoder getLayer] getName] [$decoder getWireType]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            set step [concat point [$decoder getPoint]]
            set last [lrange $step 1 2]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            set step [concat point [$decoder getPoint_ext]]
            set last [lrange $step 1 2]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set step [list via [[$decoder getTechVia] getName]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set step [concat rect [rect_offsets $wire $junction]]
        } elseif {$op == $::odb::dbWireDecoder_ITERM} {
            set iterm [$decoder getITerm]
            set step [list iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        } elseif {$op == $::odb::dbWireDecoder_BTERM} {
            set step [list bterm [[$decoder getBTerm] getName]]
        } else {
            # block vias and non-default rules do not occur on signal nets here
            error "wire of [[$wire getNet] getName]: step $op not handled"
        }
        dict set step_of $junction [llength $steps]
        lappend steps $step
    }
    return $steps
}

# the shapes of a wire, each {LAYER XL YL XH YH} or {via NAME X Y}
# A segment's shape, extension included, comes from odb; a via sits on the last point.
proc wire_shapes {wire} {
    set tech [[ord::get_db] getTech]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set last {}
    set layer NULL
    set previous -1
    set position [dict create]
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set junction [$decoder getJunctionId]
        if {$op == $::odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            lassign [dict get $position [$decoder getJunctionValue]] last layer
            set layer [$decoder getLayer]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$previous in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_TECH_VIA]} {
                set shape [$wire getShape $junction]
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            set last $point
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend shapes [concat via [$via getName] $last]
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            lassign [rect_offsets $wire $junction] x1 y1 x2 y2
            lassign $last x y
            lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        } elseif {$op in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} {
            # a non-default rule's width is already in odb's segment shapes
            continue
        } else {
            error "wire of [[$wire getNet] getName]: step $op not handled"
        }
        dict set position $junction [list $last $layer]
        set previous $op
    }
    return $shapes
}

# the box around a wire's shapes, a via's taken as its point
proc wire_box {wire} {
    set xl inf
    set yl inf
    set xh -inf
    set yh -inf
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign [lrange $shape 2 3] x1 y1
            set x2 $x1
            set y2 $y1
        } else {
            lassign [lrange $shape 1 4] x1 y1 x2 y2
        }
        set xl [expr {min($xl, $x1)}]
        set yl [expr {min($yl, $y1)}]
        set xh [expr {max($xh, $x2)}]
        set yh [expr {max($yh, $y2)}]
    }
    return [list $xl $yl $xh $yh]
}

# a wire written from its steps; iterm and bterm steps attach only names found in pins
proc write_wire {net steps pins} {
    set tech [[ord::get_db] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions {}
    set implicit 0
    foreach step $steps {
        set junction -1
        # a new path from a junction starts with that junction's point, which the encoder puts itself
        if {$implicit} {
            set implicit 0
            if {[lindex $step 0] eq "point" && [llength $step] == 3} {
                lappend junctions [lindex $junctions end]
                continue
            }
        }
        switch [lindex $step 0] {
            path {
                $encoder newPath [$tech findLayer [lindex $step 1]] [lindex $step 2]
            }
            branch {
                $encoder newPath [lindex $junctions [lindex $step 1]] [lindex $step 2]
                set junction [lindex $junctions [lindex $step 1]]
                set implicit 1
            }
            short {
                $encoder newPathShort [lindex $junctions [lindex $step 1]] [$tech findLayer [lindex $step 2]] [lindex $step 3]
                set junction [lindex $junctions [lindex $step 1]]
                set implicit 1
            }
            virtual {
                $encoder newPathVirtualWire [lindex $junctions [lindex $step 1]] [$tech findLayer [lindex $step 2]] [lindex $step 3]
                set junction [lindex $junctions [lindex $step 1]]
                set implicit 1
            }
            point {
                set junction [$encoder addPoint {*}[lrange $step 1 end]]
            }
            via {
                set junction [$encoder addTechVia [$tech findVia [lindex $step 1]]]
            }
            rect {
                $encoder addRect {*}[lrange $step 1 end]
            }
            iterm - bterm {
                if {[dict exists $pins [lindex $step 1]]} {
                    set object [dict get $pins [lindex $step 1]]
                    if {[lindex $step 0] eq "iterm"} {
                        $encoder addITerm $object
                    } else {
                        $encoder addBTerm $object
                    }
                }
            }
        }
        lappend junctions $junction
    }
    $encoder end
    return $wire
}
