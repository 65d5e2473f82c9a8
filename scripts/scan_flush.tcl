source flow/settings.tcl

set design_file $::env(SCAN_DESIGN)
set work_dir $::env(SCAN_WORK)

read_db $design_file
set block [ord::get_db_block]
puts "scan flush: $design_file"

# self-test edits, applied to this session's copy only
if {[info exists ::env(SCAN_PATCH)] && $::env(SCAN_PATCH) ne ""} {
    puts "scan flush: applying $::env(SCAN_PATCH)"
    source $::env(SCAN_PATCH)
}

# chains from scan_in to scan_out
# Functional loads of a flop output can be buffers or inverters too, so every buffer and
# inverter tree is searched and only scan inputs and scan outputs count as the next stage.
proc chain_loads {net} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend loads [list [$port getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$parity ^ [string match INV* $master]}]]
                }
            }
        }
    }
    return $loads
}

set chain_file [open $work_dir/chains.txt w]
set chained 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set inversions 0
    set status "open at scan_in\[$k\]"
    set visited {}
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set status [expr {[llength $loads] > 1 ? "forked" : "open"}]
            append status " at [$net getName]"
            break
        }
        lassign [lindex $loads 0] load parity
        incr inversions $parity
        if {$load eq "scan_out\[$k\]"} {
            set status ok
            break
        }
        if {[string match scan_* $load] || [dict exists $visited $load]} {
            set status "loops or ends on $load"
            break
        }
        dict set visited $load 1
        incr length
        incr inversions
        set net [[$load findITerm QN] getNet]
    }
    puts [format "scan flush: chain %d %s, %d flops, %d inversions" $k $status $length $inversions]
    if {$status ne "ok"} {
        set length -1
    }
    puts $chain_file "$k $length [expr {$inversions % 2}]"
    incr chained [expr {max($length, 0)}]
}
close $chain_file

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "scan flush: $chained of $scan_flops scan flops on intact chains"

# nets named like an instance
# Verilog keeps nets and instances in one name space, so such a netlist does not compile. The
# nets are renamed in this session to let the chains be simulated, and the check still fails.
set clashes {}
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        lappend clashes [$inst getName]
        $net rename "[$inst getName]_net"
    }
}
set clash_file [open $work_dir/clashes.txt w]
puts $clash_file [join $clashes \n]
close $clash_file
puts "scan flush: [llength $clashes] nets named like an instance [lrange $clashes 0 3]"

# nets named like a port they are not on
# Verilog takes such a net for the port itself, so the written netlist shorts it to the port and the
# simulation sees two drivers. A restitch that moves a scan output off a net with functional loads
# leaves one behind. These nets are renamed in this session too, and the check still fails.
set port_nets {}
foreach port [$block getBTerms] {
    dict set port_nets [$port getName] [$port getNet]
    if {[regexp {^(.+)\[[0-9]+\]$} [$port getName] -> bus]} {
        dict set port_nets $bus NULL
    }
}
set shorted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $port_nets $name] && [dict get $port_nets $name] ne $net} {
        lappend shorted $net
    }
}
set shorted_names {}
foreach net $shorted {
    set name [$net getName]
    lappend shorted_names $name
    set new_name "[regsub -all {[][]} $name _]net"
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
    }
    $net rename $new_name
}
set shorted_file [open $work_dir/port_clashes.txt w]
puts $shorted_file [join $shorted_names \n]
close $shorted_file
puts "scan flush: [llength $shorted_names] nets named like a port they are not on [join [lrange $shorted_names 0 3]]"

# gate-level netlist without physical cells
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] ||
        [string match FILLER* [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $work_dir/netlist.v

# cell models
# Flops come from the Liberty views through yosys, whose models update on the nonblocking
# assignment and so cannot race a clock edge that passes through more buffers. Liberty has no
# function for the clock gates, which come from the kit's RVT Verilog, so the Liberty view of
# RVT sequential cells is left out to avoid defining them twice.
set models [open $work_dir/cells.ys w]
foreach lib $libs(typical) {
    if {$lib ne $macro_lib && ![string match *_SEQ_RVT_* $lib]} {
        puts $models "read_liberty -ignore_miss_func $lib"
    }
}
puts $models "write_verilog -noattr $work_dir/cells.v"
close $models
set kit_models [glob $platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v]

# the kit has Verilog for RVT cells only, so a clock gate of another flavour maps onto its RVT twin
set gate_masters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && ![string match *_R $name]} {
        dict set gate_masters $name 1
    }
}
set wrappers [open $work_dir/gate_flavours.v w]
foreach name [dict keys $gate_masters] {
    regsub {_[A-Z]+$} $name _R twin
    puts $wrappers "module $name (output GCLK, input ENA, input SE, input CLK);\n  $twin twin (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule"
}
close $wrappers

set model_list [open $work_dir/models.f w]
puts $model_list "$work_dir/cells.v\n$work_dir/gate_flavours.v\n$kit_models"
close $model_list

# RVT flops would take the kit's model, whose outputs change in the same step as the clock
set rvt_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [string match *_R [$master getName]] &&
        ![string match ICG* [$master getName]]} {
        lappend rvt_flops [$inst getName]
    }
}
set rvt_file [open $work_dir/rvt_flops.txt w]
puts $rvt_file [join $rvt_flops \n]
close $rvt_file
puts "scan flush: [llength $rvt_flops] RVT flops on the kit's zero-delay model [lrange $rvt_flops 0 3]"
