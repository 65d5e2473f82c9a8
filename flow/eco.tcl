source flow/settings.tcl
source flow/eco_repair.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/7_droute.odb
source flow/corners.tcl
file mkdir $report_dir
set block [ord::get_db_block]

# parasitics of the routed layout, read ahead of any edit
# The SPEF comes from a session of its own (flow/extract.tcl): extracting here would re-encode
# the routed wires and drop the router's patches ahead of the detailed route below.
# Nets that the edits add or change get placement estimates (below, after the last edit and ahead
# of the repair); every other net keeps its extracted parasitics. Without the estimates the repair
# saw the nets that it added without wires: on r16 it buffered long nets with delay cells, which
# drove 28 fF at 665 ps of slew once routed (setup -261.7 ps against +10.1 ps at the repair).
read_spef -corner slow $build_dir/7_eco_start.spef
read_spef -corner fast $build_dir/7_eco_start.spef

# cells before the edits
# A cell that the leaf split or the repair adds, moves or resizes is legalized and its nets are
# rerouted; every other cell is locked in place.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

# routing changes are tracked from here
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# chain ends on a synchronizer first stage
# The leaf ordering after the tree keeps a flop ahead of the one that its output feeds only
# through buffers, so a first stage whose second stage takes it through an inverter can end a
# chain, which the crossing rule forbids. Its second stage is moved from its place in the chain
# to behind it.
proc functional_follower {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isSequential] && $pin eq "D"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

proc scan_follower {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

set rewired {}
foreach scan_out [$block getBTerms] {
    if {![string match scan_out* [$scan_out getName]]} {
        continue
    }
    set end_net [$scan_out getNet]
    set last [[$end_net getFirstOutput] getInst]
    if {![string match *first_stage* [$last getName]]} {
        continue
    }
    set second [functional_follower $last]
    if {$second eq ""} {
        error "eco: [$last getName] ends [$scan_out getName] and has no second stage"
    }
    set second_in [$second findITerm SI]
    set before_net [$second_in getNet]
    set after_pin [scan_follower [[$second findITerm QN] getNet]]
    if {$after_pin eq ""} {
        error "eco: no scan successor of [$second getName]"
    }
    set after_net [$after_pin getNet]
    $after_pin disconnect
    $after_pin connect $before_net
    $second_in disconnect
    $second_in connect $end_net
    $scan_out disconnect
    $scan_out connect $after_net
    foreach net [list $end_net $before_net $after_net] {
        dict set rewired [$net getName] $net
    }
    puts "eco: [$scan_out getName] ends on [$second getName] behind [$last getName]"
}

# wide clock leaves (flow/leaf_split.tcl)
# The clock tree stage cuts leaves that span more than 80 um; this stage cuts those that the edits
# since then have widened beyond it. On r22's routed layout the clock pins
# over the slew limit at TT (108.6 ps at worst) were the far sinks of leaves that span 67.5 to
# 78.0 um (the atomic flops of tracker entries 8, 10 and 11, 45 um and more from their leaf
# buffers, 100 to 115 ps at SS on the extraction, against about 50 ps at the other sinks) and
# five match registers of a 68.3 um leaf (75 to 80 ps at SS); one more far atomic flop (entry 25,
# 78 ps at SS) sits on a leaf of 52.7 um. Cutting every leaf of more than 60 um on r22 cut 32
# leaves with 32 buffers, put setup at -63.2 ps before the repair (u_reply.reply_match[21]), and
# the repair ended at -5.43 ps with 268 cells added and 1,079 nets to reroute; with 80 um (one leaf
# of 93.5 um cut) it ended at +14.07 ps. The stage keeps 80 um; the far sinks get buffers of
# their own below (flow/clock_slew.tcl).
# ECO_SCOPE=timing leaves out every edit for slew and the clock (leaf split, port register
# leaves, far-sink buffers, the slew repair and the slew buffers below) and repairs setup and hold
# alone. On r22 the full stage touched 569 nets, and the nets that it added came out of the route
# about 1.6 times longer than their estimate (r23: -47.0 ps once routed against +14.07 ps at the
# repair; on those ratios the repair ends at -40.18 ps, r24), the worst on the slew repair's
# buffers in the tracker's clock gate enables. With the timing repair alone the same estimate
# reads +20.55 / +10.00 ps (46 resized cells, 4 setup and 115 hold buffers). The slew and clock
# slew misses are then left as they are.
set eco_scope [expr {[info exists ::env(ECO_SCOPE)] ? $::env(ECO_SCOPE) : "full"}]
if {$eco_scope ni {full timing}} {
    error "eco: ECO_SCOPE is full or timing, not $eco_scope"
}
set timing_only [expr {$eco_scope eq "timing"}]
puts "eco: scope $eco_scope"
source flow/leaf_split.tcl
if {!$timing_only} {
    set rewired [dict merge $rewired [split_wide_leaves eco_leaf_split 80 20 1]]
    set rewired [dict merge $rewired [join_spare_leaves]]
}

# the mission constraints with the scan inputs free, so that shift paths are repaired too
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
set timing_report $report_dir/7_eco_timing.rpt
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report


# port registers near the mean (flow/port_clock.tcl)
# The global route stage moves the leaves of early and late port registers on its estimate; this
# stage moves those that the extracted layout still puts beyond the bounds. The bounds are 50 ps
# early and late (the limit is 5% of the period, 55.6 ps): on the extraction the stage reads the
# arrivals that sign-off reads. At 45 and 40 ps, on r22's routed layout, where every port register
# was within 46.8 ps of the mean, the stage moved five leaves of registers 40.1 to 43.5 ps late one
# level up and buffered 28 early registers, and setup went from -19.47 to -67.2 ps before the
# repair, which then ended at -14.44 ps on 4 endpoints.
source flow/port_clock.tcl
set period 1111e-12
set port_registers [port_clock_registers]
port_clock_report eco $port_registers $period
if {!$timing_only} {
    set rewired [dict merge $rewired [port_clock_repair eco port $port_registers 50e-12 50e-12]]
}

# far clock sinks over the slew limit (flow/clock_slew.tcl)
source flow/clock_slew.tcl
if {!$timing_only} {
    set rewired [dict merge $rewired [far_sink_buffers eco_far_sink 62]]
}

# parasitics for the repair
# The estimate comes after the last edit by odb, since an estimate ahead of such edits stops the
# repair with EST-0104. The extracted parasitics then replace it on every net that the SPEF holds,
# except the nets that the edits above changed, and the repair estimates each net that it changes
# from placement. A net that a late leaf joins keeps its old wires in the SPEF, without the new
# pins, and would read too light.
proc spef_without {source target names} {
    set drop {}
    foreach name $names {
        dict set drop [string map {\\ {}} $name] 1
    }
    set indices {}
    set in [open $source r]
    set out [open $target w]
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$skip} {
            if {[string match {\*END*} $line]} {
                set skip 0
            }
            continue
        }
        if {[regexp {^\*D_NET (\S+) } $line -> index]} {
            if {[dict exists $indices $index]} {
                set skip 1
                incr dropped
                continue
            }
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            if {[dict exists $drop [string map {\\ {}} $name]]} {
                dict set indices $index 1
            }
        }
        puts $out $line
    }
    close $in
    close $out
    return $dropped
}
set kept_spef $build_dir/7_eco_kept.spef
set dropped [spef_without $build_dir/7_eco_start.spef $kept_spef [dict keys $rewired]]
puts "eco: [dict size $rewired] nets changed by the edits, $dropped of them estimated from placement"
# placement estimates with the wire capacitance and resistance scaled to the routed ECO nets
# On r22's routed layout (scripts/wire_calibration.tcl, 2,806 sampled signal nets against the
# sign-off extraction at SS) the extracted wire capacitance was 1.10 times the placement estimate
# for nets estimated under 3 fF, 1.29 times for 3 to 10 fF and 1.30 times over 10 fF. The nets
# that this stage added on r22 (r23: the 444 nets of its 3,653 new cells, CAL_NETS) came out of
# the route longer than that: wire capacitance 1.61 times the estimate at 3 to 10 fF and 1.63
# times over 10 fF, wire resistance 1.78 and 1.84 times; clock nets 1.57 and 2.49 times (the
# clock is estimated with M5's values, flow/corners.tcl, and is routed lower). With r23's
# estimates at 1.3 times the capacitance and the platform's resistance, the repair read
# +14.07 / +10.00 ps and the routed layout -47.02 / -16.91 ps, the worst on a long net that the
# slew repair had buffered and on a clock net that a far-sink buffer had lengthened. The nets
# that the repair adds or changes are estimated with these ratios, so that it sizes and places
# its buffers for the wire they will drive once routed.
set signal_wire_scale {1.8 1.6}
set clock_wire_scale {2.5 1.55}
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "eco: no signal wire setting in the platform's RC settings"
}
set_wire_rc -signal -resistance [expr {$r * [lindex $signal_wire_scale 0]}] \
    -capacitance [expr {$c * [lindex $signal_wire_scale 1]}]
if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "eco: no M5 setting in the platform's RC settings"
}
set_wire_rc -clock -resistance [expr {$r * [lindex $clock_wire_scale 0]}] \
    -capacitance [expr {$c * [lindex $clock_wire_scale 1]}]
estimate_parasitics -placement
read_spef -corner slow $kept_spef
read_spef -corner fast $kept_spef
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# repair on the routed layout
# Unchanged cells are locked through legalization, so only new and resized cells move. Buffers
# are not removed: the merged net's route stops the incremental global route with GRT-0703.
if {!$timing_only} {
    repair_design
}
# The setup margin covers the change in the rerouted nets' parasitics. On r19 the repair read
# +10.57 ps and the routed layout -18.96 ps (a gap of 29.5 ps at a margin of 10 ps); on r18 the
# routed layout read +12.31 ps. The margin is 20 ps.
eco_repair_setup eco -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal
# slew on the nets that the setup repair changed
if {!$timing_only} {
    repair_design
}

# slew that repair_design leaves
# repair_design passes some load pins that the extracted parasitics put over Liberty's limit: on
# r17b the test enables of the tracker's clock gates, on a BUFx24 net of 35 enables over 49 by 62
# um, read 433 ps at SS. The load pins of a net that are still over the limit get a buffer of
# their own at their centre.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_loads {}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
set slew_index 0
if {$timing_only} {
    set slow_loads {}
}
dict for {net_name pins} $slow_loads {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set centre [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
        -load_pins $pins -location $centre -buffer_name eco_slew_buffer_$slew_index \
        -net_name eco_slew_net_$slew_index
    incr slew_index
}
puts "eco: $slew_index nets with load pins over the slew limit buffered"
# delay cells serve the hold repair alone
unset_dont_use $hold_cells
# On r19 hold read +5.13 ps at the repair and -8.02 ps on the routed layout: the margin is 10 ps.
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
# legalization, with the moved cells' nets estimated again at their legal places (eco_legalize,
# flow/eco_repair.tcl)
eco_legalize eco $block $before
check_placement
puts "eco: after the repair, on extracted parasitics, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
port_clock_report eco $port_registers $period
# ECO_ROUTE=0 stops here, for a trial of the repair without the route
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    puts "eco: stopped before the route (ECO_ROUTE=0)"
    exit
}

# wires of every net on a new, resized or moved cell are rerouted
set after [cell_states $block]
set touched $rewired
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_eco_congestion.drc
global_connect
# every touched net with two pins or more needs guides for the detailed route
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] touched nets without guides, such as [lrange $unguided 0 4]"
}
# ECO_ROUTE=global stops here, for a trial of the repair and the global route
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "global"} {
    puts "eco: stopped after the global route (ECO_ROUTE=global)"
    exit
}

# detailed route of the touched nets
# ECO_END_ITER is the last router pass, from 0; a dirty first pass routes only the touched nets.
set end_iteration [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
# A pin without an access point (DRT-1231) restarts the route (flow/route_restart.tcl); the pins
# that stopped the stage's route on r22 (entry_dest[186]'s D; with ECO_SCOPE=timing, at 04d1e07,
# slot_status[88]'s scan enable, where the restart did not read the pin's name) lose their nets'
# wires ahead of the first.
source flow/route_restart.tcl
# the clock nets lose the tree's non-default rule first (flow/route_restart.tcl)
clear_nondefault_rules eco
set restarts [detailed_route_restarting eco [list {entry_dest\[186\]$_DFF_P_/D} {slot_status\[88\]$_DFFE_PP_/SE}] 20 \
    -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter $end_iteration -verbose 1]
puts "eco: $restarts route restarts"
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after the last iteration"
write_db $build_dir/7_eco.odb

# extracted timing after the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef -corner slow $build_dir/7_eco.spef
read_spef -corner fast $build_dir/7_eco.spef
puts "eco: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
port_clock_report eco $port_registers $period
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_design_area
