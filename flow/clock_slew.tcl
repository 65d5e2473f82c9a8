# far clock sinks over the slew limit
#
# On r22's routed layout the register clock pins over the clock slew limit (60 ps at TT) were
# sinks far from their leaf buffer: the atomic flops of tracker entries 8, 10 and 11, 45 um and
# more from the buffer on leaves of 67.5 to 78.0 um (100 to 115 ps at SS on the extraction, about
# 50 ps at the other sinks of those leaves), the atomic flop of entry 25 (78 ps) on a leaf of
# 52.7 um, and five match registers of a 68.3 um leaf (75 to 80 ps). Cutting every leaf wider
# than 60 um cut 32 leaves and cost 45 ps of setup before the repair, so only the pins that read
# over the bound are moved: the pins of one leaf that read over it get a clock buffer of their
# own at their centre, fed from the leaf buffer's input net, so that they keep their tree depth
# (and a gated leaf's sinks stay behind their gate). Where more than a third of a leaf's sinks read
# over the bound (25 registers over 68 um on r22), the leaf is left: a buffer of its own for most
# of a leaf would only move the leaf, and on r22 upsizing the BUFx8 of three such leaves to BUFx16f
# put setup at -71.1 ps before the repair (u_reply.reply_match[21]) and -10.81 ps after it. The
# worst pin read 115.4 ps at SS and 108.6 ps at TT, so a bound of 62 ps at the slow corner
# stands for the limit of 60 ps at TT. A leaf that is not driven by a buffer (the SRAMs' clock
# gates) is left and listed. far_sink_buffers returns the nets whose pins changed.
proc far_sink_buffers {prefix bound_ps} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set left 0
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
        dict lappend slow_pins [[$iterm getNet] getName] [list $iterm $slew]
    }
    set rewired {}
    set index 0
    dict for {name entries} $slow_pins {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
            puts "$prefix: $name has [llength $entries] pins over $bound_ps ps and no leaf buffer; left"
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
                incr sinks
            }
        }
        if {$parent eq "NULL"} {
            puts "$prefix: $name has no net at its leaf buffer's input; left"
            continue
        }
        # more than a third of the leaf over the bound: the leaf as a whole is slow, and is left
        if {3 * [llength $entries] > $sinks} {
            puts "$prefix: $name has [llength $entries] of $sinks sinks over $bound_ps ps; left"
            incr left
            continue
        }
        set sum_x 0
        set sum_y 0
        set worst 0
        foreach entry $entries {
            lassign $entry iterm slew
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            set worst [expr {max($worst, $slew)}]
        }
        set count [llength $entries]
        set new_buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
        set new_net [odb::dbNet_create $block "${prefix}_clock_$index"]
        $new_net setSigType CLOCK
        [$new_buffer findITerm A] connect $parent
        [$new_buffer findITerm Y] connect $new_net
        foreach entry $entries {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        $new_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $new_buffer setPlacementStatus PLACED
        puts [format "%s: %s, %d of %d sinks over %.0f ps (worst %.1f ps), given %s" \
            $prefix $name $count $sinks $bound_ps $worst "${prefix}_buffer_$index"]
        dict set rewired [$net getName] $net
        dict set rewired [$new_net getName] $new_net
        dict set rewired [$parent getName] $parent
        incr index
    }
    puts "$prefix: $index leaves with far sinks buffered, $left slow leaves left"
    return $rewired
}
