source flow/settings.tcl

set design_file $build_dir/8_final.odb
if {[info exists ::env(CHECK_DESIGN)]} {
    set design_file $::env(CHECK_DESIGN)
}
set planned_instances 48000

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-6s  %-17s  %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

if {![file exists $design_file]} {
    puts "FAIL: cell checks cannot run, no database $design_file"
    exit 2
}
if {[string match *.def $design_file]} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "checking $design_file"

# cells by kind
# Fill and decap cells are CORE SPACER and count nowhere. Cells placed since synthesis carry
# a source type (TIMING for repair and tree buffers, DIST for taps), so the cells that remain
# with none are the synthesized netlist with its scan flops and the spares.
set counts [dict create logic 0 slvt 0 taps 0 macros 0 unplaced 0]
set areas [dict create synthesized 0.0 spares 0.0 macros 0.0 taps 0.0 logic 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {![$inst isPlaced]} {
        dict incr counts unplaced
    }
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
        dict incr counts taps
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
        dict incr counts logic
        dict set areas logic [expr {[dict get $areas logic] + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            dict incr counts slvt
        }
        if {[string match spare_* [$inst getName]]} {
            dict set areas spares [expr {[dict get $areas spares] + $area}]
        } elseif {[$inst getSourceType] eq "NONE"} {
            dict set areas synthesized [expr {[dict get $areas synthesized] + $area}]
        }
    }
}

# threshold flavours
set logic [dict get $counts logic]
set slvt_share [expr {$logic > 0 ? double([dict get $counts slvt]) / $logic : 1.0}]
verdict "SLVT share" [expr {$logic > 0 && $slvt_share <= $slvt_share_max}] \
    [format "%d of %d standard cells, %.1f%%, limit %.0f%%" [dict get $counts slvt] $logic \
        [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]

# instances against the plan, a figure
set instances [expr {$logic + [dict get $counts taps] + [dict get $counts macros]}]
puts [format "figure  %-17s  %d (%d standard cells, %d taps, %d macros, %d not placed), %.2f times the %d planned" \
    "placed instances" $instances $logic [dict get $counts taps] [dict get $counts macros] \
    [dict get $counts unplaced] [expr {double($instances) / $planned_instances}] $planned_instances]

# utilization at start, spares included
# The synthesized cells, spares, taps and macros over the core, as the floorplan check counts them.
# Repair has since resized some synthesized cells and removed a few buffers, so the figure is
# about 1% below the one taken from the floorplan database.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set start_area [expr {[dict get $areas synthesized] + [dict get $areas spares] + [dict get $areas taps] + \
    [dict get $areas macros]}]
set start_utilization [expr {$core_area > 0 ? $start_area / $core_area : 0.0}]
verdict "start utilization" [expr {abs($start_utilization - $utilization) <= 0.01}] \
    [format "%.1f%% (%.1f um2 synthesized, %.1f spares, %.1f taps, %.1f macros over %.1f um2), target %.0f%%" \
        [expr {100 * $start_utilization}] [dict get $areas synthesized] [dict get $areas spares] \
        [dict get $areas taps] [dict get $areas macros] $core_area [expr {100 * $utilization}]]
puts [format "figure  %-17s  %.1f%% of the core in standard cells, taps and macros" "utilization now" \
    [expr {$core_area > 0 ? 100 * ([dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]) / \
        $core_area : 0.0}]]

if {$failures > 0} {
    puts "FAIL: $failures cell checks failed"
    exit 1
}
puts "PASS: cell checks"
