# chain 3 opened at the scan input of its 700th flop
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set stage 1} {$stage <= 700} {incr stage} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $iterm
        }
    }
    if {$next eq ""} {
        error "chain 3 has no scan input load on [$net getName] at stage $stage"
    }
    if {$stage < 700} {
        set net [[[$next getInst] findITerm QN] getNet]
    }
}
puts "cut: [[$next getInst] getName]/SI taken off [$net getName]"
$next disconnect
