source flow/settings.tcl
set_thread_count $threads
source flow/eco_repair.tcl

# the last fix (ECO=4): setup and hold alone on the repair round's routed layout
# The repair round (flow/eco_round.tcl) estimates the nets that it adds and changes; once routed
# some read slower (r28: +22.38 ps at its repair, -5.31 ps on one endpoint once routed). This
# stage reads the round's routed database and extraction, repairs setup and hold with the round's
# margins and estimates, and reroutes the nets of every new, resized or moved cell, as the round
# does; it makes no clock or slew edit.
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/7_eco_round.odb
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

# parasitics: the estimate is set up first (the resizer estimates the nets that it changes, at
# r22's own ratios as in the round), then the round's extraction replaces it on every net
set signal_wire_scale {1.25 1.3}
set clock_wire_scale {2.5 1.55}
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "eco_fix: no signal wire setting in the platform's RC settings"
}
set_wire_rc -signal -resistance [expr {$r * [lindex $signal_wire_scale 0]}] \
    -capacitance [expr {$c * [lindex $signal_wire_scale 1]}]
if {![regexp -line {^set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "eco_fix: no M5 setting in the platform's RC settings"
}
set_wire_rc -clock -resistance [expr {$r * [lindex $clock_wire_scale 0]}] \
    -capacitance [expr {$c * [lindex $clock_wire_scale 1]}]
estimate_parasitics -placement
read_spef -corner slow $build_dir/7_eco_round.spef
read_spef -corner fast $build_dir/7_eco_round.spef
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $dont_use

set timing_report $report_dir/7_eco_fix_timing.rpt
puts "eco_fix: before the repair, on the round's extraction"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_checks -path_delay max -format full -fields {cap slew} >> $timing_report

eco_repair_setup eco_fix -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells

# legalization, with the moved cells' nets estimated again at their legal places (eco_legalize,
# flow/eco_repair.tcl), then a second repair on those estimates and a second legalization, which
# moves only what that repair changes. On r36 the ECO stage (one repair) read -17.86 ps before the
# repair and -82.19 ps after legalization once the 83 cells that it moved (0.83 um on average,
# 4.75 um at most) had their nets estimated at their legal places.
eco_legalize eco_fix $block $before
puts "eco_fix: after legalization, the moved cells' nets estimated at their legal places"
report_worst_slack -max
report_worst_slack -min
eco_repair_setup eco_fix -setup_margin 20 -repair_tns 100 -max_passes 10 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
eco_legalize eco_fix $block $before
check_placement
puts "eco_fix: after the repair, on extracted parasitics, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
    # an error, so that make keeps no database for the stage
    error "eco_fix: stopped before the route (ECO_ROUTE=0), no database written"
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
    # nothing changed: the round's routed layout and extraction stand as the fix's
    puts "eco_fix: no cell added, resized or moved; the round's layout is kept"
    write_db $build_dir/7_eco_fix.odb
    file copy -force $build_dir/7_eco_round.spef $build_dir/7_eco_fix.spef
    exit
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_fix: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/7_eco_fix_congestion.drc
global_connect
set unguided {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "eco_fix: [llength $unguided] touched nets without guides, such as [lrange $unguided 0 4]"
}

# detailed route as the ECO stage's (flow/route_restart.tcl), with the same known pins
set end_iteration [expr {[info exists ::env(ECO_END_ITER)] ? $::env(ECO_END_ITER) : 64}]
source flow/route_restart.tcl
clear_nondefault_rules eco_fix
set restarts [detailed_route_restarting eco_fix [list {entry_dest\[186\]$_DFF_P_/D} {slot_status\[88\]$_DFFE_PP_/SE}] 20 \
    -output_drc $report_dir/7_eco_fix_drc.rpt -droute_end_iter $end_iteration -verbose 1]
puts "eco_fix: $restarts route restarts"
set violations [detailed_route_num_drvs]
puts "eco_fix: $violations violations after the last iteration"
if {$violations > 0} {
    error "eco_fix: the route ended with $violations violations"
}
write_db $build_dir/7_eco_fix.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco_fix.spef
read_spef -corner slow $build_dir/7_eco_fix.spef
read_spef -corner fast $build_dir/7_eco_fix.spef
puts "eco_fix: after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_design_area
