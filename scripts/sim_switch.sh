#!/bin/bash
# Mode switch W to N to W under traffic and resets in N, on the zero-delay synthesized netlist
#
#   scripts/sim_switch.sh [netlist] [rtl] [placed]   the synthesized netlist when none is named
#   scripts/sim_switch.sh --patch FILE       the RTL with FILE applied to a copy (a bad case must fail)
#   scripts/sim_switch.sh --edit FILE        the netlists with the sed script FILE applied to copies
source "$(dirname "$0")/sim_common.sh"

OUT=$SIMS/switch
mkdir -p "$OUT"

kinds=()
change=
while [[ $# -gt 0 ]]; do
    case $1 in
        --patch) kinds=(patched); change=$2; shift 2 ;;
        --edit) kinds=(edited); change=$2; shift 2 ;;
        rtl|netlist|placed) kinds+=("$1"); shift ;;
        *) echo "usage: $0 [netlist] [rtl] [placed] | --patch FILE | --edit FILE"; exit 2 ;;
    esac
done
[[ ${#kinds[@]} -eq 0 ]] && kinds=(netlist)

for kind in "${kinds[@]}"; do
    list=$OUT/$kind.f
    name="switch $kind"
    if ! design_list "$kind" "$list" "$change"; then
        fail "$name: no design to simulate"
        continue
    fi
    printf "tests/sim/sims_pulse_monitor.sv\ntests/sim/sims_switch_tb.sv\n" >> "$list"
    options=()
    [[ $kind != rtl && $kind != patched ]] && options+=("$SIM_NO_SPECIFY" "${SIM_DEFINE}NETLIST")

    log=$OUT/$kind.log
    run_sim "$log" "${options[@]}" "$SIM_FILE_LIST" "$list" "$SIM_TOP" sims_switch_tb
    status=$?
    grep -E "^(PASS|FAIL)" "$log" | sed "s/^/  /"
    if ! grep -q "failed checks" "$log"; then
        tail -5 "$log" | sed "s/^/  | /"
        fail "$name: the simulation did not finish, see $log"
    elif [[ $status -ne 0 ]] || grep -q "^FAIL" "$log" || ! grep -q " 0 failed checks" "$log"; then
        fail "$name"
    else
        echo "PASS $name"
    fi
done

exit $FAILED
