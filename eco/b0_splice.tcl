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

# the boxes of the rule check, around each touched net's pads and route, 2 um out
set boxes [dict create]
dict for {name net_pads} $pads {
    set xs {}
    set ys {}
    foreach pad $net_pads {
        lappend xs [lindex $pad 1]
        lappend ys [lindex $pad 2]
    }
    foreach step [dict get $routes $name] {
        if {[lindex $step 0] eq "point"} {
            lappend xs [lindex $step 1]
            lappend ys [lindex $step 2]
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set margin 2000
    dict set boxes $name [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# the router's rule check in each box, as a list of markers, each its report's three lines
set report_dir $out_dir/b0_drc
file mkdir $report_dir
proc rule_check {boxes tag} {
    global report_dir
    set markers [dict create]
    set index 0
    dict for {name box} $boxes {
        set report $report_dir/$tag-[incr index].rpt
        drt::check_drc -box $box -output_file $report
        set channel [open $report]
        set text [string trimright [read $channel] "\n"]
        close $channel
        set lines [expr {$text eq "" ? {} : [split $text "\n"]}]
        if {[llength $lines] % 3 != 0} {
            error "b0 splice: $report is not in markers of three lines"
        }
        foreach {type sources box_line} $lines {
            if {![regexp {^violation type: } $type] || ![regexp {^\s+srcs: } $sources]
                || ![regexp {^\s+bbox = } $box_line]} {
                error "b0 splice: marker not read in $report: $type / $sources / $box_line"
            }
            dict set markers [list $type $sources $box_line] $name
        }
    }
    return $markers
}

# Markers that the layout has without the touched nets' wires (A0's own, which the router's count
# leaves out) are read first, and only markers that the new wires add fail the splice.
set before [rule_check $boxes before]
puts "b0 splice: [dict size $before] markers in the boxes before the splice"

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

set after [rule_check $boxes after]
set added 0
dict for {marker name} $after {
    if {![dict exists $before $marker]} {
        puts "b0 splice: new marker near $name: [join $marker { }]"
        incr added
    }
}
puts "b0 splice: [dict size $after] markers in the boxes after the splice, $added of them new"
if {$added > 0} {
    error "b0 splice: $added markers added by the new wires"
}

write_db $out_db
write_def [file rootname $out_db].def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] [file rootname $out_db].v
