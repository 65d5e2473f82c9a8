source flow/settings.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/5_cts.odb
source flow/corners.tcl
estimate_parasitics -placement
# The SDC's port budgets count from the mean clock arrival when it is read, so it is read again
# after each estimate, as sign-off reads it on the extracted layout. With the scaled capacitance
# below the clock arrives later than on the placement estimate that the budgets came from, and
# r17's first repair started from a hold miss of 72.7 ps at the fabric request registers.
proc estimate_and_constrain {} {
    estimate_parasitics -global_routing
    read_sdc $::func_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
}
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use
unset_dont_use $hold_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

# global route
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $report_dir/6_groute.rpt [list global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $report_dir/6_groute_congestion.drc]

# wire capacitance of the global routes, scaled to the extracted layout
# On r15 the global route's estimate gave the nets of 1 to 3 fF the capacitance that extraction
# found, but nets of 3 to 10 fF came out 1.11 times and nets over 10 fF 1.16 times as large (2,305
# sampled signal nets), and its repair met setup (+0.03 ps) where the routed layout missed it
# by 113 ps. With the metal layers' capacitance 1.15 times the platform's, the estimate on r15's
# global route gave the worst path's arrival within 1 ps of the extracted one (-60 ps of slack,
# the rest from the clock tree, whose estimate is slower at launch and capture: 18 ps later at
# the gated tracker leaf that launched and 28 ps later at the register leaf that captured, so
# the repair keeps a setup margin of 10 ps). Every estimate of this stage uses the scaled values;
# those of the other stages keep the platform's.
set capacitance_scale 1.15
set rc_file [open $platform_dir/setRC.tcl]
set scaled_layers 0
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $capacitance_scale}]
        incr scaled_layers
    }
}
close $rc_file
if {$scaled_layers != 6} {
    error "groute: $scaled_layers of the layers M2 to M7 found in the platform's RC settings"
}

# repair on routed parasitics
estimate_and_constrain
report_worst_slack -max
report_worst_slack -min

# port registers near the mean clock arrival (flow/port_clock.tcl), moved on the global route's
# estimate ahead of the repair and routed incrementally, so that the routes of the tree's other
# nets and with them the other arrivals stay. The placement estimate differs too much to decide
# on: on r21's tree it read -67.4 to +44.3 ps about the mean where the global route read -80.1 to
# +59.7 ps; and a full route after the edits moved every arrival (-59.3 to +74.3 ps).
# The estimator is reset to placement before the global route's estimate: without that, the
# first repair_design after the edits stopped with EST-0104.
source flow/port_clock.tcl
set period 1111e-12
set port_registers [port_clock_registers]
port_clock_report groute $port_registers $period
global_route -start_incremental
port_clock_repair groute grt_port $port_registers 45e-12 40e-12
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute_port_clock.drc
estimate_parasitics -placement
estimate_and_constrain
port_clock_report groute $port_registers $period

# Each round reroutes the nets that it changed, and the next round repairs on those routes: on
# r15's tree one round met setup (+0.07 ps) before its reroute and missed it by 92 ps after,
# on the fabric reply inputs' long nets into the reply match registers.
# The repair keeps a setup margin of 10 ps and a hold margin of 5 ps. Wider margins were tried on
# r21 (setup 45 ps and hold 12 ps, as r17b's routed layout read 40.7 and 5.5 ps worse than its
# global route's repair, and slew repair 20% under the limit): the first round added 481 slew
# buffers, 286 setup buffers and resized 1,624 cells, every round's incremental route ended
# congested (GRT-0115), and the rounds read -34.7, +0.9 and -12.7 ps of setup after their reroutes.
set setup_margin 10
set hold_margin 5
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    # The incremental route ends with an error where congestion remains (without
    # -allow_congestion; with it, r21's rounds went on congested, since the incremental route
    # writes no congestion report). A round whose incremental route is congested is routed
    # again in full, which must end without overflow, and the estimator is reset to placement
    # first, as after the port register edits.
    if {[catch {global_route -end_incremental -congestion_report_file $report_dir/6_groute_incremental.drc} message]} {
        puts "groute: repair round $round left the incremental route congested ($message), routed again in full"
        tee -append -file $report_dir/6_groute.rpt [list global_route -verbose -congestion_iterations 50 \
            -congestion_report_file $report_dir/6_groute_round_$round.drc]
        estimate_parasitics -placement
    }
    estimate_and_constrain
    set setup_slack [sta::worst_slack_cmd max]
    set hold_slack [sta::worst_slack_cmd min]
    puts [format "groute: repair round %d, setup %.2f ps, hold %.2f ps after its reroute" $round \
        [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
    if {$setup_slack >= $setup_margin * 1e-12 && $hold_slack >= $hold_margin * 1e-12} {
        break
    }
}
check_placement
global_connect

# reports
estimate_and_constrain
port_clock_report groute $port_registers $period
report_design_area
set timing_report $report_dir/6_groute_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
write_db $build_dir/6_groute.odb

# congestion map
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
set die [$block getDieArea]
set die_um [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_heatmap Routing rebuild
save_image -area $die_um -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $report_dir/6_groute_congestion.png
