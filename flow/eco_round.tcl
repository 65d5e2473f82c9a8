source flow/settings.tcl
set_thread_count $threads
source flow/eco_repair.tcl

# a further repair round on the ECO stage's routed layout, after the router cleanup (ECO=3)
# The ECO stage repairs on the extracted parasitics of the route before it, with the nets that it
# changes estimated from placement. With ECO_SCOPE=timing it repairs setup and hold alone and
# leaves the clock slew and data slew misses of the routed layout (r22: clock slew 108.6 ps at TT
# on 10 pins, data slew on 133 pins at SS). This round reads the ECO stage's routed database and
# its extraction (after the router cleanup, flow/eco_clean.tcl) and repairs:
# - the far clock sinks (flow/clock_far_sinks.tcl),
# - slew, on the nets whose worst setup slack leaves room for a buffer (below),
# - setup and hold, with the ECO stage's margins,
# and reroutes the nets of every new, resized or moved cell as the ECO stage does.
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/7_eco_clean.odb
source flow/corners.tcl
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner slow $build_dir/7_eco_clean.spef
read_spef -corner fast $build_dir/7_eco_clean.spef
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set timing_report $report_dir/7_eco_round_timing.rpt
puts "eco_round: before the repair, on the ECO stage's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report

# clock pins over the slew limit (flow/clock_far_sinks.tcl)
# The limit is 60 ps at TT; the repair sees the slow corner, where the clock pins of r22 read
# about 1.06 times their TT slew (the atomic flop of entry 11: 115.4 against 108.6 ps), so a bound
# of 62 ps there stands for 58.5 ps at TT. A clock gate that drives a slow pin itself is resized
# here, by odb, ahead of the parasitics for the repair.
source flow/clock_far_sinks.tcl
set resized_gates [clock_gate_upsize eco_round_clock_gate 62]

# parasitics for the repair
# read_spef after estimate_parasitics leaves a net that the SPEF lacks with no wire at all (a new
# net of 49 um read 0 fF of wire, where the estimate alone gave 10.7 fF), so no net is created
# by odb here: every later edit goes through the resizer (insert_buffer, repair_design,
# repair_timing), which estimates the nets that it changes from placement. The estimate is set
# up first, then the ECO stage's extraction replaces it on every net. The nets that the repair
# changes are mostly nets of the layout (resized drivers), which route about 1.25 times the
# estimate's resistance and 1.3 times its capacitance (r22, scripts/wire_calibration.tcl). The
# ECO stage's 1.8 and 1.6, measured on the nets that it added, overstate them: on r22 with the
# far-sink buffers below, the setup repair at those ratios went from -19.5 to -78.6 ps, its worst
# path through a repair buffer's existing 38.5 fF net, which once touched read 122 ps of wire
# delay (a tracker clock gate enable); at 1.25 and 1.3 it ended at +21.4 ps (ECO_ROUTE=0 trials).
set signal_wire_scale {1.25 1.3}
set clock_wire_scale {2.5 1.55}
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "eco_round: no signal wire setting in the platform's RC settings"
}
set_wire_rc -signal -resistance [expr {$r * [lindex $signal_wire_scale 0]}] \
    -capacitance [expr {$c * [lindex $signal_wire_scale 1]}]
if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "eco_round: no M5 setting in the platform's RC settings"
}
set_wire_rc -clock -resistance [expr {$r * [lindex $clock_wire_scale 0]}] \
    -capacitance [expr {$c * [lindex $clock_wire_scale 1]}]
estimate_parasitics -placement
read_spef -corner slow $build_dir/7_eco_clean.spef
read_spef -corner fast $build_dir/7_eco_clean.spef
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use

# far clock sinks (flow/clock_far_sinks.tcl): a sink is far when it lies more than 30 um from
# its leaf buffer (r22's leaves hold their near sinks within 20 um); far sinks within 15 um of
# each other share a buffer. On r28 eight spare flops moved onto far-sink buffers of their own, and
# the spare check then found them off every functional leaf: a spare flop moves only with a
# functional far sink beside it.
set far_sink_buffers [clock_far_sink_buffers eco_round_far_sink 62 30 15]
puts "eco_round: after the clock edits"
report_worst_slack -max
report_worst_slack -min

# slew
# On r22 the ECO stage's slew repair (r23) left 2 of 133 pins over the limit, but its buffers on
# the tracker's clock gate enables routed 1.6 times longer than their estimate and took setup to
# -47.0 ps. Here a net whose pins are over the slew limit is repaired only where its driver's
# worst setup slack is at least slew_slack_ps; the others are held from repair_design (dont_touch)
# and listed, and stay open.
set slew_slack_ps 40
proc slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        dict set nets [get_full_name $net] $net
    }
    return $nets
}
proc driver_slack_ps {net} {
    set slack ""
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF" && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    return $slack
}
# A larger driver lowers a net's slew without a new stage. On r27c the held nets (setup slack
# under 40 ps at their driver) were mostly single scan flops (SDFHx1) whose QN reaches a gate 30
# to 40 um away: on r27c's extraction entry_dest[96] as SDFHx3 read 139 ps at its pins (342 ps as
# SDFHx1) and 95.7 ps of setup slack (22.4 ps). Each driver of a net over the limit takes the
# smallest larger size of its own cell family and threshold that brings the net's pins under the
# limit, or the largest there is. Sizes that the repair may not use stay out (dont_use), except
# the scan flop's own family: a scan flop of another drive strength keeps the chain as it is.
proc driver_sizes {master_name} {
    global dont_use
    if {![regexp {^(.+?)x(\d+(?:p\d+)?|p\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> base size fast vt]} {
        return {}
    }
    set own [string map {p .} $size]
    set sizes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.+?)x(\d+(?:p\d+)?)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> other_base other_size other_fast other_vt]} {
                continue
            }
            if {$other_base ne $base || $other_vt ne $vt} {
                continue
            }
            set value [string map {p .} $other_size]
            if {$value <= $own} {
                continue
            }
            set barred 0
            foreach pattern $dont_use {
                if {[string match $pattern $name] && ![string match SDFH* $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend sizes [list [expr {$value + ($other_fast eq "f" ? 0.01 : 0.0)}] $name]
            }
        }
    }
    return [lmap entry [lsort -real -index 0 $sizes] { lindex $entry 1 }]
}
proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        foreach value [list $slew $fall] {
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}
set slew_limit_ps 320
set upsized {}
dict for {name net} [slew_nets] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set slew_before [net_worst_slew $net]
    set chosen ""
    foreach size [driver_sizes $master] {
        replace_cell $cell $size
        set chosen $size
        if {[net_worst_slew $net] <= $slew_limit_ps} {
            break
        }
    }
    if {$chosen ne ""} {
        dict set upsized [get_full_name $cell] [list $master $chosen]
        puts [format "eco_round: %s %s to %s, %s from %.1f to %.1f ps" [get_full_name $cell] $master $chosen \
            $name $slew_before [net_worst_slew $net]]
    }
}
puts "eco_round: [dict size $upsized] drivers of nets over the slew limit upsized"

# Setup first, so that the slew repair sees which nets keep room for a buffer; a second setup
# pass after it mends what its buffers cost.
eco_repair_setup eco_round -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal
set held {}
dict for {name net} [slew_nets] {
    set slack [driver_slack_ps $net]
    if {$slack ne "" && $slack < $slew_slack_ps} {
        set_dont_touch $net
        dict set held $name $slack
    }
}
puts "eco_round: [dict size [slew_nets]] nets over the slew limit, [dict size $held] of them held (setup slack under $slew_slack_ps ps at their driver)"
dict for {name slack} $held {
    puts [format "eco_round: held %s (%.1f ps)" $name $slack]
}
# A held net that a buffer drives, and that the largest buffer leaves over the limit, has its
# buffer far from its loads: on r27c place8299 stood at x = 97.9 um and its eleven loads at 157 to
# 168 um (net8298, 331 ps as BUFx24 on the estimate). Such a buffer moves half way from its own
# driver towards the centre of its loads, which splits the wire in two without a new stage.
set moved_buffers {}
dict for {name slack} $held {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set source NULL
    if {$input_net ne "NULL"} {
        set source [$input_net getFirstOutput]
    }
    if {$source eq "NULL"} {
        continue
    }
    lassign [$source getAvgXY] found from_x from_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[sta::sta_to_db_pin $driver] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    set master [$inst getMaster]
    set x [expr {round(($from_x + $sum_x / $count) / 2.0 - [$master getWidth] / 2.0)}]
    set y [expr {round(($from_y + $sum_y / $count) / 2.0 - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    lappend moved_buffers [$inst getName]
    puts [format "eco_round: %s moved from %.1f, %.1f to %.1f, %.1f um, half way from its driver to its %d loads" \
        [$inst getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count]
}
repair_design

# slew that repair_design leaves, on the nets not held
# As in the ECO stage (flow/eco.tcl): load pins still over the limit get a buffer of their own at
# their centre. A driver pin over the limit gets a buffer beside it that takes all its loads, so
# that it drives only a short wire.
proc slow_pin_groups {held} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set loads {}
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $held $net_name]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            dict lappend loads $net_name $pin
        } else {
            dict set drivers $net_name $pin
        }
    }
    return [list $loads $drivers]
}
lassign [slow_pin_groups $held] slow_loads slow_drivers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_index 0
dict for {net_name pin} $slow_drivers {
    if {[dict exists $slow_loads $net_name]} {
        dict unset slow_loads $net_name
    }
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_round_slew_buffer_$slew_index -net_name eco_round_slew_net_$slew_index
    incr slew_index
}
dict for {net_name pins} $slow_loads {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [string map {[ \\[ ] \\]} $net_name]] \
        -load_pins $pins -location $centre -buffer_name eco_round_slew_buffer_$slew_index \
        -net_name eco_round_slew_net_$slew_index
    incr slew_index
}
puts "eco_round: $slew_index nets with pins over the slew limit buffered ([dict size $slow_drivers] at their driver)"
dict for {name slack} $held {
    unset_dont_touch [get_nets [string map {[ \\[ ] \\]} $name]]
}
puts "eco_round: after the slew repair"
report_worst_slack -max
eco_repair_setup eco_round -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal

# delay cells serve the hold repair alone (margin as the ECO stage's)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells

# legalization, with the moved cells' nets estimated again at their legal places (eco_legalize,
# flow/eco_repair.tcl), then a second repair on those estimates and a second legalization, which
# moves only what that repair changes. On r36 the ECO stage (one repair) read -17.86 ps before the
# repair and -82.19 ps after legalization once the 83 cells that it moved (0.83 um on average,
# 4.75 um at most) had their nets estimated at their legal places.
eco_legalize eco_round $block $before
puts "eco_round: after legalization, the moved cells' nets estimated at their legal places"
report_worst_slack -max
report_worst_slack -min
eco_repair_setup eco_round -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
eco_legalize eco_round $block $before
check_placement
clock_far_sink_release $far_sink_buffers
puts "eco_round: after the repair, on extracted parasitics, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
# ECO_ROUTE=0 stops here, for a trial of the repair without the route
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    # an error, so that make keeps no database for the stage
    error "eco_round: stopped before the route (ECO_ROUTE=0), no database written"
}

set after [cell_states $block]
set touched {}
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
puts "eco_round: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_eco_round_congestion.drc
global_connect
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "eco_round: [llength $unguided] touched nets without guides, such as [lrange $unguided 0 4]"
}

# detailed route as the ECO stage's (flow/route_restart.tcl), with the same known pins
set end_iteration [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
source flow/route_restart.tcl
clear_nondefault_rules eco_round
set restarts [detailed_route_restarting eco_round [list {entry_dest\[186\]$_DFF_P_/D} {slot_status\[88\]$_DFFE_PP_/SE}] 20 \
    -output_drc $report_dir/7_eco_round_drc.rpt -droute_end_iter $end_iteration -verbose 1]
puts "eco_round: $restarts route restarts"
puts "eco_round: [detailed_route_num_drvs] violations after the last iteration"
write_db $build_dir/7_eco_round.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_round.spef
read_spef -corner slow $build_dir/7_eco_round.spef
read_spef -corner fast $build_dir/7_eco_round.spef
puts "eco_round: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_design_area
