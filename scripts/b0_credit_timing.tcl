# B0's credit tests on A0's final layout, timed on placement estimates (a trial, not a flow step)
#
# Compares arrangements of the spares for credit_ok_new_1/2 (eco/b0_eco.tcl) without a route: the
# spares are wired on A0's final database in memory, every net is estimated from placement with
# the platform's wire values scaled to r22's routed nets (R 1.25, C 1.3 times;
# scripts/wire_calibration.tcl), and the paths into the two flops are reported at the slow
# corner. Routed figures differ (run 8's arrangement: -47.4 ps here, -74.9 ps at sign-off); the
# script serves to rank arrangements. Nothing is written.
#   A0_DIR=build/honeydew_art VARIANT=run8 openroad -exit scripts/b0_credit_timing.tcl  (or VARIANT=oai)
#   A0_DIR=build/honeydew_art VARIANT=two_level NOR=spare_21_4 AOI1=spare_24_22 AOI2=spare_24_50 \
#       MID2=spare_21_18 openroad -exit scripts/b0_credit_timing.tcl
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $platform_dir/liberty_suppressions.tcl
foreach name {A0_DIR VARIANT} {
    if {![info exists ::env($name)]} {
        error "b0_credit_timing: $name is not set"
    }
}
set a0 $::env(A0_DIR)
read_db $a0/8_final.odb
source flow/corners.tcl
set block [ord::get_db_block]
proc find_inst {name} { set i [[ord::get_db_block] findInst $name]; if {$i eq "NULL"} {error "no $name"}; return $i }
proc find_net {name} { set n [[ord::get_db_block] findNet $name]; if {$n eq "NULL"} {error "no net $name"}; return $n }
set touched {}
foreach inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 } }
foreach net [$block getNets] { if {[string match spare_low_* [$net getName]]} { $net setDoNotTouch 0 } }
proc connect_pins {net pins} {
    global touched
    foreach pin $pins {
        lassign $pin name terminal
        set iterm [[find_inst $name] findITerm $terminal]
        set old [$iterm getNet]
        if {$old ne "NULL"} { lappend touched $old; $iterm disconnect }
        $iterm connect $net
    }
    lappend touched $net
}
proc new_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }
foreach bit {0 1 2 3 4 5} { set credit($bit) [find_net "u_issue.credit_after\\\[$bit\\\]"] }
set count_next [[[find_inst {credit_count\[0\]$_SDFF_PP0_}] findITerm D] getNet]
set run NULL
foreach iterm [[[$count_next getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $credit(0)} { set run [$iterm getNet] }
}
set variant $::env(VARIANT)
set ok1 {u_issue.credit_ok_new_1$_DFF_P_}
set ok2 {u_issue.credit_ok_new_2$_DFF_P_}
set upper [new_net up]; set middle [new_net mid]; set lowpair [new_net lowpair]; set clear [new_net clr]
set n1 [new_net n1]; set n2 [new_net n2]; set x [new_net x]
connect_pins $run {{spare_21_6 A}}
connect_pins $clear {{spare_21_6 Y}}
connect_pins $credit(3) {{spare_21_5 A}}
connect_pins $credit(2) {{spare_21_5 B}}
connect_pins $credit(1) {{spare_21_2 A}}
connect_pins $credit(0) {{spare_21_2 B}}
connect_pins $middle {{spare_21_5 Y}}
connect_pins $lowpair {{spare_21_2 Y}}
if {$variant eq "run8"} {
    connect_pins $credit(5) {{spare_21_4 A}}
    connect_pins $credit(4) {{spare_21_4 B}}
    connect_pins $upper {{spare_21_4 Y} {spare_21_8 A1} {spare_21_12 A}}
    connect_pins $middle {{spare_21_8 A2} {spare_21_12 B}}
    connect_pins $clear {{spare_21_8 B} {spare_21_22 B}}
    connect_pins $x {{spare_21_12 Y} {spare_21_22 A1}}
    connect_pins $lowpair {{spare_21_22 A2}}
    connect_pins $n2 [list {spare_21_8 Y} [list $ok2 D]]
    connect_pins $n1 [list {spare_21_22 Y} [list $ok1 D]]
} elseif {$variant eq "two_level"} {
    # two levels from credit_after[5:4]: upper_zero into both AOI21s near the flops
    lassign $::env(NOR) nor_inst
    lassign $::env(AOI1) aoi1
    lassign $::env(AOI2) aoi2
    connect_pins $credit(5) [list [list $nor_inst A]]
    connect_pins $credit(4) [list [list $nor_inst B]]
    connect_pins $x {{spare_21_12 Y}}
    connect_pins $middle {{spare_21_12 A}}
    connect_pins $lowpair {{spare_21_12 B}}
    connect_pins $upper [list [list $nor_inst Y] [list $aoi1 A1] [list $aoi2 A1]]
    connect_pins $x [list [list $aoi1 A2]]
    if {[info exists ::env(MID2)]} {
        set middle2 [new_net mid2]
        connect_pins $credit(3) [list [list $::env(MID2) A]]
        connect_pins $credit(2) [list [list $::env(MID2) B]]
        connect_pins $middle2 [list [list $::env(MID2) Y] [list $aoi2 A2]]
    } else {
        connect_pins $middle [list [list $aoi2 A2]]
    }
    connect_pins $clear [list [list $aoi1 B] [list $aoi2 B]]
    connect_pins $n1 [list [list $aoi1 Y] [list $ok1 D]]
    connect_pins $n2 [list [list $aoi2 Y] [list $ok2 D]]
} elseif {$variant eq "oai"} {
    # credit_after[5:4] through an OR2x2, which drives the long wire, into OAI21s beside the
    # flops and an inverter each: credit_ok_new_1 = (c5|c4 | c[3:0] >= 3) & run and
    # credit_ok_new_2 = (c5|c4 | c3|c2) & run, where run is the inverse of the credit clear
    set upper_n [new_net up_nonzero]
    set low_ge_3 [new_net low_ge3]
    set middle_n [new_net mid_nonzero]
    set ok1_n [new_net ok1_n]
    set ok2_n [new_net ok2_n]
    connect_pins $credit(5) {{spare_21_13 A}}
    connect_pins $credit(4) {{spare_21_13 B}}
    connect_pins $credit(3) {{spare_21_27 A}}
    connect_pins $credit(2) {{spare_21_27 B}}
    connect_pins $upper_n {{spare_21_13 Y} {spare_24_9 A1} {spare_24_23 A1}}
    connect_pins $middle {{spare_21_3 A}}
    connect_pins $lowpair {{spare_21_3 B}}
    connect_pins $low_ge_3 {{spare_21_3 Y} {spare_24_9 A2}}
    connect_pins $middle_n {{spare_21_27 Y} {spare_24_23 A2}}
    connect_pins $run {{spare_24_9 B} {spare_24_23 B}}
    connect_pins $ok1_n {{spare_24_9 Y} {spare_24_6 A}}
    connect_pins $ok2_n {{spare_24_23 Y} {spare_24_7 A}}
    connect_pins $n1 [list {spare_24_6 Y} [list $ok1 D]]
    connect_pins $n2 [list {spare_24_7 Y} [list $ok2 D]]
} else {
    error "b0_credit_timing: VARIANT is run8, two_level or oai, not $variant"
}
set rc_file [open $platform_dir/setRC.tcl]; set rc_text [read $rc_file]; close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> r c]} {
    error "b0_credit_timing: no signal wire setting in the platform's RC settings"
}
set_wire_rc -signal -resistance [expr {$r * 1.25}] -capacitance [expr {$c * 1.3}]
estimate_parasitics -placement
read_sdc $func_sdc
report_checks -to [list [get_pins $ok1/D] [get_pins $ok2/D]] -format full -fields {cap slew}  -group_path_count 2
report_worst_slack -max
