#!/bin/bash
# Four-state reset simulation of braille_acq in Icarus Verilog: no control output may stay X or Z
# usage: four_state.sh [DESIGN.json]
cd "$(dirname "$0")/.."
design=${1:-design.json}
out=${CHECKS_OUT:-build/checks}/four_state
icg=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $out

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

# Design files, SRAM models and the kit's clock gate
[ -f "$design" ] || fail "no $design"
[ -f "$icg" ] || fail "no clock gate model $icg"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
    fail "can't read the file list of $design"
for file in $files; do
    [ -f "$file" ] || fail "no $file"
done

# Icarus prints "sorry" for constant selects in always_comb; it then only widens the sensitivity
iverilog -g2012 -o $out/four_state.vvp -s four_state_tb $files tb/macros/*.sv "$icg" \
    tests/own/four_state_tb.sv > $out/compile.log 2>&1 || fail "iverilog failed, see $out/compile.log"
vvp -n $out/four_state.vvp > $out/run.log 2>&1 || fail "vvp failed, see $out/run.log"
grep -q "^FOUR_STATE end$" $out/run.log || fail "the run did not finish, see $out/run.log"

# Verdict on the control outputs; data outputs for information
awk '
    $1 == "FOUR_STATE" && $2 == "release_ns" { release = $3 }
    $1 == "FOUR_STATE" && $2 == "samples" { samples = $3 }
    $1 == "FOUR_STATE" && $2 == "control" {
        controls++
        if ($4 > 0) { bad++; print "  " $3 " X or Z in " $4 " samples, last at " $5 " ns" }
    }
    $1 == "FOUR_STATE" && $2 == "data" && $4 > 0 { print "  note: " $3 " X or Z in " $4 " of " samples " samples" }
    END {
        if (controls != 6 || samples == 0) { print "FAIL four_state: can not read the run"; exit 1 }
        printf "%s four_state: %d of %d control outputs X or Z, sampled in %d clk cycles from inside the reset (released at %s ns)\n",
            bad ? "FAIL" : "PASS", bad, controls, samples, release
        exit bad ? 1 : 0
    }' $out/run.log
