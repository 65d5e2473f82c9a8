source flow/settings.tcl
set_thread_count $threads

set start_db [expr {[info exists ::env(B0_START)] ? $::env(B0_START) : "$build_dir/8_final.odb"}]
set out_db [expr {[info exists ::env(B0_OUT)] ? $::env(B0_OUT) : "build/honeydew_art_b0/8_final.odb"}]
set out_dir [file dirname $out_db]
file mkdir $out_dir

read_db $start_db
source eco/b0_wires.tcl

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "b0: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "b0: no net $name"
    }
    return $net
}

# every pin in pins goes onto net, each given as {instance pin}
proc connect_pins {net pins} {
    foreach pin $pins {
        lassign $pin name terminal
        move_pin [[find_inst $name] findITerm $terminal] $net
    }
}

# a pin onto another net; its net in A0 is kept for its VIA12s
proc move_pin {iterm net} {
    global touched a0_net
    set old [$iterm getNet]
    # the spare outputs' own nets and the unread kept nets are dont_touch in A0
    foreach changed [list $old $net] {
        if {$changed ne "NULL"} {
            $changed setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        if {![dict exists $a0_net $iterm]} {
            dict set a0_net $iterm $old
        }
        lappend touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# spares in use
# The spares are dont_touch from placement, and odb refuses to reconnect them until that is lifted.
set credit_spares {spare_18_13 spare_18_27 spare_18_41 spare_18_54 spare_18_55 spare_24_12 spare_24_34 spare_24_37 spare_24_48 spare_24_51}
set drop_spares {spare_15_1 spare_15_2 spare_15_6 spare_15_7 spare_15_8 spare_15_9 spare_15_12 spare_15_13}
set tie_nets [list [find_net spare_low_18] [find_net spare_low_24] [find_net spare_low_15]]
foreach name [concat $credit_spares $drop_spares] {
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 0
}

set touched {}
set a0_net [dict create]

# replay credit reserve
# credit_ok_new_1 takes "at least 3 credits and no clear", credit_ok_new_2 "at least 4 and no
# clear", from credit_after (XNOR2 outputs beside spare group 18, 55 um from the flops beside group
# 24). At least 4 is c5 | c4 | c3 | c2, and at least 3 adds c1 & c0. OR2x2s in group 18 drive the
# long wires into an OAI21 and an inverter beside each flop. Runs 8 to 10 sent credit_after[5:4]
# over that distance from NOR2x1s and AOI21s (-38.7 ps at SS on r31, runs/b0_routed.rst); on r34's
# placement estimate (scripts/b0_credit_timing.tcl) the OR2s read -58.4 ps against -65.6 ps and
# leave credit_after's other loads in A0 positive, where the NOR2s' took three of them to -25.1 ps.
# The flops clear on reset and link error like credit_count, whose bit 0 is credit_after[0] ANDed
# with the inverse of each; two such terms meet in a spare AND2.
foreach bit {0 1 2 3 4 5} {
    set credit($bit) [find_net "u_issue.credit_after\\\[$bit\\\]"]
}

# the D gate's inputs other than credit_after[0], directly or through buffers
proc buffered_from {net source} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {$net eq $source} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set count_next [[[find_inst {credit_count\[0\]$_SDFF_PP0_}] findITerm D] getNet]
set count_gate [[$count_next getFirstOutput] getInst]
if {![string match AND* [[$count_gate getMaster] getName]]} {
    error "b0: the D gate of credit_count\[0\] is [[$count_gate getMaster] getName], not an AND"
}
set run_terms {}
foreach iterm [$count_gate getITerms] {
    if {[$iterm isInputSignal] && ![buffered_from [$iterm getNet] $credit(0)]} {
        lappend run_terms [$iterm getNet]
    }
}
if {[llength $run_terms] == 1} {
    set run [lindex $run_terms 0]
} elseif {[llength $run_terms] == 2} {
    set run [new_net u_issue.credit_run]
    connect_pins [lindex $run_terms 0] {{spare_24_12 A}}
    connect_pins [lindex $run_terms 1] {{spare_24_12 B}}
    connect_pins $run {{spare_24_12 Y}}
} else {
    error "b0: [llength $run_terms] clear terms on the D gate of credit_count\[0\]"
}
puts "b0: credit clear from [join [lmap net $run_terms {$net getName}] {, }]"

set pair_high [new_net u_issue.credit_bits_1_0_high]
set top_high [new_net u_issue.credit_bits_5_or_1_0]
set upper_high_1 [new_net u_issue.credit_bits_5_4_or_1_0]
set upper_high_2 [new_net u_issue.credit_bits_5_4_nonzero]
set middle_high [new_net u_issue.credit_bits_3_2_nonzero]
set next_1_n [new_net u_issue.credit_ok_new_1_next_n]
set next_2_n [new_net u_issue.credit_ok_new_2_next_n]
set next_1 [new_net u_issue.credit_ok_new_1_next]
set next_2 [new_net u_issue.credit_ok_new_2_next]

connect_pins $credit(1) {{spare_18_54 A}}
connect_pins $credit(0) {{spare_18_54 B}}
connect_pins $pair_high {{spare_18_54 Y} {spare_18_55 B}}
connect_pins $credit(5) {{spare_18_55 A} {spare_18_27 A}}
connect_pins $credit(4) {{spare_18_41 A} {spare_18_27 B}}
connect_pins $top_high {{spare_18_55 Y} {spare_18_41 B}}
connect_pins $credit(3) {{spare_18_13 A}}
connect_pins $credit(2) {{spare_18_13 B}}
connect_pins $upper_high_1 {{spare_18_41 Y} {spare_24_51 A1}}
connect_pins $upper_high_2 {{spare_18_27 Y} {spare_24_37 A1}}
connect_pins $middle_high {{spare_18_13 Y} {spare_24_51 A2} {spare_24_37 A2}}
connect_pins $run {{spare_24_51 B} {spare_24_37 B}}
connect_pins $next_1_n {{spare_24_51 Y} {spare_24_48 A}}
connect_pins $next_2_n {{spare_24_37 Y} {spare_24_34 A}}
connect_pins $next_1 {{spare_24_48 Y} {u_issue.credit_ok_new_1$_DFF_P_ D}}
connect_pins $next_2 {{spare_24_34 Y} {u_issue.credit_ok_new_2$_DFF_P_ D}}

# sticky drop flag
# The spare flop keeps its clock leaf and its place in the scan chain. It stores the inverse of
# the flag, so QN is the flag itself.
set flag_flop spare_15_1
set flag [[[find_inst $flag_flop] findITerm QN] getNet]
$flag rename u_event_record.drop_flag
set drop_pulse [find_net u_event_record.drop_pulse]
set status_w1c [find_net u_event_record.status_w1c]
set status_sel [find_net u_event_record.status_sel]
set write_data_n [[[find_inst {reg_wdata\[3\]$_DFFE_PP_}] findITerm QN] getNet]
set write_data [new_net u_event_record.reg_wdata_3]
set clear_n [new_net u_event_record.drop_clear_n]
set hold [new_net u_event_record.drop_hold]
set next_n [new_net u_event_record.drop_flag_next_n]

# reset copy nearest the flag's gate
# The scan bypass gate of the core reset synchronizer (AO21 on 0f04acf's netlist, OA21 on
# 8ae6887's) gives the inverse of rst_sync_n, and its
# buffer tree is searched for the copy of rst_sync_n polarity with a pin nearest the spare.
proc reset_copy {root target} {
    lassign [$target getLocation] target_x target_y
    set best NULL
    set best_distance inf
    set pending [list [list $root 1]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net inverted
        set distance inf
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {min($distance, abs($x - $target_x) + abs($y - $target_y))}]
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
        if {!$inverted && $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set synchronizer_output [[[find_inst {u_core_reset_sync.second_stage$_DFF_PN0_}] findITerm QN] getNet]
set bypass NULL
foreach iterm [$synchronizer_output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(AO21|OA21)} [[[$iterm getInst] getMaster] getName]]} {
        set bypass [$iterm getInst]
    }
}
if {$bypass eq "NULL"} {
    error "b0: no scan bypass gate behind the core reset synchronizer"
}
set reset [reset_copy [[$bypass findITerm Y] getNet] [find_inst spare_15_9]]
if {$reset eq "NULL"} {
    error "b0: no copy of rst_sync_n"
}
puts "b0: reset from [$reset getName]"

connect_pins $write_data_n {{spare_15_6 A}}
connect_pins $write_data {{spare_15_6 Y} {spare_15_2 B}}
connect_pins $status_w1c {{spare_15_2 A}}
connect_pins $clear_n {{spare_15_2 Y} {spare_15_12 B}}
connect_pins $flag {{spare_15_12 A}}
connect_pins $hold {{spare_15_12 Y} {spare_15_9 A2}}
connect_pins $drop_pulse {{spare_15_9 A1}}
connect_pins $reset {{spare_15_9 B}}
connect_pins $next_n [list {spare_15_9 Y} [list $flag_flop D]]

# flag into the interrupt source
set irq_or [find_net irq_or]
set irq_driver [$irq_or getFirstOutput]
set irq_events [new_net u_event_record.irq_or_events]
move_pin $irq_driver $irq_events
connect_pins $irq_events {{spare_15_13 A}}
connect_pins $flag {{spare_15_13 B}}
connect_pins $irq_or {{spare_15_13 Y}}

# flag into EVENT_STATUS bit 3
set read_bit [find_net {event_rdata\[3\]}]
set read_driver [$read_bit getFirstOutput]
set read_others [new_net u_event_record.event_rdata_3_others]
set read_bit_n [new_net u_event_record.event_rdata_3_n]
move_pin $read_driver $read_others
connect_pins $status_sel {{spare_15_8 A1}}
connect_pins $flag {{spare_15_8 A2}}
connect_pins $read_others {{spare_15_8 B}}
connect_pins $read_bit_n {{spare_15_8 Y} {spare_15_7 A}}
connect_pins $read_bit {{spare_15_7 Y}}

foreach name [concat $credit_spares $drop_spares] {
    [find_inst $name] setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}


# pads
# Every pin of a touched net keeps the VIA12 that A0 gave it, and B0's route reaches the via's M2
# alone, so M1 and its vias stay as in A0. A pin's vias are those of its net in A0 whose cut lies on
# the pin's M1; a spare output's is on its own net with its M2 piece (flow/spare_access.tcl).
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set via12 [$tech findVia VIA12]
foreach box [$via12 getBoxes] {
    if {[$box getTechLayer] eq $m2} {
        set enclosure [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# each VIA12 of a net as {x y xl yl xh yh}, the M2 that B0 may reach
proc net_vias {net} {
    global enclosure m2
    lassign $enclosure exl eyl exh eyh
    set vias {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[lrange $shape 0 1] eq {via VIA12}} {
                lassign [lrange $shape 2 3] x y
                lappend vias [list $x $y [expr {$x + $exl}] [expr {$y + $eyl}] [expr {$x + $exh}] [expr {$y + $eyh}]]
            }
        }
    }
    foreach swire [$net getSWires] {
        set pieces {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m2} {
                lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box [$swire getWires] {
            if {[$box isVia] && [[$box getTechVia] getName] eq "VIA12"} {
                lassign [$box getViaXY] x y
                set reach [list [expr {$x + $exl}] [expr {$y + $eyl}] [expr {$x + $exh}] [expr {$y + $eyh}]]
                foreach piece $pieces {
                    lassign $piece xl yl xh yh
                    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
                        set reach $piece
                    }
                }
                lappend vias [concat $x $y $reach]
            }
        }
    }
    return $vias
}

proc on_pin {iterm x y} {
    global m1
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {$layer eq $m1 && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            return 1
        }
    }
    return 0
}

proc has_m2 {iterm} {
    global m2
    foreach shape [$iterm getGeometries] {
        if {[lindex $shape 0] eq $m2} {
            return 1
        }
    }
    return 0
}

# nets that B0's route met
# A net whose wires a former scratch route of this change ran into (eco/b0_route.tcl writes them
# into b0_freed.txt) is touched as well: it keeps its pins' VIA12s and is routed again above M1.
# An unused spare output's own net (flow/spare_access.tcl) cannot be routed again, so its VIA12
# and M2 piece are taken off instead, which leaves M1 as it is.
set freed_file $out_dir/b0_freed.txt
set cleared_outputs {}
if {[file exists $freed_file]} {
    set freed_channel [open $freed_file]
    set freed [split [string trim [read $freed_channel]] "\n"]
    close $freed_channel
    foreach name $freed {
        if {$name eq ""} {
            continue
        }
        set net [find_net $name]
        set iterms [$net getITerms]
        if {[$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength $iterms] == 1
            && [string match spare_* [[[lindex $iterms 0] getInst] getName]] && $net ni $touched} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            set inst [[lindex $iterms 0] getInst]
            $inst setDoNotTouch 0
            [lindex $iterms 0] disconnect
            $inst setDoNotTouch 1
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
            lappend cleared_outputs $name
            continue
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            error "b0: $name, met by the route, is special, power or clock"
        }
        lappend touched $net
    }
    puts "b0: [llength $freed] nets met by a former route, [llength $cleared_outputs] of them unused spare outputs whose VIA12 and M2 piece are taken off ($cleared_outputs)"
}

set touched [lsort -unique $touched]
set pads [dict create]
set direct [dict create]
set emptied {}
foreach net $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend emptied $net
        continue
    }
    set net_pads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        # a pin with M2 of its own (SDFHx1's D and SI) is reached on that M2, as in A0
        if {[has_m2 $iterm]} {
            dict lappend direct [$net getName] $pin
            continue
        }
        set source [expr {[dict exists $a0_net $iterm] ? [dict get $a0_net $iterm] : $net}]
        set found 0
        foreach via [net_vias $source] {
            lassign $via x y
            if {[on_pin $iterm $x $y]} {
                lappend net_pads [concat [list $pin] $via]
                incr found
            }
        }
        if {$found == 0} {
            error "b0: $pin has no VIA12 on [$source getName] in A0"
        }
    }
    dict set pads [$net getName] $net_pads
    puts "b0: touched [$net getName], [llength $net_pads] pads, [llength [expr {[dict exists $direct [$net getName]] ? [dict get $direct [$net getName]] : {}}]] pins on their own M2"
}
puts "b0: [dict size $pads] nets touched, [llength $emptied] left without pins"

# the touched nets lose their wires, and the spare outputs' own nets of A0 go
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach net $emptied {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}

set pads_file [open $out_dir/b0_pads.tcl w]
puts $pads_file "# written by eco/b0_eco.tcl"
puts $pads_file [list set pads $pads]
puts $pads_file [list set direct $direct]
close $pads_file
write_db $out_dir/b0_edit.odb
write_def $out_dir/b0_edit.def
