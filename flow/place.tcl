source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/3_pdn.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib $libs(slow) {
    read_liberty $lib
}
read_sdc $func_sdc
# the mission-mode case values are lifted here, so repair also buffers the scan enable and
# the reset bypass, which shift mode uses
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $report_dir

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / ($dbu * $dbu)}]
}

proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend cells $inst
        }
    }
    return $cells
}

# global placement
# Routability mode stays off: its inflation was 0.2% of the cell area and changed little, and on
# 8ae6887 it left 5,887 overflow on the congestion route below against 5,732 without it.
# The detailed router's misses lie over the tracker, whose match logic takes a broadcast of the
# request to every entry. Two sites of padding on every cell, kept by each legalization, and a
# density of 0.55 cut the global-route overflow there from 508 to 198 at an adjustment of 0.5.
set_placement_padding -global -right 2

# register seed
# Global placement starts from the register positions of 0f04acf's placement, which routed in
# r22 and r31, and places the rest incrementally. Unseeded, the netlist of 8ae6887 (about 1,200
# more instances in the issue select) took the tracker's entry registers into the channel
# between the SRAM rows and the issue unit west under them: 979,965 um of wire and 5,732
# overflow on the congestion route below, against 811,077 um and none for 0f04acf. Seeded, it
# keeps 0f04acf's arrangement (880,676 um, no overflow). Registers that 0f04acf lacks, and any
# whose name has changed, start unplaced.
set seed_file flow/place_seed.txt
set seeded 0
set seed [open $seed_file]
foreach line [split [read $seed] "\n"] {
    set fields [split [string trim $line] " "]
    if {[string match "#*" $line] || [llength $fields] != 3} {
        continue
    }
    lassign $fields name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr seeded
}
close $seed
puts "place: $seeded registers seeded from $seed_file"
global_placement -density $place_density -timing_driven -incremental
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout [join $tie /]
}
set placed_count [llength [$block getInsts]]
set placed_area [cell_area [logic_cells]]
puts [format "place: %d instances, %.1f um2 of logic cells after global placement" $placed_count $placed_area]

# spare groups
# groups stand at the centres of a grid of at most 28 um, so no site is more than 20 um from one.
# Grid points on the SRAM rows are dropped, and each pin channel gets its own group at mid-height.
set spare_pitch 28.0
set spare_set {SDFHx1 1 NAND2x1 2 NOR2x1 2 INVx1 2 AOI21x1 1 OAI21x1 1 AOI22x1 1 XOR2x2 1 AND2x2 1 OR2x2 1 BUFx2 1}
set spare_suffix _ASAP7_75t_L
set tie_master [$db findMaster [lindex $tie_low 0]]

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_width [expr {[$core xMax] - $core_lx}]
set core_height [expr {[$core yMax] - $core_ly}]

set macro_rows {}
foreach cell [get_cells -filter "ref_name == $macro_name"] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set sites {}
set keepouts {}
set channel_min [expr {int(4.0 * $dbu)}]
dict for {row_ly row_macros} $macro_rows {
    set row_macros [lsort -integer -index 0 $row_macros]
    set row_uy [lindex $row_macros 0 2]
    set row_lx [lindex $row_macros 0 0]
    set row_ux [lindex $row_macros end 1]
    lappend keepouts [list $row_lx $row_ly $row_ux $row_uy]
    for {set i 1} {$i < [llength $row_macros]} {incr i} {
        set west_ux [lindex $row_macros [expr {$i - 1}] 1]
        set east_lx [lindex $row_macros $i 0]
        if {$east_lx - $west_ux >= $channel_min} {
            lappend sites [list [expr {($west_ux + $east_lx) / 2}] [expr {($row_ly + $row_uy) / 2}]]
        }
    }
}

# hard blockages keep routing space, so a group there moves just past their east edge
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set columns [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set rows [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set group_width [expr {int(3.0 * $dbu)}]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_lx + int(($i + 0.5) * $core_width / $columns)}]
        set y [expr {$core_ly + int(($j + 0.5) * $core_height / $rows)}]
        foreach box $blockages {
            lassign $box lx ly ux uy
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                set x [expr {$ux + $group_width}]
            }
        }
        set kept_out 0
        foreach box $keepouts {
            lassign $box lx ly ux uy
            if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
                set kept_out 1
            }
        }
        if {!$kept_out} {
            lappend sites [list $x $y]
        }
    }
}

set set_area 0.0
dict for {name count} $spare_set {
    set master [$db findMaster $name$spare_suffix]
    set set_area [expr {$set_area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set spare_sets [expr {round($spare_share * $placed_area / $set_area)}]

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set group 0
foreach site $sites {
    lassign $site site_x site_y
    set sets_here [expr {($spare_sets + [llength $sites] - 1 - $group) / [llength $sites]}]
    set tie [odb::dbInst_create $block $tie_master spare_tie_$group]
    set tie_net [odb::dbNet_create $block spare_low_$group]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    set members [list $tie]
    for {set copy 0} {$copy < $sets_here} {incr copy} {
        dict for {name count} $spare_set {
            set master [$db findMaster $name$spare_suffix]
            for {set k 0} {$k < $count} {incr k} {
                set spare [odb::dbInst_create $block $master spare_${group}_[llength $members]]
                foreach iterm [$spare getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    switch [$mterm getName] {
                        CLK {$iterm connect $clock_net}
                        SE {$iterm connect $scan_enable}
                        SI {}
                        default {$iterm connect $tie_net}
                    }
                }
                lappend members $spare
            }
        }
    }
    set x [expr {$site_x - $group_width / 2}]
    set y $site_y
    foreach member $members {
        set width [[$member getMaster] getWidth]
        if {$x + $width > $site_x + $group_width / 2} {
            set x [expr {$site_x - $group_width / 2}]
            incr y $row_height
        }
        $member setLocation $x $y
        $member setPlacementStatus PLACED
        incr x $width
    }
    lappend spares {*}$members
    incr group
}
# spares reach the supplies before they are held
global_connect

# the tree builder must stay free to clock the spare flops
foreach spare $spares {
    if {![[$spare getMaster] isSequential]} {
        $spare setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_low_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2)" $group \
    [llength $spares] [cell_area $spares] [expr {100.0 * [cell_area $spares] / $placed_area}] $placed_area]

# scan chains
# chains are cut from the flops of one clock sorted west to east, and each chain snakes
# through its slice in bands of ten rows. A synchronizer's first stage, found by its register
# name or by a driver on the other clock, is always followed by its own second stage, so no
# chain ends on it.
proc chain_driver {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            # an SRAM output is no crossing
            if {[$master findMTerm CLK] eq "NULL"} {
                return ""
            }
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc snake_chains {flops count band} {
    set items {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend items [list $flop $x $y]
    }
    set items [lsort -integer -index 1 $items]
    set size [expr {int(ceil(double([llength $items]) / $count))}]
    set chains {}
    for {set start 0} {$start < [llength $items]} {incr start $size} {
        set keyed {}
        foreach item [lrange $items $start [expr {$start + $size - 1}]] {
            lassign $item flop x y
            set row [expr {$y / $band}]
            lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
        }
        set chain {}
        foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend chain [lindex $item 0]
        }
        lappend chains $chain
    }
    return $chains
}

set chain_plan {clk 7 ring_clk 1}
set domain {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set flop [sta::sta_to_db_inst $cell]
    set clock [clock_root [$flop findITerm CLK]]
    if {![dict exists $chain_plan $clock]} {
        error "scan flop [$flop getName] is clocked from '$clock', which has no chain"
    }
    dict set domain $flop $clock
}

set followers {}
set first_stages {}
dict for {flop clock} $domain {
    set driver [chain_driver [$flop findITerm D]]
    if {[string match *first_stage* [$flop getName]]} {
        lappend first_stages $flop
    } elseif {$driver ne "" && [clock_root [$driver findITerm CLK]] ne $clock} {
        lappend first_stages $flop
    }
    if {$driver ne "" && [dict exists $domain $driver] && [dict get $domain $driver] eq $clock} {
        dict lappend followers $driver $flop
    }
}

set chains {}
dict for {clock count} $chain_plan {
    set flops [dict keys [dict filter $domain value $clock]]
    lappend chains {*}[snake_chains $flops $count [expr {10 * $row_height}]]
}
set paired 0
foreach first $first_stages {
    if {![dict exists $followers $first]} {
        continue
    }
    incr paired
    set second [lindex [dict get $followers $first] 0]
    for {set k 0} {$k < [llength $chains]} {incr k} {
        set chain [lindex $chains $k]
        set at [lsearch -exact $chain $second]
        if {$at >= 0} {
            lset chains $k [lreplace $chain $at $at]
        }
    }
    for {set k 0} {$k < [llength $chains]} {incr k} {
        set chain [lindex $chains $k]
        set at [lsearch -exact $chain $first]
        if {$at >= 0} {
            lset chains $k [linsert $chain [expr {$at + 1}] $second]
        }
    }
}

puts "scan: [llength $first_stages] synchronizer first stages, $paired followed by their second stage"

for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    # the tie cell that stood in for the chain output goes
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    puts "scan: chain $k on [dict get $domain [lindex $chain 0]], [llength $chain] flops"
}

# port buffers
# Each switching port meets one buffer at its pin, so the outside sees one known load and the logic
# one known driver. The clock ports feed their tree roots and are left to the tree builder.
# buffer_ports skips inputs under case analysis, which was lifted from scan_en and test_mode above.
set ports_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
puts "place: [expr {[llength [$block getInsts]] - $ports_before}] port buffers"

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
detailed_placement
check_placement

# spares, ties and repair buffers join the supply nets
global_connect

# reports
estimate_parasitics -placement
set final_count [llength [$block getInsts]]
puts [format "place: %d instances after spares and repair (%d before spares)" $final_count $placed_count]
report_design_area
set timing_report $report_dir/4_place_timing.rpt
report_worst_slack -max
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
write_db $build_dir/4_place.odb

# layout picture
# save_image needs an off-screen display when the session has none
if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
set die [$block getDieArea]
set die_um [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set supplies_hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -area $die_um -width 2400 {*}$supplies_hidden $report_dir/4_place.png

# congestion on a throwaway global route
# The test command leaves it out (PLACE_CONGESTION=0), since none of its checks reads it.
if {![info exists ::env(PLACE_CONGESTION)] || $::env(PLACE_CONGESTION)} {
    dict for {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    # the clock nets have no tree yet and are left out. Ten rip-up rounds bound the run time, so
    # the overflow reads somewhat above what a full global route would leave.
    tee -file $report_dir/4_place_congestion.rpt [list global_route -allow_congestion -verbose \
        -congestion_iterations 10 -skip_large_fanout_nets 1000 -congestion_report_file $report_dir/4_place_congestion.drc]
    # the heat map is filled only on request outside the gui
    gui::set_heatmap Routing rebuild
    save_image -area $die_um -width 2400 {*}$supplies_hidden -display_option {{Heat Maps/Routing Congestion} true} \
        $report_dir/4_place_congestion.png
}
