#!/bin/bash
# Four-state reset simulation of acq_top from power-up, in modes W and N
#
#   scripts/sim_reset.sh [rtl] [netlist] [placed]   rtl and netlist when none is named
#   scripts/sim_reset.sh --patch FILE        the RTL with FILE applied to a copy (a bad case must fail)
source "$(dirname "$0")/sim_common.sh"

OUT=$SIMS/reset
mkdir -p "$OUT"

kinds=()
change=
while [[ $# -gt 0 ]]; do
    case $1 in
        --patch) kinds=(patched); change=$2; shift 2 ;;
        rtl|netlist|placed) kinds+=("$1"); shift ;;
        *) echo "usage: $0 [rtl] [netlist] [placed] | --patch FILE"; exit 2 ;;
    esac
done
[[ ${#kinds[@]} -eq 0 ]] && kinds=(rtl netlist)

for kind in "${kinds[@]}"; do
    list=$OUT/$kind.f
    if ! design_list "$kind" "$list" "$change"; then
        fail "reset $kind: no design to simulate"
        continue
    fi
    echo tests/sim/sims_reset_tb.sv >> "$list"
    options=()
    [[ $kind == netlist || $kind == placed ]] && options+=("$SIM_NO_SPECIFY")

    # W from power-up, then N from power-up
    for mode in 0 1; do
        log=$OUT/${kind}_$mode.log
        name="reset $kind rate_sel=$mode"
        run_sim "$log" "${options[@]}" "$SIM_FILE_LIST" "$list" "$SIM_TOP" sims_reset_tb +rate_sel=$mode
        status=$?
        grep -E "^(PASS|FAIL)" "$log" | sed "s/^/  /"
        if [[ $status -ne 0 && ! -s $log ]] || ! grep -q "failed checks" "$log"; then
            tail -5 "$log" | sed "s/^/  | /"
            fail "$name: the simulation did not finish, see $log"
        elif [[ $status -ne 0 ]] || grep -q "^FAIL" "$log" || ! grep -q " 0 failed checks" "$log"; then
            fail "$name"
        else
            echo "PASS $name"
        fi
    done
done

exit $FAILED
