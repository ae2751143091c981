#!/bin/bash
# One run of the main testbench on the RTL, outside the sign-off
#
#   scripts/sim_bench.sh NAME PLUSARGS...    the log goes to $SIMS/bench/NAME.log
#
# For example the requirement check against an edited list of words, which must fail:
#   scripts/sim_bench.sh words-bad +test=steps +case=step_gap_w +words=tests/cases/sims/words_bad.hex
source "$(dirname "$0")/sim_common.sh"

if [[ $# -lt 1 ]]; then
    echo "usage: $0 NAME PLUSARGS..."
    exit 2
fi
name=$1
shift
OUT=$SIMS/bench
mkdir -p "$OUT"

# the design's sources and models, then the bench's own files
list=$OUT/$name.f
rtl_list > "$list"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' |
    grep -v '^tb/models/' >> "$list"

log=$OUT/$name.log
run_sim "$log" "$SIM_FILE_LIST" "$list" "$SIM_TOP" acq_tb "$@"
status=$?
grep -iE "error|report monitor: case|^bench: run|^FIGURE|^BENCH" "$log" | grep -v "^ *Time:" | head -60 | sed "s/^/  /"
if ! grep -qE "^BENCH (PASS|FAIL)" "$log"; then
    tail -5 "$log" | sed "s/^/  | /"
    fail "bench $name: the simulation did not finish, see $log"
elif [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    fail "bench $name"
else
    echo "PASS bench $name"
fi

exit $FAILED
