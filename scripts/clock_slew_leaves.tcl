# Register clock pins with a high slew at the slow corner, by leaf net
#
# Reads a final database (SLEW_DB) and an extraction (SLEW_SPEF, such as sign-off's
# parasitics/SS.spef), and lists every register clock pin whose slew at the slow corner exceeds
# SLEW_PS (default 75), grouped by its net, with the net's pin count and span (width plus height of
# its pins' box). A diagnosis for the clock slew limit, not a check: sign-off judges clock slew.
#
#   SLEW_DB=build/honeydew_art/8_final.odb SLEW_SPEF=build/signoff/honeydew_art/parasitics/SS.spef \
#       openroad -no_init -exit scripts/clock_slew_leaves.tcl
source flow/settings.tcl
set_thread_count $threads
foreach name {SLEW_DB SLEW_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "clock_slew_leaves: $name is not set or names no file"
    }
}
set bound [expr {[info exists ::env(SLEW_PS)] ? $::env(SLEW_PS) : 75}]
source $platform_dir/liberty_suppressions.tcl
read_db $::env(SLEW_DB)
source flow/corners.tcl
read_spef -corner slow $::env(SLEW_SPEF)
read_spef -corner fast $::env(SLEW_SPEF)
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $bound} {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
    }
}
dict for {name pins} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "clock_slew_leaves: no net $name in the database"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts [format "clock_slew_leaves: %s, %d pins, span %.1f um" $name [llength [$net getITerms]] $span]
    foreach entry $pins {
        puts [format "clock_slew_leaves:     %s %.1f ps" {*}$entry]
    }
}
puts "clock_slew_leaves: [dict size $nets] nets with register clock pins over $bound ps at the slow corner"
