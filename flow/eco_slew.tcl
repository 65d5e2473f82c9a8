source flow/settings.tcl
set_thread_count $threads

# the last slew fix (ECO=5): drivers upsized on the last fix's routed layout and its extraction
# On r30 (the repair round and the last fix on r27c) sign-off found one pin over Liberty's slew
# limit at SS (place7333/A, 331.3 ps), on a net whose driver the round had upsized on its
# estimate (317.1 ps there). This stage reads the last fix's routed database and extraction and
# gives the driver of each net over the limit the smallest larger size of its own cell family and
# threshold (flow/eco_round.tcl, driver_sizes) that brings the net's pins under the limit less a
# margin. A cell of another drive strength keeps its wires, so the extraction stays valid for the
# nets that it drives, and no estimate is set up: every net keeps its extracted parasitics. A net
# that the largest size leaves over the limit gets a buffer for its slow loads. The resized and
# new cells are legalized with all others locked, their nets routed again as in the repair round,
# and setup, hold and slew are read on the new extraction.
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/7_eco_fix.odb
source flow/corners.tcl
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner slow $build_dir/7_eco_fix.spef
read_spef -corner fast $build_dir/7_eco_fix.spef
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

set timing_report $report_dir/7_eco_slew_timing.rpt
puts "eco_slew: before the fix, on the last fix's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -violators >> $timing_report

# the size families of flow/eco_round.tcl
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
        foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
    }
    return $worst
}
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
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}

# Liberty's 320 ps less a margin for the rerouted nets
set slew_target_ps 300
set upsized 0
dict for {name net} [slew_nets] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "eco_slew: $name has no single cell driver; left"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set slew_before [net_worst_slew $net]
    set chosen ""
    foreach size [driver_sizes $master] {
        replace_cell $cell $size
        set chosen $size
        if {[net_worst_slew $net] <= $slew_target_ps} {
            break
        }
    }
    if {$chosen eq ""} {
        puts "eco_slew: $name, driven by $master, has no larger size; left"
        continue
    }
    incr upsized
    puts [format "eco_slew: %s %s to %s, %s from %.1f to %.1f ps" [get_full_name $cell] $master $chosen \
        $name $slew_before [net_worst_slew $net]]
}
puts "eco_slew: $upsized drivers upsized"

# nets that the largest size leaves over the limit
# A wire that is long against its loads keeps its slew whatever the driver's size: on r37's global
# route place9001 (BUFx6f) stood 75 um from its 13 loads, and on a run of e3c76e6, which ended
# with this stage, sign-off read up to 355.6 ps at them at SS. As in the repair round, the
# loads over the target get a buffer of their own at their centre, and a driver pin over it a
# buffer beside it that takes all its loads.
# insert_buffer places its buffer through the detailed placer, whose grid check_placement builds
# (without it insert_buffer crashed in dpl::Opendp::pointOffMacro)
check_placement
set buffered 0
dict for {name net} [slew_nets] {
    set loads {}
    set driver_pin ""
    foreach pin [get_pins -of_objects $net] {
        set worst 0.0
        foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$value ne "" && $value > $worst} {
                set worst $value
            }
        }
        if {$worst <= $slew_target_ps} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        } else {
            set driver_pin $pin
        }
    }
    if {$driver_pin ne ""} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [[sta::sta_to_db_pin $driver_pin] getAvgXY] found x y
        set centre [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } elseif {[llength $loads] > 0} {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    } else {
        continue
    }
    puts [format "eco_slew: %s, %.1f ps after upsizing, %d loads buffered at %.1f, %.1f um%s" $name \
        [net_worst_slew $net] [llength $loads] {*}$centre [expr {$driver_pin ne "" ? " beside its driver" : ""}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -load_pins $loads -location $centre \
        -buffer_name eco_slew_buffer_$buffered -net_name eco_slew_net_$buffered
    incr buffered
}
puts "eco_slew: $buffered nets buffered"
puts "eco_slew: after the upsizing, on the extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

set locked {}
foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq $state} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    # an error, so that make keeps no database for the stage
    error "eco_slew: stopped before the route (ECO_ROUTE=0), no database written"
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
if {[dict size $touched] == 0} {
    puts "eco_slew: no cell resized; the last fix's layout is kept"
    write_db $build_dir/7_eco_slew.odb
    file copy -force $build_dir/7_eco_fix.spef $build_dir/7_eco_slew.spef
    exit
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_slew: [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_eco_slew_congestion.drc
global_connect
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "eco_slew: [llength $unguided] touched nets without guides, such as [lrange $unguided 0 4]"
}

set end_iteration [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
source flow/route_restart.tcl
clear_nondefault_rules eco_slew
set restarts [detailed_route_restarting eco_slew [list {entry_dest\[186\]$_DFF_P_/D} {slot_status\[88\]$_DFFE_PP_/SE}] 20 \
    -output_drc $report_dir/7_eco_slew_drc.rpt -droute_end_iter $end_iteration -verbose 1]
puts "eco_slew: $restarts route restarts"
set violations [detailed_route_num_drvs]
puts "eco_slew: $violations violations after the last iteration"
if {$violations > 0} {
    error "eco_slew: the route ended with $violations violations"
}
write_db $build_dir/7_eco_slew.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_slew.spef
read_spef -corner slow $build_dir/7_eco_slew.spef
read_spef -corner fast $build_dir/7_eco_slew.spef
puts "eco_slew: after the fix, on its extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_check_types -max_slew -violators >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
