source flow/settings.tcl
source eco/b0_wires.tcl
set_thread_count $threads

set out_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/honeydew_art_b0"}]

# scratch session
# The router moves the wires of nets near the change and picks its own access via on every pin of
# a net that it routes. It runs here on a copy read from DEF, in which every other net is held as
# special wiring and the touched nets reach M2 pads on their pins' VIA12s alone; only the touched
# nets' new wires go back into B0's database (eco/b0_splice.tcl).
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $out_dir/b0_edit.def
source $out_dir/b0_pads.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m2 [$tech findLayer M2]

# held nets
set held 0
set held_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $pads [$net getName]] || $wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $swire [$tech findVia [lindex $shape 1]] [lindex $shape 2] [lindex $shape 3] NONE
        } else {
            odb::dbSBox_create $swire [$tech findLayer [lindex $shape 0]] {*}[lrange $shape 1 4] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "b0 route: $held nets held, $held_shapes shapes"

# pads
# A touched net's cell pins leave it, and a pin of the block on M2 stands on each pad. Pins with
# M2 of their own and macro pins stay, and the router reaches them above M1.
set pad_count 0
dict for {name net_pads} $pads {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "b0 route: no net $name"
    }
    set own_m2 [expr {[dict exists $direct $name] ? [dict get $direct $name] : {}}]
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {![[[$iterm getInst] getMaster] isBlock] && $pin ni $own_m2} {
            $iterm disconnect
        }
    }
    foreach pad $net_pads {
        lassign $pad pin x y xl yl xh yh
        set bterm [odb::dbBTerm_create $net b0_pad_[incr pad_count]]
        $bterm setIoType INOUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m2 $xl $yl $xh $yh
        $bpin setPlacementStatus FIRM
    }
}
puts "b0 route: [dict size $pads] nets, $pad_count pads"

# route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/b0_groute.drc
set end_iteration [expr {[info exists ::env(B0_END_ITER)] ? $::env(B0_END_ITER) : 64}]
detailed_route -output_drc $out_dir/b0_droute_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "b0 route: $violations violations after the last iteration"

# nets met
# The held nets cannot give way, so each held signal net in a marker is written to b0_met.txt;
# the next round of the change (Makefile, target b0) touches it as well.
set met {}
if {$violations > 0} {
    set report [open $out_dir/b0_droute_drc.rpt]
    set lines [split [string trimright [read $report] "\n"] "\n"]
    close $report
    if {[llength $lines] != 3 * $violations} {
        error "b0 route: [llength $lines] lines in the router's report for $violations markers"
    }
    foreach {type sources box} $lines {
        if {![regexp {^violation type: } $type] || ![regexp {^\s+srcs: (.*)$} $sources -> names]
            || ![regexp {^\s+bbox = } $box]} {
            error "b0 route: marker not read: $type / $sources / $box"
        }
        foreach source [split [string trim $names] " "] {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "b0 route: marker names no net of the layout: $name"
            }
            if {![dict exists $pads $name] && [$net getSigType] eq "SIGNAL"} {
                lappend met $name
            }
        }
    }
    set met [lsort -unique $met]
}
set met_file [open $out_dir/b0_met.txt w]
puts -nonewline $met_file [join $met "\n"]
close $met_file
if {$violations > 0} {
    error "b0 route: $violations violations left, [llength $met] held nets met ([lrange $met 0 4])"
}

# wires out
set routes_file [open $out_dir/b0_routes.tcl w]
puts $routes_file "# written by eco/b0_route.tcl"
set routes [dict create]
dict for {name net_pads} $pads {
    set wire [[$block findNet $name] getWire]
    dict set routes $name [expr {$wire eq "NULL" ? {} : [wire_steps $wire]}]
}
puts $routes_file [list set routes $routes]
close $routes_file
