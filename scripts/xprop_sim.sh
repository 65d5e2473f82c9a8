#!/usr/bin/env bash
set -uo pipefail

work=${XPROP_WORK:-build/checks/xprop}
started=$SECONDS

cannot_run() {
    echo "FAIL: four-state reset simulation cannot run, $*"
    exit 2
}

for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || cannot_run "no $tool"
done
kit_models=$(ls "${FLOW_HOME:-/nonexistent}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null)
[[ -n $kit_models ]] || cannot_run "no ASAP7 sequential cell models under FLOW_HOME"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[[ ${#sources[@]} -gt 0 ]] || cannot_run "no RTL files in design.json"
rm -rf "$work"
mkdir -p "$work"

# self-test on a copy of art_host_in whose head_valid has lost its reset
if [[ ${1:-} == --mutant ]]; then
    mkdir -p "$work/mutant"
    sed '/^ *head_valid <= 1.b0;$/d' rtl/art_host_in.sv > "$work/mutant/art_host_in.sv"
    removed=$(diff rtl/art_host_in.sv "$work/mutant/art_host_in.sv" | grep -c '^<')
    [[ $removed -eq 1 ]] || cannot_run "the mutant removed $removed lines of rtl/art_host_in.sv, not one"
    sources=("${sources[@]/#rtl\/art_host_in.sv/$work/mutant/art_host_in.sv}")
    echo "mutant: $work/mutant/art_host_in.sv, head_valid without reset"
fi

iverilog -g2012 -o "$work/sim.vvp" -s xprop_tb "${sources[@]}" macros/fakeregfile_64x64/fakeregfile_64x64.sv \
    scripts/xprop_tb.sv $kit_models > "$work/compile.log" 2>&1 ||
    cannot_run "the RTL does not compile (see $work/compile.log)"
timeout 300 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1
simulation=$?
grep -vE '^(XPROP|VCD|.*\$finish)' "$work/sim.log"
verdict=$(grep '^XPROP' "$work/sim.log" | tail -n 1)
[[ $simulation -eq 0 && -n $verdict ]] ||
    cannot_run "simulation ended with status $simulation and no verdict (see $work/sim.log)"

elapsed=$((SECONDS - started))
if [[ $verdict != "XPROP PASS"* ]]; then
    echo "FAIL: four-state reset simulation, ${verdict#XPROP FAIL: } (${elapsed} s)"
    exit 1
fi
echo "PASS: four-state reset simulation, ${verdict#XPROP PASS: } (${elapsed} s)"
