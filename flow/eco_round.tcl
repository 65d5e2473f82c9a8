source flow/settings.tcl
set_thread_count $threads

# a further repair round on the ECO stage's routed layout
# The ECO stage repairs on the extracted parasitics of the route before it, with the nets that it
# changes estimated from placement, and some of those estimates miss: on r19 its repair read
# +10.57 / +5.13 ps and the routed layout -18.96 / -8.02 ps (a clock gate enable net of 29 fF from
# a repair buffer 102 um away). This round reads the ECO stage's routed database and its own
# extraction, repairs setup, hold and slew there with the same settings, and reroutes the nets
# of every new, resized or moved cell. It makes no clock edits: the leaf split and the port
# register clock buffers are the ECO stage's.
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/7_eco.odb
source flow/corners.tcl
file mkdir $report_dir
set block [ord::get_db_block]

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

# the ECO stage's extraction on every net; nets that the repair changes are estimated from placement
estimate_parasitics -placement
read_spef -corner slow $build_dir/7_eco.spef
read_spef -corner fast $build_dir/7_eco.spef
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use
set timing_report $report_dir/7_eco_round_timing.rpt
puts "eco_round: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_buffer_removal
repair_design

# load pins still over the slew limit get a buffer of their own at their centre (as in flow/eco.tcl)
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
        -load_pins $pins -location $centre -buffer_name eco_round_slew_buffer_$slew_index \
        -net_name eco_round_slew_net_$slew_index
    incr slew_index
}
puts "eco_round: $slew_index nets with load pins over the slew limit buffered"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells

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
puts "eco_round: after the repair, on extracted parasitics, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators
# ECO_ROUTE=0 stops here, for a trial of the repair without the route
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    puts "eco_round: stopped before the route (ECO_ROUTE=0)"
    exit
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

set end_iteration [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
detailed_route -output_drc $report_dir/7_eco_round_drc.rpt -droute_end_iter $end_iteration -verbose 1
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
