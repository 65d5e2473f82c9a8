source flow/settings.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/5_1_tree.odb
source flow/corners.tcl
estimate_parasitics -placement
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
file mkdir $report_dir
set before [llength [$block getInsts]]

# repair at both corners
# The HB delay cells are freed for hold, so the SRAM inputs and the scan shift paths take one
# delay cell where a chain of small buffers would be needed. The 10 ps hold margin covers the
# difference between placement parasitics and extraction.
set_dont_use $dont_use
unset_dont_use $hold_cells
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

# reports
estimate_parasitics -placement
puts [format "cts: %d instances after repair (%d before)" [llength [$block getInsts]] $before]
report_design_area
set timing_report $report_dir/5_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_clock_skew >> $timing_report
write_db $build_dir/5_cts.odb
