set design honeydew_art
set build_dir build/$design
set report_dir $build_dir/reports

# every tool run takes this many threads
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_name fakeregfile_64x64

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

# threshold flavours, the first gives the flops and the clock tree
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
    set tag [dict get $vt_tags $vt]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# liberty by corner, the SRAM has a typical view only and serves every corner
set corners {slow typical fast}
set corner_process {slow SS typical TT fast FF}
foreach corner $corners {
    set process [dict get $corner_process $corner]
    set libs($corner) {}
    foreach vt $vt_list {
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    lappend libs($corner) $macro_lib
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the scan flops and gates are placed by hand
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# synthesis
set tracker_depth [expr {[info exists ::env(TRACKER_DEPTH)] ? $::env(TRACKER_DEPTH) : 48}]
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set clock_period_ps 1111
set slvt_share_max 0.25
set keep_nets {drop_pulse status_sel status_w1c irq_or credit_after event_rdata}
set keep_registers {credit_ok_new_1 credit_ok_new_2 credit_ok_replay_1 credit_ok_replay_2}

# constraints
set func_sdc sdc/func.sdc
set shift_sdc sdc/shift.sdc

# floorplan
set site asap7sc7p5t
set utilization 0.52
# 2.3% of the placed logic area, so that the frozen outline holds the mended RTL's cells, taps and
# spares within a point of the starting utilization
set spare_share 0.023
set aspect_ratio 0.25
# the core outline was frozen with the RTL at 0f04acf (about 4:1, 52% at its cell area) and the die-area goal rests on it
set frozen_core {297.378 74.250}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2
set pin_layers {M4 M6}

# power grid
set power_net VDD
set ground_net VSS
set grid_layers {M1 M2 M5 M6 M8 M9}

# placement
set place_density 0.55

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
# capacity that the global route holds back, by layer
# M2 and M3 carry the cell pins and take most of the router's end-of-line misses, and M5 and M7
# were 29% and 7% used at 0.25 throughout. M6 is not derated, since it is the only
# horizontal layer over the SRAM rows, and at 0.10 the crossing over the old-value column overflowed.
# M2 to M4 were held back by 0.5, 0.4 and 0.3 up to r33. 8ae6887's netlist needs about 5% more
# wire than 0f04acf's, most of it over the tracker: on the first global route after the clock tree
# its demand was 1,393,866 against 1,328,492 and its overflow 17,790 against 7,231, and r33's global
# route had not removed it after 40 minutes and 32 extra iterations (0f04acf's took 13 in about 10).
# At 0.4, 0.35 and 0.2 the same tree routed without overflow after 9 extra iterations in 4 minutes,
# at 45.3% of the resources (0f04acf's: 46.1% at the old values).
set routing_adjustments {M2 0.4 M3 0.35 M4 0.2 M5 0.2 M6 0.0 M7 0.1}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
