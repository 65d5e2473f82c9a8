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

# Each round reroutes the nets that it changed, and the next round repairs on those routes: on
# r15's tree one round met setup (+0.07 ps) before its reroute and missed it by 92 ps after,
# on the fabric reply inputs' long nets into the reply match registers.
# The margins cover the change from this estimate to the extracted layout. On r17b the repair
# ended at +10.18 ps of setup and +3.49 ps of hold (margins 10 and 5) and the extracted layout
# read -30.5 and -2.0 ps, so the setup margin is 45 ps and the hold margin 12 ps. The same route
# put 140 load pins over Liberty's 320 ps slew limit at SS (worst 433 ps) where the estimate had
# none, so the slew repair aims 20% under the limit.
set setup_margin 45
set hold_margin 12
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    # With the margins below, r21's first round (481 slew buffers, 286 setup buffers, 1,624
    # resized cells) left the incremental route congested (GRT-0116). A round whose incremental
    # route leaves congestion is routed again in full, which must end without overflow.
    set congestion_file $report_dir/6_groute_incremental.drc
    file delete $congestion_file
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file
    if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
        puts "groute: repair round $round left the incremental route congested, routed again in full"
        tee -append -file $report_dir/6_groute.rpt [list global_route -verbose -congestion_iterations 50 \
            -congestion_report_file $report_dir/6_groute_round_$round.drc]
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
# spread of the port registers' clock arrivals about the mean (flow/port_clock.tcl), reported
# only: the ECO stage moves leaves on the extracted layout. Moved here ahead of the repair on
# r21's global route (97 early registers buffered, 12 late leaves fed one level up, -80.1 to
# +59.7 ps about the mean before), the full route after the edits read -59.3 to +74.3 ps, since
# the tree's routes and with them the arrivals changed; those edits also stopped the next
# repair_design with EST-0104.
source flow/port_clock.tcl
set period 1111e-12
port_clock_report groute [port_clock_registers] $period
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
