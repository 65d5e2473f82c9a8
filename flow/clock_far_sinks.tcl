# far clock sinks of the routed layout (the repair round, flow/eco_round.tcl)
#
# On r22's routed layout sign-off's clock slew limit (60 ps at TT) failed on ten pins: the atomic
# flops of tracker entries 11, 10, 8 and 25 (108.6, 96.5, 92.2 and 72.1 ps), five match registers
# of one leaf (60.3 to 66.5 ps) and the read clock pin of u_opnd_sram[2] (64.2 ps), which its
# clock gate drives without a leaf buffer. Each atomic flop is one sink 45 um or more from its leaf
# buffer, whose other sinks lie within 20 um of it; the whole leaf then reads slow at the slow
# corner. The ECO stage's far-sink buffers (flow/clock_slew.tcl) put one buffer at the centre of a
# leaf's slow pins, which on entry 11's leaf lay 60 um apart (the atomic flop and a near sink that
# read slow from the same wire), and left leaves with more than a third of their sinks slow: on
# r23 the atomic flop of entry 11 still read 97.0 ps at TT.

# clock pins over bound_ps (slow corner, rising), as a dict of net name to {iterm slew pin} lists
proc clock_slow_pins {prefix bound_ps} {
    set slow_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
        set slew [get_property $pin slew_max_rise]
        if {$slew eq "" || $slew <= $bound_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "$prefix: no database pin or net for [get_full_name $pin]"
        }
        dict lappend slow_pins [[$iterm getNet] getName] [list $iterm $slew $pin]
    }
    return $slow_pins
}

# A slow clock pin that a clock gate drives itself (an SRAM's clock) gets the next size of that
# gate. This is an odb edit and comes ahead of the parasitics for the repair; the gate's nets keep
# their extraction. Returns the gates resized.
proc clock_gate_upsize {prefix bound_ps} {
    set block [ord::get_db_block]
    set resized {}
    dict for {name entries} [clock_slow_pins $prefix $bound_ps] {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL"} {
            error "$prefix: $name has no driver"
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {![regexp {^ICGx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
            # other drivers, and the largest gates (ICGx8DC and the like), are left to the buffers below
            continue
        }
        set bigger NULL
        foreach next_size {2 3 4 5} {
            if {$next_size > $size} {
                set bigger [[ord::get_db] findMaster ICGx${next_size}_$flavour]
                if {$bigger ne "NULL"} {
                    break
                }
            }
        }
        if {$bigger eq "NULL"} {
            puts "$prefix: $name is driven by $master, with no larger size; left"
            continue
        }
        $gate swapMaster $bigger
        puts "$prefix: $name, [llength $entries] pins over $bound_ps ps, gate [$gate getName] $master to [$bigger getName]"
        lappend resized $gate
    }
    return $resized
}

# Only the slow sinks far from their leaf buffer move: those more than far_um from it, in clusters
# of sinks within cluster_um of each other. Each cluster gets a buffer of its own (insert_buffer,
# so that the repair estimates its nets), a BUFx12 as the tree's.
# Where the leaf's driver is a buffer, the cluster's buffer is fed from that buffer's input net
# (the tree level above the leaf) and stands half way from the driver of that net to the cluster:
# the far sinks then pass as many buffers as before, and their clock arrives about when it did.
# On r29 the far-sink buffers stood on the leaf itself, half way from the leaf buffer, and so
# added a stage to the clock of the tracker's atomic flops, which start the issue and credit
# paths; once routed those paths read -46.7 ps. Those flops sit 25 to 35 um from their entry
# tree's level-0 buffer and 45 to 58 um from their leaf buffer (r27c). Where the leaf's driver is a
# clock gate (an SRAM's clock), the buffer is on the leaf, half way from the gate to the cluster. On r28 a BUFx4 a third of the way left 76 to 78 ps at TT at the
# atomic flops of entries 8 and 10 (54 and 58 um from their leaf buffer; 92 and 96 ps before) and
# at u_opnd_sram[2]'s read clock (64 ps before). The near
# sinks stay on the leaf, which is lighter by the far sinks' wire. The leaf's driver is a buffer,
# or a clock gate that drives its sinks itself (an SRAM's clock at the largest gate, ICGx8DC). A
# leaf whose slow pins are all near its driver, or that other cells drive, is left and listed.
# Returns the number of buffers.
proc clock_far_sink_buffers {prefix bound_ps far_um cluster_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    set left 0
    set buffers {}
    dict for {name entries} [clock_slow_pins $prefix $bound_ps] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "$prefix: $name has no driver"
        }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|ICG)} $driver_master]} {
            puts "$prefix: $name has [llength $entries] pins over $bound_ps ps behind $driver_master; left"
            incr left
            continue
        }
        lassign [$driver getAvgXY] found leaf_x leaf_y
        set far {}
        foreach entry $entries {
            lassign [[lindex $entry 0] getAvgXY] found x y
            set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
            if {$distance > $far_um} {
                lappend far [list {*}$entry $x $y $distance]
                set sta_net [get_nets -of_objects [lindex $entry 2]]
            }
        }
        if {[llength $far] == 0} {
            puts "$prefix: $name has [llength $entries] pins over $bound_ps ps, none more than $far_um um from its buffer; left"
            incr left
            continue
        }
        set far [lsort -real -decreasing -index 5 $far]
        while {[llength $far] > 0} {
            set seed [lindex $far 0]
            set cluster {}
            set rest {}
            foreach entry $far {
                set gap [expr {(abs([lindex $entry 3] - [lindex $seed 3]) + abs([lindex $entry 4] - [lindex $seed 4])) / double($dbu)}]
                if {$gap <= $cluster_um} {
                    lappend cluster $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest

            # Spare flops must stay on a leaf that clocks functional sinks too, so a cluster of
            # spares alone stays where it is. A spare beside a functional far sink goes with it:
            # on r37's repair round the far sink of clknet_leaf_15_clk_regs got a buffer, and the
            # spare flop beside it, 34 um from the leaf buffer, stayed on the leaf alone at the end
            # of its wire (67.6 ps at SS before the round, 138.0 ps after it).
            set functional 0
            foreach entry $cluster {
                if {![string match spare_* [[[lindex $entry 0] getInst] getName]]} {
                    incr functional
                }
            }
            if {$functional == 0} {
                puts "$prefix: $name, [llength $cluster] far spare flops without a functional far sink beside them; left"
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set worst 0
            set pins {}
            foreach entry $cluster {
                set sum_x [expr {$sum_x + [lindex $entry 3]}]
                set sum_y [expr {$sum_y + [lindex $entry 4]}]
                set worst [expr {max($worst, [lindex $entry 1])}]
                lappend pins [lindex $entry 2]
            }
            set count [llength $cluster]
            # the tap: the leaf buffer's input net where the leaf's driver is a buffer
            set tap_net NULL
            if {[regexp {^BUF} $driver_master]} {
                set driver_input [[$driver getInst] findITerm A]
                if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL" &&
                    [[$driver_input getNet] getFirstOutput] ne "NULL"} {
                    set tap_net [$driver_input getNet]
                }
            }
            if {$tap_net ne "NULL"} {
                lassign [[$tap_net getFirstOutput] getAvgXY] found from_x from_y
            } else {
                set from_x $leaf_x
                set from_y $leaf_y
            }
            set x [expr {($from_x + ($sum_x / $count - $from_x) / 2.0) / $dbu}]
            set y [expr {($from_y + ($sum_y / $count - $from_y) / 2.0) / $dbu}]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $sta_net -load_pins $pins \
                -location [list $x $y] -buffer_name ${prefix}_buffer_$index -net_name ${prefix}_clock_$index
            # insert_buffer appends a number to the names that it is given
            set buffer [$block findInst ${prefix}_buffer_$index]
            if {$buffer eq "NULL"} {
                foreach inst [$block getInsts] {
                    if {[string match ${prefix}_buffer_${index}* [$inst getName]]} {
                        set buffer $inst
                    }
                }
            }
            if {$buffer eq "NULL"} {
                error "$prefix: insert_buffer left no buffer ${prefix}_buffer_$index"
            }
            set new_net [[$buffer findITerm Y] getNet]
            if {$new_net eq "NULL"} {
                error "$prefix: [$buffer getName] drives no net"
            }
            $new_net setSigType CLOCK
            set fed_from $name
            if {$tap_net ne "NULL"} {
                # insert_buffer put the buffer on the leaf; its input moves up to the tap
                set input [get_pins [$buffer getName]/A]
                disconnect_pin [get_nets -of_objects $input] $input
                connect_pin [get_nets [$tap_net getName]] $input
                if {[[$buffer findITerm A] getNet] ne $tap_net} {
                    error "$prefix: [$buffer getName]'s input is not on [$tap_net getName]"
                }
                set fed_from [$tap_net getName]
            }
            lappend buffers [$buffer getName]
            puts [format "%s: %s, %d far sinks over %.0f ps (worst %.1f ps, %.1f um from the leaf buffer), given %s fed from %s" \
                $prefix $name $count $bound_ps $worst [lindex $cluster 0 5] [$buffer getName] $fed_from]
            incr index
        }
    }
    # the buffers are part of the clock tree from here: the setup and hold repairs leave them and
    # their nets, until clock_far_sink_release
    foreach name $buffers {
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets -of_objects [get_cells $name]]
    }
    puts "$prefix: $index far-sink buffers, $left slow leaves left"
    return $buffers
}

# the far-sink buffers and their nets lose dont_touch again before legalization and global_connect
# (on r28, where they kept it, global_connect left their 28 supply pins on no net)
proc clock_far_sink_release {buffers} {
    foreach name $buffers {
        unset_dont_touch [get_cells $name]
        unset_dont_touch [get_nets -of_objects [get_cells $name]]
    }
}
