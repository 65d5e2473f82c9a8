#!/usr/bin/env bash
set -uo pipefail

design=${1:-${CHECK_DESIGN:-build/honeydew_art/8_final.odb}}
work=${SCAN_WORK:-build/checks/scan_flush}
openroad_command=${OPENROAD:-openroad -no_init -exit -threads 4}
started=$SECONDS

cannot_run() {
    echo "FAIL: scan flush cannot run, $*"
    exit 2
}

[[ -f $design ]] || cannot_run "no database $design"
for tool in openroad yosys iverilog vvp; do
    command -v $tool > /dev/null || cannot_run "no $tool"
done
rm -rf "$work"
mkdir -p "$work"

# netlist, chain trace and cell models
# SCAN_PATCH names a Tcl edit of the loaded database, which the self-test uses to cut a chain.
SCAN_DESIGN=$design SCAN_WORK=$work SCAN_PATCH=${SCAN_PATCH:-} \
    $openroad_command scripts/scan_flush.tcl > "$work/netlist.log" 2>&1 ||
    cannot_run "no netlist from $design (see $work/netlist.log)"
grep '^scan flush:' "$work/netlist.log"
yosys -q -l "$work/cells.log" -s "$work/cells.ys" > /dev/null 2>&1 ||
    cannot_run "no cell models (see $work/cells.log)"

# simulation
iverilog -g2012 -o "$work/sim.vvp" -s scan_flush_tb -f "$work/models.f" scripts/scan_flush_tb.sv \
    "$work/netlist.v" macros/fakeregfile_64x64/fakeregfile_64x64.sv > "$work/compile.log" 2>&1 ||
    cannot_run "netlist does not compile (see $work/compile.log)"
timeout 600 vvp -n "$work/sim.vvp" +chains="$work/chains.txt" > "$work/sim.log" 2>&1
simulation=$?
grep '^chain' "$work/sim.log"
verdict=$(grep '^SCAN FLUSH' "$work/sim.log" | tail -n 1)
[[ $simulation -eq 0 && -n $verdict ]] ||
    cannot_run "simulation ended with status $simulation and no verdict (see $work/sim.log)"

# verdict
problems=()
broken=$(awk '$2 <= 0 {printf "%s%s", sep, $1; sep = ", "}' "$work/chains.txt")
[[ -z $broken ]] || problems+=("chains not intact in the netlist: $broken")
[[ $verdict == "SCAN FLUSH PASS" ]] || problems+=("simulation: ${verdict#SCAN FLUSH FAIL: } fail")
clashes=$(grep -c . "$work/clashes.txt")
[[ $clashes -eq 0 ]] ||
    problems+=("$clashes nets share an instance's name ($(head -n 2 "$work/clashes.txt" | paste -sd ' '))")
port_clashes=$(grep -c . "$work/port_clashes.txt")
[[ $port_clashes -eq 0 ]] ||
    problems+=("$port_clashes nets named like a port they are not on ($(head -n 2 "$work/port_clashes.txt" | paste -sd ' '))")
zero_delay=$(grep -c . "$work/rvt_flops.txt")
[[ $zero_delay -eq 0 ]] || problems+=("$zero_delay RVT flops have only the kit's racing model")

lengths=$(awk '{printf "%s%s", sep, $2; sep = "/"}' "$work/chains.txt")
elapsed=$((SECONDS - started))
if [[ ${#problems[@]} -gt 0 ]]; then
    summary=$(printf '%s; ' "${problems[@]}")
    echo "FAIL: scan flush of $design, ${summary%; } (${elapsed} s)"
    exit 1
fi
echo "PASS: scan flush of $design, $(grep -c . "$work/chains.txt") chains of $lengths flops (${elapsed} s)"
