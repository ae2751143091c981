#!/bin/bash
# The top's testbench runs of design.json in the simulator, with the memory enable check and the tracker's
# two-cycle turn check bound in
#
#   scripts/sim_memories.sh [TEST ...]                every run, or those whose +test= is named
#   scripts/sim_memories.sh --patch FILE [TEST ...]   the RTL with FILE applied to a copy (a bad case must fail)
source "$(dirname "$0")/sim_common.sh"

OUT=$SIMS/bench
mkdir -p "$OUT"

kind=rtl
change=
tests=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --patch) kind=patched; change=$2; shift 2 ;;
        -*) echo "usage: $0 [--patch FILE] [TEST ...]"; exit 2 ;;
        *) tests+=("$1"); shift ;;
    esac
done

list=$OUT/$kind.f
if ! design_list "$kind" "$list" "$change"; then
    fail "bench $kind: no design to simulate"
    exit 1
fi
# the bench's own files after the design, whose list already holds the memory models
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' |
    grep -v '^tb/models/' >> "$list"
echo tests/sim/sims_memory_check.sv >> "$list"
echo tests/sim/sims_turn_check.sv >> "$list"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
selected=0
for run in "${runs[@]}"; do
    test=$(sed -n 's/^+test=\([^ ]*\).*/\1/p' <<< "$run")
    if [[ ${#tests[@]} -gt 0 && ! " ${tests[*]} " =~ " $test " ]]; then
        continue
    fi
    selected=$((selected + 1))
    log=$OUT/${kind}_$test.log
    name="bench $kind $test"
    # the run's plusargs split at blanks, as design.json gives them
    # shellcheck disable=SC2086
    run_sim "$log" "$SIM_FILE_LIST" "$list" "$SIM_TOP" acq_tb $run
    status=$?
    grep -E " at [0-9.]+ ns: |^bench: [0-9]+ errors|^memories enabled|^[0-9]+ estimates|^turn check|^TURN CHECK" \
        "$log" | head -10 | sed "s/^/  /"
    if ! grep -qE "^BENCH (PASS|FAIL)" "$log" || ! grep -q "^MEMORY CHECK" "$log" || ! grep -q "^TURN CHECK" "$log"; then
        tail -5 "$log" | sed "s/^/  | /"
        fail "$name: the run did not finish, see $log"
    elif [[ $status -ne 0 ]] || ! grep -q "^BENCH PASS" "$log" || ! grep -q "^MEMORY CHECK PASS" "$log" ||
            ! grep -q "^TURN CHECK PASS" "$log"; then
        fail "$name"
    else
        echo "PASS $name"
    fi
done

if [[ $selected -eq 0 ]]; then
    fail "bench: design.json has no run with +test=${tests[*]}"
fi
exit $FAILED
