source flow/settings.tcl
set_thread_count $threads

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/8_spare_access.odb
source flow/corners.tcl
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill and supplies
# Each gap takes fillers of its neighbours' implant, so every Vt flavour of the fill cells is offered.
set fillers {}
foreach cell $fill_cells {
    regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
    foreach flavour {R L SL} {
        lappend fillers ${base}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement

# hand-off files
# written ahead of extraction, which drops the router's patches
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells [list $tap_cell {*}$fillers] $build_dir/8_final.v

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_spef -corner slow $build_dir/8_final.spef
read_spef -corner fast $build_dir/8_final.spef
read_sdc $func_sdc
set timing_report $report_dir/8_final_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 10 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
report_clock_skew >> $timing_report
report_design_area

# layout picture
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
set die [$block getDieArea]
set die_um [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $die_um -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/8_final.png
