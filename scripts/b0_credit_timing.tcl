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
proc spare {name default} { return [expr {[info exists ::env($name)] ? $::env($name) : $default}] }
foreach bit {0 1 2 3 4 5} { set credit($bit) [find_net "u_issue.credit_after\\\[$bit\\\]"] }
set count_next [[[find_inst {credit_count\[0\]$_SDFF_PP0_}] findITerm D] getNet]
set run NULL
foreach iterm [[[$count_next getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $credit(0)} { set run [$iterm getNet] }
}
puts "b0_credit_timing: run is [$run getName], from [[[[$count_next getFirstOutput] getInst] getMaster] getName]"

# The D gate of credit_count[0] can take the clear as more than one term (link error and reset)
# and credit_after[0] through a buffer, so the loop above may keep one term alone. RUN_TERMS names
# every term and RUN_AND the AND2 that joins them.
if {[info exists ::env(RUN_TERMS)]} {
    set run [new_net run_all]
    lassign $::env(RUN_TERMS) term_a term_b
    connect_pins [find_net $term_a] [list [list $::env(RUN_AND) A]]
    connect_pins [find_net $term_b] [list [list $::env(RUN_AND) B]]
    connect_pins $run [list [list $::env(RUN_AND) Y]]
}
set variant $::env(VARIANT)
set ok1 {u_issue.credit_ok_new_1$_DFF_P_}
set ok2 {u_issue.credit_ok_new_2$_DFF_P_}
set upper [new_net up]; set middle [new_net mid]; set lowpair [new_net lowpair]; set clear [new_net clr]
set n1 [new_net n1]; set n2 [new_net n2]; set x [new_net x]

# REPEAT lists a bit and a BUFx2 for each buffered credit_after bit, which the gates below then take
if {[info exists ::env(REPEAT)]} {
    foreach {bit buffer} $::env(REPEAT) {
        set buffered [new_net "repeat_$bit"]
        connect_pins $credit($bit) [list [list $buffer A]]
        connect_pins $buffered [list [list $buffer Y]]
        set credit($bit) $buffered
    }
}

# clear inverter and lower-bit gates, shared by the AOI21 variants
if {$variant ni {nand or2}} {
    set clear_inv [spare INV spare_21_6]
    set mid_nor [spare MID spare_21_5]
    set low_nand [spare LOW spare_21_2]
    connect_pins $run [list [list $clear_inv A]]
    connect_pins $clear [list [list $clear_inv Y]]
    connect_pins $credit(3) [list [list $mid_nor A]]
    connect_pins $credit(2) [list [list $mid_nor B]]
    connect_pins $credit(1) [list [list $low_nand A]]
    connect_pins $credit(0) [list [list $low_nand B]]
    connect_pins $middle [list [list $mid_nor Y]]
    connect_pins $lowpair [list [list $low_nand Y]]
}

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
} elseif {$variant eq "pair"} {
    # eco/b0_eco.tcl as it stands: a NOR2 of credit_after[5:4] for each AOI21, credit_after[5] on B
    # (its faster input); DIRECT=middle swaps the two NOR2s of credit_ok_new_1's AOI21, so that the
    # AND2 takes credit_after[5:4] and credit_after[3:2] pass two gates
    set upper1 [spare UPPER1 spare_21_4]
    set upper2 [spare UPPER2 spare_21_19]
    set mid2 [spare MID2 spare_21_18]
    set below [spare BELOW spare_21_12]
    set aoi1 [spare AOI1 spare_24_22]
    set aoi2 [spare AOI2 spare_24_50]
    set upper_2 [new_net up2]
    set middle2 [new_net mid2]
    connect_pins $credit(5) [list [list $upper1 B] [list $upper2 B]]
    connect_pins $credit(4) [list [list $upper1 A] [list $upper2 A]]
    connect_pins $credit(3) [list [list $mid2 A]]
    connect_pins $credit(2) [list [list $mid2 B]]
    connect_pins $clear [list [list $aoi1 B] [list $aoi2 B]]
    if {[spare DIRECT upper] eq "middle"} {
        connect_pins $upper [list [list $upper1 Y] [list $below A]]
        connect_pins $middle [list [list $aoi1 A1]]
    } else {
        connect_pins $upper [list [list $upper1 Y] [list $aoi1 A1]]
        connect_pins $middle [list [list $below A]]
    }
    connect_pins $upper_2 [list [list $upper2 Y] [list $aoi2 A1]]
    connect_pins $middle2 [list [list $mid2 Y] [list $aoi2 A2]]
    connect_pins $lowpair [list [list $below B]]
    connect_pins $x [list [list $below Y] [list $aoi1 A2]]
    connect_pins $n2 [list [list $aoi2 Y] [list $ok2 D]]
    connect_pins $n1 [list [list $aoi1 Y] [list $ok1 D]]
} elseif {$variant eq "nand"} {
    # a NAND2 of two OAI21s into each flop, so that credit_after[4:2] pass two gates and run enters
    # the OAI21s without a clear inverter; c1 & c0 joins credit_after[5] in an OR2x2:
    # credit_ok_new_1 = run & (c4 | c5 | c1 & c0) | run & (c3 | c2)
    # credit_ok_new_2 = run & (c5 | c4) | run & (c3 | c2)
    set pair_and [spare PAIR spare_18_12]
    set top_or [spare TOP spare_18_13]
    set upper1 [spare UPPER1 spare_24_51]
    set upper2 [spare UPPER2 spare_24_23]
    set middle1 [spare MIDDLE1 spare_24_37]
    set middle2 [spare MIDDLE2 spare_24_9]
    set out1 [spare OUT1 spare_24_45]
    set out2 [spare OUT2 spare_24_44]
    set pair_high [new_net pair_high]
    set top_high [new_net top_high]
    set upper_n1 [new_net upper_n1]
    set upper_n2 [new_net upper_n2]
    set middle_n1 [new_net middle_n1]
    set middle_n2 $middle_n1
    connect_pins $credit(1) [list [list $pair_and A]]
    connect_pins $credit(0) [list [list $pair_and B]]
    connect_pins $pair_high [list [list $pair_and Y] [list $top_or B]]
    connect_pins $credit(5) [list [list $top_or A] [list $upper2 A2]]
    connect_pins $top_high [list [list $top_or Y] [list $upper1 A2]]
    connect_pins $credit(4) [list [list $upper1 A1] [list $upper2 A1]]
    connect_pins $credit(3) [list [list $middle1 A1]]
    connect_pins $credit(2) [list [list $middle1 A2]]
    connect_pins $run [list [list $upper1 B] [list $upper2 B] [list $middle1 B]]
    if {$middle2 ne $middle1} {
        set middle_n2 [new_net middle_n2]
        connect_pins $credit(3) [list [list $middle2 A1]]
        connect_pins $credit(2) [list [list $middle2 A2]]
        connect_pins $run [list [list $middle2 B]]
    }
    connect_pins $upper_n1 [list [list $upper1 Y] [list $out1 A]]
    connect_pins $middle_n1 [list [list $middle1 Y] [list $out1 B]]
    connect_pins $upper_n2 [list [list $upper2 Y] [list $out2 A]]
    connect_pins $middle_n2 [list [list $middle2 Y] [list $out2 B]]
    connect_pins $n1 [list [list $out1 Y] [list $ok1 D]]
    connect_pins $n2 [list [list $out2 Y] [list $ok2 D]]
} elseif {$variant eq "or2"} {
    # OR2x2s beside credit_after's drivers take the long wires, into an OAI21 and an inverter beside
    # each flop; c1 & c0 joins credit_after[5], which arrives early, in a second OR2x2:
    # credit_ok_new_1 = (c4 | c5 | c1 & c0 | c3 | c2) & run, credit_ok_new_2 = (c5 | c4 | c3 | c2) & run
    set pair_and [spare PAIR spare_18_54]
    set top_or [spare TOP spare_18_55]
    set upper1 [spare UPPER1 spare_18_41]
    set upper2 [spare UPPER2 spare_18_27]
    set middle1 [spare MIDDLE1 spare_18_13]
    set middle2 [spare MIDDLE2 $middle1]
    set oai1 [spare OAI1 spare_24_51]
    set oai2 [spare OAI2 spare_24_37]
    set inv1 [spare INV1 spare_24_48]
    set inv2 [spare INV2 spare_24_34]
    set pair_high [new_net pair_high]
    set top_high [new_net top_high]
    set upper_high1 [new_net upper_high1]
    set upper_high2 [new_net upper_high2]
    set middle_high1 [new_net middle_high1]
    set middle_high2 $middle_high1
    set ok1_n [new_net ok1_n]
    set ok2_n [new_net ok2_n]
    connect_pins $credit(1) [list [list $pair_and A]]
    connect_pins $credit(0) [list [list $pair_and B]]
    connect_pins $pair_high [list [list $pair_and Y] [list $top_or B]]
    connect_pins $credit(5) [list [list $top_or A] [list $upper2 A]]
    connect_pins $credit(4) [list [list $upper1 A] [list $upper2 B]]
    connect_pins $top_high [list [list $top_or Y] [list $upper1 B]]
    connect_pins $credit(3) [list [list $middle1 A]]
    connect_pins $credit(2) [list [list $middle1 B]]
    if {$middle2 ne $middle1} {
        set middle_high2 [new_net middle_high2]
        connect_pins $credit(3) [list [list $middle2 A]]
        connect_pins $credit(2) [list [list $middle2 B]]
    }
    connect_pins $middle_high1 [list [list $middle1 Y] [list $oai1 A2]]
    connect_pins $middle_high2 [list [list $middle2 Y] [list $oai2 A2]]
    connect_pins $upper_high1 [list [list $upper1 Y] [list $oai1 A1]]
    connect_pins $upper_high2 [list [list $upper2 Y] [list $oai2 A1]]
    connect_pins $run [list [list $oai1 B] [list $oai2 B]]
    connect_pins $ok1_n [list [list $oai1 Y] [list $inv1 A]]
    connect_pins $ok2_n [list [list $oai2 Y] [list $inv2 A]]
    connect_pins $n1 [list [list $inv1 Y] [list $ok1 D]]
    connect_pins $n2 [list [list $inv2 Y] [list $ok2 D]]
} elseif {$variant eq "and2"} {
    # NOR2s beside credit_after's drivers feed an AND2x2, which takes the long wire (c < 4), into an
    # AOI21 with the lower pair for credit_ok_new_1 and a NOR2 with the clear for credit_ok_new_2
    set upper_nor [spare UPPER spare_18_18]
    set below1 [spare BELOW1 spare_18_26]
    set below2 [spare BELOW2 $below1]
    set aoi1 [spare AOI1 spare_24_50]
    set out2 [spare OUT2 spare_24_47]
    set below_4 [new_net below_4]
    set below_4_2 $below_4
    connect_pins $credit(5) [list [list $upper_nor B]]
    connect_pins $credit(4) [list [list $upper_nor A]]
    connect_pins $upper [list [list $upper_nor Y] [list $below1 B]]
    connect_pins $middle [list [list $below1 A]]
    if {$below2 ne $below1} {
        set below_4_2 [new_net below_4_2]
        connect_pins $upper [list [list $below2 B]]
        connect_pins $middle [list [list $below2 A]]
    }
    connect_pins $below_4 [list [list $below1 Y] [list $aoi1 A2]]
    connect_pins $lowpair [list [list $aoi1 A1]]
    connect_pins $below_4_2 [list [list $below2 Y] [list $out2 B]]
    connect_pins $clear [list [list $aoi1 B] [list $out2 A]]
    connect_pins $n1 [list [list $aoi1 Y] [list $ok1 D]]
    connect_pins $n2 [list [list $out2 Y] [list $ok2 D]]
} else {
    error "b0_credit_timing: VARIANT is run8, two_level, oai, pair, nand, or2 or and2, not $variant"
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
