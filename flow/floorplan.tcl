source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib $libs(slow) {
    read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# SDFHx1 has the same QN output as DFFHQN, so the swap keeps every functional pin.
# the scan input stays open here and is stitched by location after global placement
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set plain_flops {}
foreach cell [get_cells -filter "ref_name =~ DFFHQN*"] {
    lappend plain_flops [sta::sta_to_db_inst $cell]
}
foreach flop $plain_flops {
    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $plain_flops] flops swapped to [$scan_master getName]"
set unscanned [get_cells -filter "ref_name !~ SDFH* && ref_name != $macro_name" [all_registers -edge_triggered -cells]]
set kinds {}
foreach cell $unscanned {
    dict incr kinds [get_property $cell ref_name]
}
puts "scan: [llength $unscanned] flops stay off the chains ($kinds)"

# outline from the scan netlist
set macros [get_cells -filter "ref_name == $macro_name"]
set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

# spare groups join after placement at this share of the cell area
set core_area [expr {($cell_area * (1.0 + $spare_share) + $macro_area) / $utilization}]
set site_master [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
lassign $frozen_core core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "frozen core $core_width x $core_height um is off the site grid"
}
set band_height [expr {$core_height - 2 * $macro_height - 2 * $macro_halo}]
if {$band_height < 10 * $row_height} {
    error "core height $core_height um leaves no band between the SRAM rows"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), %.1f%% at the start against %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * $core_area * $utilization / ($core_width * $core_height)}] [expr {100 * $utilization}]]

# the margin keeps the core on the row and track grids and leaves room for the pins
set margin 2.16
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# srams
# columns run west to east: old values, operands, then the combining buffer next to issue.
# Even columns face west (R0) and odd columns east (MY), so pairs share a pin channel and
# back-to-back neighbours keep a small gap. Only 8% of the core stays east of the block, for
# issue, reply and the fabric registers. With a sixth there, the tracker overflowed the full west
# end into the band and the east, and 2,600 nets crossed the SRAM columns against about 1,900
# horizontal tracks.
set channel_width 8.0
set back_gap 2.0
set columns 7
set block_width [expr {$columns * $macro_width + 3 * $channel_width + 3 * $back_gap}]
set east_share 0.08
set block_lx [expr {$core_ux - $east_share * $core_width - $block_width}]
set block_lx [expr {$core_lx + round(($block_lx - $core_lx) / $site_width) * $site_width}]

# combining lanes k and k + 4 take the same host data lane and share their 64 write data
# nets, so each such pair faces across one pin channel and the shared nets only cross it
set column_plan {
    {old 0 old 1}
    {opnd 0 opnd 1}
    {opnd 2 comb 8}
    {comb 0 comb 1}
    {comb 4 comb 5}
    {comb 2 comb 3}
    {comb 6 comb 7}
}
set sram_names {}
foreach cell $macros {
    set name [get_full_name $cell]
    if {![regexp {(old|opnd|comb)_sram\[?([0-9]+)} $name -> group index]} {
        error "SRAM $name belongs to no known group"
    }
    dict set sram_names $group$index [[sta::sta_to_db_inst $cell] getName]
}

# M4 pins land on tracks when the macro origin is on the 48 nm grid
set pin_grid 0.048
set south_y $core_ly
set north_y [expr {floor(($core_uy - $macro_height) / $pin_grid + 1e-6) * $pin_grid}]
set x $block_lx
set channels {}
for {set column 0} {$column < $columns} {incr column} {
    set orient [expr {$column % 2 == 0 ? "R0" : "MY"}]
    lassign [lindex $column_plan $column] north_group north_index south_group south_index
    set north [dict get $sram_names $north_group$north_index]
    set south [dict get $sram_names $south_group$south_index]
    place_macro -macro_name $north -location [list $x $north_y] -orientation $orient -exact
    place_macro -macro_name $south -location [list $x $south_y] -orientation $orient -exact
    set x [expr {$x + $macro_width}]
    if {$column % 2 == 0} {
        set x [expr {$x + $back_gap}]
    } elseif {$column < $columns - 1} {
        lappend channels $x
        set x [expr {$x + $channel_width}]
    }
}
foreach cell $macros {
    [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

# pin channels
# soft blockages keep global placement out of the channels, so the SRAM pins keep their
# routing. Legalization may still use them for repair buffers and the spare groups.
foreach channel_lx $channels {
    set channel_ux [expr {$channel_lx + $channel_width}]
    create_blockage -region [list $channel_lx $south_y $channel_ux [expr {$south_y + $macro_height}]] -soft
    create_blockage -region [list $channel_lx $north_y $channel_ux [expr {$north_y + $macro_height}]] -soft
}

# pins
# pins alternate between M4 and M6 tracks at an even pitch along each edge, and every
# interface stays one run in bit order
proc interface_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

set west_edge {
    {host_req_valid host_req_ready host_req_opcode* host_req_addr* host_req_size* host_req_tag*
     host_req_data* host_req_be*}
    {clk rst_n}
    {host_rsp_valid host_rsp_ready host_rsp_tag* host_rsp_status* host_rsp_data*}
    {ring_clk ring_rst_n}
    {ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_irq ring_node_id*}
    {scan_en test_mode scan_in* scan_out*}
}
set east_edge {
    {fab_req_valid fab_req_opcode* fab_req_retry fab_req_tag* fab_req_dest* fab_req_addr*
     fab_req_size* fab_req_data* fab_req_be* fab_req_last fab_crd_return}
    {fab_rsp_valid fab_rsp_tag* fab_rsp_status* fab_rsp_data*}
    {lnk_err_valid lnk_err_code*}
}

set tech [ord::get_db_tech]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
set pin_clearance 1.0
set pin_length 0.192
set tracks {}
foreach layer_name $pin_layers {
    set grid [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY]
    dict set tracks $layer_name [list [lindex $grid 0] [expr {[lindex $grid 1] - [lindex $grid 0]}]]
}
foreach {x interfaces} [list [expr {$pin_length / 2}] $west_edge [expr {$die_ux - $pin_length / 2}] $east_edge] {
    set names {}
    foreach patterns $interfaces {
        lappend names {*}[interface_ports $patterns]
    }
    set pitch [expr {($die_uy - 2 * $pin_clearance) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [$tech findLayer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]]
        lassign [dict get $tracks [$layer getName]] track_origin track_step
        set y [expr {$die_uy - $pin_clearance - ($index + 0.5) * $pitch}]
        set y_track [expr {$track_origin + round(($y * $dbu - $track_origin) / $track_step) * $track_step}]
        place_pin -pin_name $name -layer [$layer getName] -location [list $x [expr {double($y_track) / $dbu}]] \
            -pin_size [list $pin_length [expr {double([$layer getWidth]) / $dbu}]] -force_to_die_boundary
        incr index
    }
}

# taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# band mouth
# The band in front of the old-value column and the first operand column serves no SRAM pin, and
# cells there added about 200 nets to the 1,750 that crossed the block's west edge, where M6
# over the rows and the band's own tracks give about 1,600. It is kept free for routing. Its taps
# move to its east edge, where the band's cells start again.
set mouth_ux [lindex $channels 0]
create_blockage -region [list $block_lx [expr {$south_y + $macro_height}] $mouth_ux $north_y]
set tap_x [expr {round($core_lx * $dbu) + int(ceil(($mouth_ux - $core_lx) / $site_width)) * round($site_width * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > round($block_lx * $dbu) && [$box xMin] < round($mouth_ux * $dbu) &&
        [$box yMin] >= round(($south_y + $macro_height) * $dbu) && [$box yMax] <= round($north_y * $dbu)} {
        $inst setPlacementStatus PLACED
        $inst setLocation $tap_x [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}

report_design_area
write_db $build_dir/2_floorplan.odb
