#!/bin/bash
# Random frames through the main testbench on the RTL, judged on the words alone, with the tracker's
# two-cycle turn check bound in
#
#   scripts/sim_random.sh [--bad] FRAMES [JOBS]
source "$(dirname "$0")/sim_common.sh"

bad=0
if [[ ${1:-} == --bad ]]; then
    bad=1
    shift
fi
frames=${1:?usage: $0 [--bad] FRAMES [JOBS]}
jobs=${2:-2}
OUT=$SIMS/random
rm -rf "$OUT"
mkdir -p "$OUT"

if ! python3 scripts/sim_random.py generate --out "$OUT/cases" --frames "$frames" $([[ $bad == 1 ]] && echo --bad) \
        | tee "$OUT/generate.txt"; then
    fail "random frames: generation"
    exit 1
fi

list=$OUT/bench.f
rtl_list > "$list"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' |
    grep -v '^tb/models/' >> "$list"
echo tests/sim/sims_turn_check.sv >> "$list"

# the bench takes case names under tests/cases
relative=$(python3 -c 'import os,sys; print(os.path.relpath(sys.argv[1], "tests/cases"))' "$OUT/cases")
runs=$(cat "$OUT/cases/runs.txt")
if [[ $bad == 1 ]]; then
    runs=$(echo "$runs" | head -1)
    words="+words=$OUT/cases/words_bad.hex"
fi
export -f run_sim
export SIM_RUN SIM_FILE_LIST SIM_TOP SIM_DEFINE SIM_NO_SPECIFY SIM_TIMEOUT OUT list relative words
echo "$runs" | xargs -P "$jobs" -I{} bash -c \
    'run_sim "$OUT/{}.log" "$SIM_FILE_LIST" "$list" "$SIM_TOP" acq_tb +test=random +case=$relative/{} $words; true'

logs=$(echo "$runs" | sed "s|^|$OUT/|; s|$|.log|")
grep -h "has no report\|matches no listed\|reported .* after its line" $logs | head -20 | sed "s/^/  /"
if python3 scripts/sim_random.py tally $logs; then
    echo "PASS random frames"
else
    fail "random frames"
fi
exit $FAILED
