source flow/settings.tcl

set design_file $build_dir/4_place.odb
if {[info exists ::env(CHECK_DESIGN)]} {
    set design_file $::env(CHECK_DESIGN)
}
set reach_limit 20.0
set share_range {0.02 0.03}

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s  %-16s  %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

proc is_flop {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

if {[string match *.def $design_file]} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "checking $design_file"

# groups and share
set groups {}
set spare_area 0.0
set logic_area 0.0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^spare_(tie_)?([0-9]+)} [$inst getName] -> - group]} {
        dict lappend groups $group $inst
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set share [expr {$logic_area > 0 ? $spare_area / $logic_area : 0.0}]
lassign $share_range share_min share_max
verdict share [expr {$share >= $share_min && $share <= $share_max}] \
    [format "%.1f um2 of spares over %.1f um2 of logic, %.2f%%" $spare_area $logic_area [expr {100 * $share}]]

set boxes {}
dict for {group members} $groups {
    set lx inf
    set ly inf
    set ux -inf
    set uy -inf
    foreach inst $members {
        set box [$inst getBBox]
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
    }
    lappend boxes [list $lx $ly $ux $uy]
}
verdict groups [expr {[llength $boxes] > 0}] "[llength $boxes] groups, [llength $spares] cells"

# reach of every row site, sampled each micron
set limit [expr {$reach_limit * $dbu}]
set step $dbu
set samples 0
set misses 0
set worst 0.0
set worst_at {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
    for {set x [$row_box xMin]} {$x <= [$row_box xMax]} {incr x $step} {
        set nearest inf
        foreach box $boxes {
            lassign $box lx ly ux uy
            set dx [expr {max(0, max($lx - $x, $x - $ux))}]
            set dy [expr {max(0, max($ly - $y, $y - $uy))}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        incr samples
        if {$nearest > $limit} {
            incr misses
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
verdict reach [expr {$misses == 0 && $samples > 0}] \
    [format "%d of %d sites beyond %.0f um, farthest %.1f um at (%s)" $misses $samples $reach_limit \
        [expr {$worst / $dbu}] [join $worst_at ", "]]

# one group in each pin channel
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set channels 0
set empty {}
dict for {row_ly row_macros} $rows {
    set row_macros [lsort -integer -index 0 $row_macros]
    set row_uy [lindex $row_macros 0 2]
    set mid [expr {($row_ly + $row_uy) / 2}]
    for {set i 1} {$i < [llength $row_macros]} {incr i} {
        set west_ux [lindex $row_macros [expr {$i - 1}] 1]
        set east_lx [lindex $row_macros $i 0]
        if {$east_lx - $west_ux < 4 * $dbu} {
            continue
        }
        incr channels
        set found 0
        foreach box $boxes {
            lassign $box lx ly ux uy
            if {$lx >= $west_ux && $ux <= $east_lx && abs(($ly + $uy) / 2 - $mid) <= ($row_uy - $row_ly) / 6} {
                set found 1
            }
        }
        if {!$found} {
            lappend empty [format "%.1f" [expr {double($west_ux) / $dbu}]]
        }
    }
}
verdict channels [expr {[llength $empty] == 0}] "$channels pin channels, without a mid-height group: $empty"

# ties and scan
set loose {}
foreach inst $spares {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend loose [$inst getName]/$pin
            continue
        }
        if {[is_flop $master] && $pin in {CLK SE SI}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend loose [$inst getName]/$pin
        }
    }
}
verdict ties [expr {[llength $loose] == 0}] "[llength $loose] spare inputs neither tied nor on the clock or chain [lrange $loose 0 4]"

# spare flops on existing clock leaves and in the chains
# Before the clock tree a spare flop hangs on the clock root. After it, its clock net must be a gate
# output or a tree buffer's leaf that also clocks functional sinks, never a buffer of its own.
proc functional_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            incr sinks
        }
    }
    return $sinks
}

set chained {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set pending [list [[$block findBTerm "scan_in\[$k\]"] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $chained $inst]} {
                dict set chained $inst $k
                lappend pending [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
}

set spare_flops 0
set off_leaf {}
set off_chain {}
foreach inst $spares {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    incr spare_flops
    set net [[$inst findITerm CLK] getNet]
    set leaf 0
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set leaf 1
            }
        }
        if {[regexp {^(ICG|BUF|CKINV|INV)} $driver_master] && [functional_sinks $net] > 0} {
            set leaf 1
        }
    }
    if {!$leaf} {
        lappend off_leaf [$inst getName]
    }
    if {![dict exists $chained $inst]} {
        lappend off_chain [$inst getName]
    }
}
verdict "flop clocks" [expr {$spare_flops > 0 && [llength $off_leaf] == 0}] \
    "[llength $off_leaf] of $spare_flops spare flops off the clock root and functional leaves [lrange $off_leaf 0 4]"
verdict "flop chains" [expr {$spare_flops > 0 && [llength $off_chain] == 0}] \
    "[llength $off_chain] of $spare_flops spare flops on no scan chain [lrange $off_chain 0 4]"

# gate outputs on the routed layout
# B0 reaches a spare gate's output above M1 alone, through the VIA12 that the layout gives it on a
# net of its own (flow/spare_access.tcl). A layout without detailed routes has none yet.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set outputs 0
    set bare {}
    foreach inst $spares {
        set master [$inst getMaster]
        if {[is_flop $master] || [string match TIE* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            set reached 0
            if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
                set pin [$iterm getBBox]
                foreach wire [$net getSWires] {
                    foreach box [$wire getWires] {
                        if {[$box isVia] && [[$box getTechVia] getName] eq "VIA12"} {
                            lassign [$box getViaXY] x y
                            if {$x >= [$pin xMin] && $x <= [$pin xMax] && $y >= [$pin yMin] && $y <= [$pin yMax]} {
                                set reached 1
                            }
                        }
                    }
                }
            }
            if {!$reached} {
                lappend bare [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    verdict outputs [expr {$outputs > 0 && [llength $bare] == 0}] \
        "[llength $bare] of $outputs spare gate outputs without a VIA12 on a net of their own [lrange $bare 0 4]"
} else {
    puts [format "%-4s  %-16s  %s" n/a outputs "no detailed route yet, so no spare output has its VIA12"]
}

if {$failures > 0} {
    puts "FAIL: $failures spare checks failed"
    exit 1
}
puts "PASS: spare checks"
