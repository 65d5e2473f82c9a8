source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/6_groute.odb
file mkdir $report_dir
if {![grt::have_routes]} {
    error "6_groute.odb holds no global route"
}

# detailed route
# DROUTE_END_ITER cuts the router's passes short for a first pass whose violations are listed.
set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/7_droute_drc.rpt -droute_end_iter $end_iteration -verbose 1
# ASAP7's technology LEF has no antenna rules, so this reads zero and no diode is inserted
check_antennas -report_file $report_dir/7_droute_antenna.rpt

set violations [detailed_route_num_drvs]
puts "droute: $violations violations after the last iteration"
write_db $build_dir/7_droute.odb
