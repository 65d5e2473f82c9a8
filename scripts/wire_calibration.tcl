# Wire capacitance of the placement estimate against the extracted layout
#
# Reads a routed database (CAL_DB) and its extraction (CAL_SPEF, from flow/extract.tcl), and
# compares for a sample of signal nets the wire capacitance that estimate_parasitics -placement
# gives (the platform's per-micron values, as the ECO stage estimates the nets that it changes)
# with the extracted one, at the slow corner. Prints the ratio of the sums, extracted over
# estimated, for nets of up to 3 fF, 3 to 10 fF and over 10 fF of estimated wire capacitance,
# and fails when a bucket holds fewer than 50 nets or a net's report cannot be read. Nets are
# put in buckets by their estimate, which is what a repair that reads the estimate knows.
#
#   CAL_DB=build/honeydew_art/7_droute.odb CAL_SPEF=build/honeydew_art/7_eco_start.spef \
#       openroad -no_init -exit scripts/wire_calibration.tcl
#
# CAL_STEP (default 20) takes every CAL_STEP-th signal net with two pins or more.
source flow/settings.tcl
set_thread_count $threads

foreach name {CAL_DB CAL_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "wire_calibration: $name is not set or names no file"
    }
}
set step [expr {[info exists ::env(CAL_STEP)] ? $::env(CAL_STEP) : 20}]

source $platform_dir/liberty_suppressions.tcl
read_db $::env(CAL_DB)
source flow/corners.tcl

# sampled signal nets, clock nets left out (their estimate is set by set_wire_rc -clock)
set block [ord::get_db_block]
set sample {}
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[incr index] % $step != 0} {
        continue
    }
    lappend sample [$net getName]
}

# wire capacitance as report_net gives it, in fF
proc wire_capacitance {name} {
    sta::redirect_string_begin
    report_net -digits 4 [string map {\\ {}} $name]
    set text [sta::redirect_string_end]
    # a range (low-high) where the corners differ: the larger value
    if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} \
              $text -> low high]} {
        error "wire_calibration: no wire capacitance read for $name"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

estimate_parasitics -placement
set estimated {}
foreach name $sample {
    dict set estimated $name [wire_capacitance $name]
}
read_spef -corner slow $::env(CAL_SPEF)
read_spef -corner fast $::env(CAL_SPEF)
set buckets {small {0 3} medium {3 10} large {10 1e9}}
dict for {bucket range} $buckets {
    set sums($bucket) {0.0 0.0 0}
}
foreach name $sample {
    set extracted [wire_capacitance $name]
    set estimate [dict get $estimated $name]
    dict for {bucket range} $buckets {
        lassign $range low high
        if {$estimate >= $low && $estimate < $high} {
            lassign $sums($bucket) sum_extracted sum_estimated count
            set sums($bucket) [list [expr {$sum_extracted + $extracted}] \
                [expr {$sum_estimated + $estimate}] [expr {$count + 1}]]
        }
    }
}
set status 0
dict for {bucket range} $buckets {
    lassign $sums($bucket) sum_extracted sum_estimated count
    if {$count < 50 || $sum_estimated <= 0} {
        puts "wire_calibration: $bucket nets ($range fF): only $count nets"
        set status 1
        continue
    }
    puts [format "wire_calibration: %-6s nets (%s fF): %5d nets, extracted %.1f fF, estimated %.1f fF, ratio %.3f" \
        $bucket $range $count $sum_extracted $sum_estimated [expr {$sum_extracted / $sum_estimated}]]
}
if {$status} {
    puts "wire_calibration: FAIL"
    exit 1
}
puts "wire_calibration: [llength $sample] nets compared"
