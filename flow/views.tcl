source flow/settings.tcl
set_thread_count $threads

# one corner a session, so that no view takes another corner's delays
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/8_final.odb
foreach lib $libs($corner) {
    read_liberty $lib
}
read_spef $build_dir/8_final.spef
set ::clock_tree_built 1

# the block's own SDC without its port drivers
# write_timing_model would count the clock port's driving cell into every arc, and the
# integrating level brings its own drivers.
set sdc_text {}
foreach line [split [read [open $func_sdc]] "\n"] {
    if {![string match set_driving_cell* $line]} {
        lappend sdc_text $line
    }
}
eval [join $sdc_text "\n"]

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    set fillers {}
    foreach cell $fill_cells {
        regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
        lappend fillers ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L ${base}_ASAP7_75t_SL
    }
    write_verilog -remove_cells [list $tap_cell {*}$fillers] $views_dir/$design.v
    write_sdc -no_timestamp $views_dir/$design.sdc
    file copy -force $build_dir/8_final.spef $views_dir/$design.spef
    file copy -force $build_dir/8_final.gds $views_dir/$design.gds
}
