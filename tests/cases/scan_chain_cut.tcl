# chain 3 opened at the scan input of its 700th flop
# Hold repair puts buffers on shift paths, so the scan input is searched through buffer trees.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set stage 1} {$stage <= 700} {incr stage} {
    set next ""
    set pending [list $net]
    while {$next eq "" && [llength $pending] > 0} {
        set pending [lassign $pending search]
        foreach iterm [$search getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
                set net $search
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$next eq ""} {
        error "chain 3 has no scan input load behind [$net getName] at stage $stage"
    }
    if {$stage < 700} {
        set net [[[$next getInst] findITerm QN] getNet]
    }
}
puts "cut: [[$next getInst] getName]/SI taken off [$net getName]"
$next disconnect
