#!/bin/bash
# Scan shift simulation through every chain of the lane and the top, placed or routed
#
#   scripts/sim_scan.sh [--routed] [lane] [top]    both when none is named
#   scripts/sim_scan.sh [--routed] --fault KIND    the lane with a scan fault from tests/cases/sims/scan_fault.py
#
# The placed netlists come from the layout, the routed ones from the hand-off (build/handoff/<level>/<level>.v).
source "$(dirname "$0")/sim_common.sh"

levels=()
fault=
stage=placed
while [[ $# -gt 0 ]]; do
    case $1 in
        --fault) fault=$2; levels=(lane); shift 2 ;;
        --routed) stage=routed; shift ;;
        lane|top) levels+=("$1"); shift ;;
        *) echo "usage: $0 [--routed] [lane] [top] | [--routed] --fault swap|enable"; exit 2 ;;
    esac
done
[[ ${#levels[@]} -eq 0 ]] && levels=(lane top)

OUT=$SIMS/scan
[[ $stage == routed ]] && OUT=$SIMS/scan_routed
mkdir -p "$OUT"

level_netlist() {
    local design=$1
    if [[ $stage == placed ]]; then
        placed_netlist "$design"
    elif [[ -s build/handoff/$design/$design.v ]]; then
        echo "build/handoff/$design/$design.v"
    else
        return 1
    fi
}

no_netlist() {
    if [[ $stage == placed ]]; then
        echo "no placed netlist or DEF under build/$1/layout"
    else
        echo "no routed netlist build/handoff/$1/$1.v (make handoff)"
    fi
}

# chain lengths against the flow's record of the stitching, where it kept one
compare_stitch_log() {
    local design=$1 chains=$2
    local log=build/$design/layout/5_scan_stitch.log
    if [[ ! -s $log ]]; then
        echo "  no $log, so the chain lengths are not compared with the flow's"
        return 0
    fi
    local chain port flops traced matched=0 failed=0
    while read -r chain port flops; do
        traced=$(awk -v port="scan_out[$port]" '$1 == port {print $2}' "$chains")
        if [[ $traced != "$flops" ]]; then
            fail "$design chain on scan_in[$port]: ${traced:-no} flops traced, $flops stitched by the flow"
            failed=1
        fi
        matched=$((matched + 1))
    done < <(sed -n 's/^scan stitch: chain \([0-9]*\) on scan_in\[\([0-9]*\)\] has \([0-9]*\) flops.*/\1 \2 \3/p' "$log")
    [[ $failed -eq 0 ]] && echo "PASS $design: $matched chain lengths as the flow stitched them ($log)"
}

lane_netlist=
lane_chains=$OUT/acq_lane.chains
for level in "${levels[@]}"; do
    design=acq_$level
    if [[ $level == lane ]]; then
        netlist=$(level_netlist acq_lane) || { fail "lane: $(no_netlist acq_lane)"; continue; }
        if [[ -n $fault ]]; then
            python3 tests/cases/sims/scan_fault.py "$fault" "$netlist" "$OUT/acq_lane_$fault.v" ||
                { fail "lane: fault $fault not made"; continue; }
            netlist=$OUT/acq_lane_$fault.v
            lane_chains=$OUT/acq_lane_$fault.chains
        fi
        lane_netlist=$netlist
        chains=$lane_chains
        blocks=()
        defines=()
        files=("$netlist")
    else
        netlist=$(level_netlist acq_top) || { fail "top: $(no_netlist acq_top)"; continue; }
        if [[ -z $lane_netlist ]]; then
            lane_netlist=$(level_netlist acq_lane) || { fail "top: $(no_netlist acq_lane)"; continue; }
            python3 scripts/scan_chains.py "$lane_netlist" -o "$lane_chains" > "$OUT/acq_lane.trace" ||
                { fail "top: lane chains do not trace"; continue; }
        fi
        chains=$OUT/acq_top.chains
        blocks=(--block "acq_lane=$lane_chains")
        defines=("${SIM_DEFINE}SCAN_TOP")
        files=("$netlist" "$lane_netlist")
    fi
    echo "$level netlist: $netlist"

    # chains by tracing the netlist
    python3 scripts/scan_chains.py "$netlist" "${blocks[@]}" -o "$chains" | tee "$OUT/$design.trace" | sed "s/^/  /"
    [[ ${PIPESTATUS[0]} -eq 0 ]] || fail "$level: scan chains do not trace"
    [[ -s $chains ]] || continue
    compare_stitch_log "$design" "$chains"

    # shift simulation
    list=$OUT/$level.f
    { printf "%s\n" "${files[@]}"; cell_models; memory_models; echo tests/sim/sims_scan_tb.sv; } > "$list"
    log=$OUT/$level${fault:+_$fault}.log
    run_sim "$log" "$SIM_NO_SPECIFY" "${defines[@]}" "$SIM_FILE_LIST" "$list" "$SIM_TOP" sims_scan_tb +chains="$chains"
    status=$?
    grep -E "^(PASS|FAIL)" "$log" | sed "s/^/  /"
    if ! grep -q "failed checks" "$log"; then
        tail -5 "$log" | sed "s/^/  | /"
        fail "scan $level $stage: the simulation did not finish, see $log"
    elif [[ $status -ne 0 ]] || grep -q "^FAIL" "$log" || ! grep -q " 0 failed checks" "$log"; then
        fail "scan $level $stage"
    else
        echo "PASS scan $level $stage: $(wc -l < "$chains") chains"
    fi
done

exit $FAILED
