source flow/settings.tcl
set_thread_count $threads

# The route runs in two stages, each written to its own database: the first from the global route
# (7_droute_first), the second from the first (7_droute). On r34's global route the router's first
# two passes took 2 h 43 min, and the whole route would outlast a working session.
set stage [expr {[info exists ::env(DROUTE_STAGE)] ? $::env(DROUTE_STAGE) : "7_droute"}]
set start [expr {[info exists ::env(DROUTE_START)] ? $::env(DROUTE_START) : "6_groute"}]
read_db $build_dir/$start.odb
file mkdir $report_dir
if {![grt::have_routes]} {
    error "$start.odb holds no global route"
}

# A stage that starts from a routed database takes the clock tree's non-default rule off first,
# as the ECO stages do (flow/route_restart.tcl): a route of a routed layout counts every clock
# wire at a pin against the rule's double spacing. A pin that the router finds without an access
# point (DRT-1231) has its net's wire taken off and the route starts again.
source flow/route_restart.tcl
if {$start ne "6_groute"} {
    clear_nondefault_rules $stage
}

# the first route keeps a via place free on every spare gate output (flow/spare_pins.tcl); the
# obstructions stay in the database through the ECO stages' routes and come off at 8_spare_access
if {$start eq "6_groute"} {
    source flow/spare_pins.tcl
    spare_reserve [ord::get_db_block]
}

# detailed route
# DROUTE_END_ITER cuts the router's passes short for a first pass whose violations are listed.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set restarts [detailed_route_restarting $stage {} 20 -output_drc $report_dir/${stage}_drc.rpt \
    -droute_end_iter $end_iteration -verbose 1]
puts "droute: $restarts route restarts"
# ASAP7's technology LEF has no antenna rules, so this reads zero and no diode is inserted
check_antennas -report_file $report_dir/${stage}_antenna.rpt

set violations [detailed_route_num_drvs]
puts "droute: $violations violations after the last iteration"
write_db $build_dir/$stage.odb
