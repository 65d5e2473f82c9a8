# port registers near the mean clock arrival
# Port budgets count from the mean arrival of clk at its registers, and a register on a port path
# must clock within 5% of the period (55.6 ps) of it at every corner. The procedures here find the
# port registers of the mission mode, report their spread, and move leaves whose port registers
# clock far from the mean:
# - a leaf's port registers that clock more than `early` before the mean get a clock buffer of
#   their own at their centre (on r14 the 60 host reply data registers, on six leaves under two
#   copies of the reply order's output clock gate, clocked 61 to 65 ps early at SS);
# - a leaf whose port registers clock more than `late` after the mean is fed from the input net
#   of its parent buffer, which takes that buffer's delay out of its path, where every one of its
#   port registers then stays within `early` of the mean (on r18 the fabric request registers at
#   the core's right edge clocked 54 to 57 ps after the mean at SS, on leaves two levels under a
#   BUFx12 of the register tree).
# The global route stage calls them on its estimate, ahead of its repair, so that the detailed
# route sees the moved leaves (on r17b, routed without them, 238 port registers were beyond the
# limit at SS, the worst 75.1 ps); the ECO stage calls them again on the extracted layout.

# latest rising arrival of the propagated clk at a pin
proc port_clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne "clk"} {
            continue
        }
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc port_clock_mean {} {
    # arrivals are there only once timing has been updated after the last edit or SDC read
    report_worst_slack -max > /dev/null
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set arrival [port_clock_arrival $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "port_clock: no register of clk has a propagated arrival"
    }
    return [expr {$total / $count}]
}

# the flops on the mission mode's port paths, as a dict of name -> sta cell
proc port_clock_registers {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # Sign-off times the scan ports in the mission mode too, so the flop at each chain's end is a
    # port register there: on a run of e3c76e6 the end of chain 2 (entry_dest[125], on a gated
    # tracker leaf) clocked 130.1 ps after the mean at SS, where this set had left it out.
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en test_mode}} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    set pins {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
            -endpoint_path_count 50 -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    set registers {}
    foreach pin $pins {
        if {![get_property $pin is_port]} {
            foreach cell [get_cells -of_objects $pin] {
                if {[regexp {^(DFF|SDF)} [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
                    dict set registers [get_full_name $cell] $cell
                }
            }
        }
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    # the case change leaves no arrivals until timing is updated
    report_worst_slack -max > /dev/null
    if {[dict size $registers] == 0} {
        error "port_clock: no port register found"
    }
    return $registers
}

# the clock pins of the port registers with their arrivals, as a list of {iterm arrival}
proc port_clock_pins {registers} {
    set result {}
    dict for {name cell} $registers {
        set inst [sta::sta_to_db_inst $cell]
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {[llength $pin] != 1} {
            error "port_clock: $name has no single clock pin"
        }
        set arrival [port_clock_arrival $pin]
        # a register of ring_clk is measured against that clock's own mean, not here
        if {$arrival eq ""} {
            if {[llength [get_property $pin clocks]] == 0} {
                error "port_clock: $name has no clock"
            }
            continue
        }
        lappend result [list [$inst findITerm CLK] $arrival]
    }
    return $result
}

proc port_clock_report {tag registers period} {
    set mean [port_clock_mean]
    set low 0.0
    set high 0.0
    set over 0
    foreach entry [port_clock_pins $registers] {
        set offset [expr {[lindex $entry 1] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) > 0.05 * $period} {
            incr over
        }
    }
    puts [format "%s: port registers %.1f to %.1f ps about the mean (%.1f ps), %d of %d beyond 5%% of the period" \
        $tag [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] $over [dict size $registers]]
    return $over
}

# moves the leaves of early and late port registers; returns the nets whose pins changed
proc port_clock_repair {tag prefix registers early late} {
    set block [ord::get_db_block]
    set mean [port_clock_mean]
    set early_leaves {}
    set late_leaves {}
    foreach entry [port_clock_pins $registers] {
        lassign $entry clock_pin arrival
        if {$arrival < $mean - $early} {
            dict lappend early_leaves [$clock_pin getNet] $clock_pin
        }
        if {$arrival > $mean + $late} {
            dict lappend late_leaves [$clock_pin getNet] $arrival
        }
    }
    set rewired {}
    set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set delayed 0
    set index 0
    dict for {leaf pins} $early_leaves {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $clock_buffer "${prefix}_early_buffer_$index"]
        set net [odb::dbNet_create $block "${prefix}_early_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        dict set rewired [$leaf getName] $leaf
        dict set rewired [$net getName] $net
        incr delayed [llength $pins]
        incr index
    }
    puts [format "%s: mean clk arrival %.1f ps, %d port registers, %d more than %.0f ps early on %d leaves buffered" \
        $tag [expr {$mean * 1e12}] [dict size $registers] $delayed [expr {$early * 1e12}] $index]

    set hoisted 0
    set hoisted_registers 0
    dict for {leaf arrivals} $late_leaves {
        set leaf_driver [$leaf getFirstOutput]
        if {$leaf_driver eq "NULL"} {
            continue
        }
        set leaf_buffer [$leaf_driver getInst]
        set leaf_input [$leaf_buffer findITerm A]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]] || $leaf_input eq "NULL"} {
            continue
        }
        set parent [$leaf_input getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent_driver eq "NULL"} {
            continue
        }
        set parent_buffer [$parent_driver getInst]
        set parent_input [$parent_buffer findITerm A]
        if {![string match BUF* [[$parent_buffer getMaster] getName]] || $parent_input eq "NULL"} {
            continue
        }
        set grandparent [$parent_input getNet]
        if {$grandparent eq "NULL" || [$grandparent getSigType] ne "CLOCK"} {
            continue
        }
        set gain [expr {[port_clock_arrival [get_pins [$leaf_buffer getName]/A]] -
            [port_clock_arrival [get_pins [$parent_buffer getName]/A]]}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        if {$earliest - $gain < $mean - $early} {
            puts [format "%s: late leaf %s kept (%.1f to %.1f ps after the mean, its parent buffer %.1f ps)" \
                $tag [$leaf getName] [expr {($earliest - $mean) * 1e12}] \
                [expr {($latest - $mean) * 1e12}] [expr {$gain * 1e12}]]
            continue
        }
        $leaf_input disconnect
        $leaf_input connect $grandparent
        dict set rewired [$parent getName] $parent
        dict set rewired [$grandparent getName] $grandparent
        puts [format "%s: late leaf %s (%d port registers %.1f to %.1f ps after the mean) moved from %s to %s, %.1f ps" \
            $tag [$leaf getName] [llength $arrivals] [expr {($earliest - $mean) * 1e12}] \
            [expr {($latest - $mean) * 1e12}] [$parent getName] [$grandparent getName] [expr {$gain * 1e12}]]
        incr hoisted
        incr hoisted_registers [llength $arrivals]
    }
    puts "$tag: $hoisted late leaves with $hoisted_registers port registers fed one level up"
    return $rewired
}

