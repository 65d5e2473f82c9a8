source flow/settings.tcl
set_thread_count $threads

# router cleanup after the ECO stage
# The ECO stage's router can end with violations left in a few crowded spots, where clock nets
# with their double-spacing rule pass over the tracker: on r18, 23 markers at 139.1 to 139.5 um by
# 64.7 to 65.0 um after seven passes, the last of which cut only 49 to 23. Every signal net that
# the last pass's markers name loses its wires (its global-route guides stay), and the router runs
# again on the routed layout. A layout without markers passes through unchanged.
set report $report_dir/7_eco_drc.rpt
if {![file exists $report]} {
    error "eco_clean: no router report $report"
}
set markers 0
set names {}
set in [open $report r]
while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        # the names keep their backslashes, so they are split on blanks, not as a Tcl list
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                dict set names $name 1
            }
        }
    } elseif {![regexp {^\s*(bbox|$)} $line]} {
        error "eco_clean: unparsed line in $report: $line"
    }
}
close $in

read_db $build_dir/7_eco.odb
file mkdir $report_dir
set block [ord::get_db_block]

set destroyed {}
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_clean: net $name of the router report is not in the layout"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        error "eco_clean: net $name has no global-route guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend destroyed $name
    }
}
puts "eco_clean: $markers markers in the ECO stage's last pass, [llength $destroyed] nets rerouted"
foreach name $destroyed {
    puts "eco_clean: rerouted $name"
}

if {$markers > 0} {
    # ECO_CLEAN_ROUTE=0 stops before the route, for a trial of the report's reading
    if {[info exists ::env(ECO_CLEAN_ROUTE)] && $::env(ECO_CLEAN_ROUTE) eq "0"} {
        puts "eco_clean: stopped before the route (ECO_CLEAN_ROUTE=0)"
        exit
    }
    if {[llength $destroyed] == 0} {
        error "eco_clean: $markers markers name no signal net"
    }
    set end_iteration [expr {[info exists ::env(ECO_CLEAN_END_ITER)] ? $::env(ECO_CLEAN_END_ITER) : 64}]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
    # as the ECO stage's route (flow/route_restart.tcl): the clock nets carry no non-default rule,
    # and a pin without an access point loses its net's wire before the route starts again. On r27
    # the ECO stage's route restarted twice (u_range_table.xreq[265] and [268], D) and then stayed
    # at 215 markers from its fourth pass to its sixteenth, each pass taking seconds; this stage
    # routes them in a session of its own.
    source flow/route_restart.tcl
    clear_nondefault_rules eco_clean
    set restarts [detailed_route_restarting eco_clean {} 20 \
        -output_drc $report_dir/7_eco_clean_drc.rpt -droute_end_iter $end_iteration -verbose 1]
    puts "eco_clean: $restarts route restarts"
    puts "eco_clean: [detailed_route_num_drvs] violations after the last iteration"
} else {
    file copy -force $report $report_dir/7_eco_clean_drc.rpt
}
write_db $build_dir/7_eco_clean.odb
