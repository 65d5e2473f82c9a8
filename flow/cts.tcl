source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/4_place.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
# the platform's clock wire is M2-like, and the trunk runs on M5
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

# SRAM clock gates off the tree
# The tree builder would put the 28 SRAM gates on a macro tree of their own. They are left out and
# join the register tree afterwards at a tap about 50 ps ahead of the flops, which gives the SRAM
# inputs their hold time without a chain of buffers at each pin.
# An SRAM clock pin loads 25 fF, which the synthesized ICGx1 drives with a 400 ps edge, so these
# gates take the strongest ICG.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set sram_gates {}
foreach cell [get_cells -filter "ref_name == $macro_name"] {
    foreach pin {rclk wclk} {
        set net [[[sta::sta_to_db_inst $cell] findITerm $pin] getNet]
        set gate [[$net getFirstOutput] getInst]
        set clock_pin [$gate findITerm CLK]
        lappend sram_gates $gate
        $clock_pin disconnect
        $gate swapMaster $sram_gate_master
    }
}
puts "cts: [llength $sram_gates] SRAM clock gates held off the tree"

# clock gate copies
# A tracker entry's gate clocks about 130 flops spread over the entry's fields. The tree under it
# was three levels deep, so those flops ran 55 to 80 ps behind the ungated ones and each enable
# lost about 180 ps. Each gate is copied until every copy clocks about one leaf of flops, placed
# at the centre of its own flops.
set leaf_size 24
set copies 0
set sram_gate_names {}
foreach gate $sram_gates {
    lappend sram_gate_names [$gate getName]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set count [expr {max(1, round(double([llength $sinks]) / $leaf_size))}]
    if {$count < 2} {
        continue
    }

    # groups by k-means from slices along x
    set sinks [lsort -integer -index 0 $sinks]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $sinks [expr {int(($k + 0.5) * [llength $sinks] / $count)}]] x y
        lappend centres [list $x $y]
    }
    for {set round 0} {$round < 8} {incr round} {
        set members [lrepeat $count {}]
        foreach sink $sinks {
            lassign $sink x y
            set best 0
            set best_distance ""
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] [list $sink]]
        }
        for {set k 0} {$k < $count} {incr k} {
            set group [lindex $members $k]
            if {[llength $group] == 0} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                incr sum_x [lindex $sink 0]
                incr sum_y [lindex $sink 1]
            }
            lset centres $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }

    # the first group stays on the gate, the others get copies
    for {set k 0} {$k < $count} {incr k} {
        set group [lindex $members $k]
        if {[llength $group] == 0} {
            continue
        }
        lassign [lindex $centres $k] centre_x centre_y
        if {$k == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$k"]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$gate findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_copy$k"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $gate setLocation $centre_x $centre_y
        $gate setPlacementStatus PLACED
    }
}
puts "cts: $copies clock gate copies"
detailed_placement

# register trees
repair_clock_inverters
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -balance_levels -repair_clock_nets
source flow/leaf_split.tcl
# every leaf, small gated ones too (on r17b's route three flops of a tracker clock gate's copy, up
# to 62 um from their leaf buffer, read 168.7 ps of clock slew at TT; the ECO stage's cut of six
# such leaves took r19 to 108.5 ps)
split_wide_leaves cts_leaf_split 80 20 1
join_spare_leaves
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latest rising arrival of clk at a pin
proc clock_arrival {pin} {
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

# flop latency on clk
report_worst_slack -max
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
}
if {$count == 0} {
    error "no flop on clk has a propagated arrival"
}
set flop_latency [expr {$total / $count}]

# a net fed from the clk port through tree buffers alone
proc on_clock_trunk {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [expr {[$port getName] eq "clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# SRAM gates on early taps
# Each gate takes the trunk buffer whose arrival, plus the gate's own delay and about 1.4 ps for
# each micron of wire to the gate, comes nearest to sram_lead ahead of the mean flop.
set sram_lead 50e-12
set gate_delay 40e-12
set wire_delay 1.4e-12
set gate_target [expr {$flop_latency - $sram_lead}]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![on_clock_trunk $net]} {
        continue
    }
    set arrival [clock_arrival [get_pins [$inst getName]/Y]]
    if {$arrival eq "" || $arrival + $gate_delay > $gate_target} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $x $y $arrival]
}
if {[llength $taps] == 0} {
    error "no trunk buffer arrives early enough for the SRAM clock gates"
}
set tap_loads {}
foreach gate $sram_gates {
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    foreach tap $taps {
        lassign $tap net x y arrival
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        set error [expr {abs($arrival + $gate_delay + $wire_delay * $distance - $gate_target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error $distance $arrival]
        }
    }
    lassign $best net error distance arrival
    [$gate findITerm CLK] connect $net
    dict incr tap_loads [$net getName]
    puts [format "cts: %s on %s, %.1f um away, tap at %.1f ps" [$gate getName] [$net getName] \
        $distance [expr {$arrival * 1e12}]]
}
puts [format "cts: mean flop latency %.1f ps, %d SRAM gates on %d taps" [expr {$flop_latency * 1e12}] \
    [llength $sram_gates] [dict size $tap_loads]]
estimate_parasitics -placement
report_worst_slack -max
foreach gate $sram_gates {
    set arrival [clock_arrival [get_pins [$gate getName]/GCLK]]
    if {$arrival eq ""} {
        error "[$gate getName] has no clock arrival"
    }
    puts [format "cts: %s/GCLK at %.1f ps, %.1f ps ahead of the mean flop" [$gate getName] \
        [expr {$arrival * 1e12}] [expr {($flop_latency - $arrival) * 1e12}]]
}

# scan chains by clock leaf
# Stitched by location alone, neighbours in a chain often sit on different gated branches, whose
# skew then needs a delay cell on most shift paths. Each chain is reordered so that flops on one
# leaf net follow each other, and a flop that feeds the next one's D input, such as a
# synchronizer's first stage, keeps its follower.
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [list port [$port getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list flop $inst]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set successor {}
set heads {}
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SI]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} {
        continue
    }
    lassign [scan_source $scan_pin] kind source
    switch $kind {
        port {dict set heads $source $inst}
        flop {dict set successor $source $inst}
        default {error "scan input of [$inst getName] is driven by neither a flop nor a scan port"}
    }
}

set chain_count [llength [dict keys $heads]]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set flop [dict get $heads "scan_in\[$k\]"]
    set chain {}
    while {1} {
        lappend chain $flop
        if {![dict exists $successor $flop]} {
            break
        }
        set flop [dict get $successor $flop]
    }
    lappend chains $chain
}

proc leaf_changes {chain} {
    set changes 0
    set previous ""
    foreach flop $chain {
        set net [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} {
            incr changes
        }
        set previous $net
    }
    return $changes
}

# whether a clock gate lies between a clock pin and its root
proc clock_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set new_chains {}
set moved_ends 0
foreach chain $chains {
    # a flop whose functional output feeds the next flop's D stays ahead of it
    set units {}
    for {set i 0} {$i < [llength $chain]} {incr i} {
        set flop [lindex $chain $i]
        set unit [list $flop]
        while {$i + 1 < [llength $chain]} {
            set next [lindex $chain [expr {$i + 1}]]
            lassign [scan_source [$next findITerm D]] kind source
            if {$kind ne "flop" || $source ne [lindex $unit end]} {
                break
            }
            lappend unit $next
            incr i
        }
        lappend units $unit
    }
    set groups {}
    foreach unit $units {
        dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set keyed {}
    dict for {net group} $groups {
        set sum_x 0.0
        foreach unit $group {
            set sum_x [expr {$sum_x + [lindex [[lindex $unit 0] getLocation] 0]}]
        }
        lappend keyed [list [expr {$sum_x / [llength $group]}] $group]
    }
    set new_units {}
    set upward 1
    foreach entry [lsort -real -index 0 $keyed] {
        set ordered {}
        foreach unit [lindex $entry 1] {
            lappend ordered [list [lindex [[lindex $unit 0] getLocation] 1] $unit]
        }
        set ordered [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $ordered]
        foreach item $ordered {
            lappend new_units [lindex $item 1]
        }
        set upward [expr {!$upward}]
    }

    # ends on ungated flops
    # Sign-off times the scan ports in the mission mode too, so each chain's first and last flop
    # are port registers, which must clock within 5% of the period of the mean arrival. Gated
    # flops clock later than the rest (on a run of e3c76e6 the end of chain 2, entry_dest[125] on
    # a tracker entry leaf, clocked 130.1 ps after the mean at SS), so where a chain would begin or
    # end on one, the nearest lone ungated flop of that chain, not a spare, takes the place.
    foreach end {last first} {
        set order [expr {$end eq "last" ? [lreverse $new_units] : $new_units}]
        set found -1
        for {set i 0} {$i < [llength $order]} {incr i} {
            set unit [lindex $order $i]
            set flop [lindex $unit 0]
            if {[llength $unit] == 1 && ![string match spare_* [$flop getName]] &&
                ![clock_gated [$flop findITerm CLK]]} {
                set found $i
                break
            }
        }
        if {$found < 0} {
            error "scan: a chain has no lone ungated flop for its $end place"
        }
        if {$found == 0} {
            continue
        }
        set unit [lindex $order $found]
        set order [linsert [lreplace $order $found $found] 0 $unit]
        set new_units [expr {$end eq "last" ? [lreverse $order] : $order}]
        incr moved_ends
    }
    set new_chain {}
    foreach unit $new_units {
        lappend new_chain {*}$unit
    }
    lappend new_chains $new_chain
}
puts "scan: $moved_ends chain ends moved onto ungated flops"

# restitch
foreach chain $chains {
    foreach flop $chain {
        [$flop findITerm SI] disconnect
    }
}
# A scan output net with functional loads stays behind when its port moves, still under the port's
# name, and a written netlist would short it to the port. It is renamed before the port leaves.
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_out\[$k\]"]
    set net [$port getNet]
    $port disconnect
    if {$net ne "NULL" && [$net getName] eq [$port getName]} {
        $net rename "scan_out_${k}_functional"
    }
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
    }
}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $new_chains $k]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    [$block findBTerm "scan_out\[$k\]"] connect $net
    puts [format "scan: chain %d, %d flops, leaf changes %d before and %d after" $k [llength $chain] \
        [leaf_changes [lindex $chains $k]] [leaf_changes $chain]]
}

# scan port buffers
# The restitch joins the chain ends straight to the scan ports, and the port buffers that placement
# gave them were removed above once unloaded. Each scan port gets a buffer at its pin again.
proc buffer_port {port master} {
    set block [ord::get_db_block]
    regsub -all {[][]} [$port getName] _ base
    set net [$port getNet]
    set buffer [odb::dbInst_create $block $master "${base}port_buffer"]
    set inner [odb::dbNet_create $block "${base}port_buffered"]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $port disconnect
        $port connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    # an output port keeps its own name on the net that it now meets
    if {[$port getIoType] ne "INPUT" && [$net getName] eq [$port getName]} {
        $net rename "${base}port_driver"
        $inner rename [$port getName]
    }
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set k 0} {$k < $chain_count} {incr k} {
    buffer_port [$block findBTerm "scan_in\[$k\]"] $port_buffer_master
    buffer_port [$block findBTerm "scan_out\[$k\]"] $port_buffer_master
}
puts "scan: [expr {2 * $chain_count}] scan port buffers"

# legalize the tree
estimate_parasitics -placement
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
report_clock_skew > $report_dir/5_1_tree_skew.rpt
report_worst_slack -max
report_worst_slack -min
write_db $build_dir/5_1_tree.odb
