source flow/settings.tcl
source eco/b0_wires.tcl
set_thread_count $threads

set out_db [expr {[info exists ::env(B0_OUT)] ? $::env(B0_OUT) : "build/honeydew_art_b0/8_final.odb"}]
set out_dir [file dirname $out_db]

read_db $out_dir/b0_edit.odb
source $out_dir/b0_pads.tcl
source $out_dir/b0_routes.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]
set m2_half_width [expr {[$m2 getWidth] / 2}]

# touched nets
# Each net gets its pins' VIA12s back where A0 had them, a spare output's M2 piece with its via,
# and the scratch route's wires; the pads of the scratch route were the block pins there.
set steps_written 0
dict for {name net_pads} $pads {
    set net [$block findNet $name]
    set pins [dict create]
    foreach iterm [$net getITerms] {
        dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
    foreach bterm [$net getBTerms] {
        dict set pins [$bterm getName] $bterm
    }
    set steps {}
    foreach pad $net_pads {
        lassign $pad pin x y xl yl xh yh
        lappend steps {path M1 ROUTED} [list point $x $y] [list iterm $pin] {via VIA12}
        if {$xh - $xl > 28} {
            lappend steps {path M2 ROUTED} [list point [expr {$xl + $m2_half_width}] $y] \
                [list point [expr {$xh - $m2_half_width}] $y]
        }
    }
    set offset [llength $steps]
    foreach step [dict get $routes $name] {
        if {[lindex $step 0] in {branch short virtual}} {
            lset step 1 [expr {[lindex $step 1] + $offset}]
        }
        lappend steps $step
    }
    write_wire $net $steps $pins
    incr steps_written [llength $steps]
}
puts "b0 splice: [dict size $pads] nets written, $steps_written wire steps"

# rule check around the change
set report_dir $out_dir/b0_drc
file mkdir $report_dir
set markers 0
set index 0
dict for {name net_pads} $pads {
    lassign [wire_box [[$block findNet $name] getWire]] xl yl xh yh
    set margin 2000
    set report $report_dir/[incr index].rpt
    drt::check_drc -box [list [expr {$xl - $margin}] [expr {$yl - $margin}] [expr {$xh + $margin}] [expr {$yh + $margin}]] \
        -output_file $report
    if {[file size $report] > 0} {
        puts "b0 splice: rule check around $name finds violations ($report)"
        incr markers
    }
}
if {$markers > 0} {
    error "b0 splice: violations around $markers touched nets"
}

write_db $out_db
write_def [file rootname $out_db].def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] [file rootname $out_db].v
