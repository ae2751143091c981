#!/bin/bash
# Tracker against its version before the scan-chain rework, which must give the same outputs
#
#   scripts/sim_tracker.sh                  the RTL against the reference commit
#   scripts/sim_tracker.sh --edit FILE      a copy of the RTL edited by the sed script FILE (a bad case must fail)
#   scripts/sim_tracker.sh --write-reference   writes the reference from the last commit before the rework
source "$(dirname "$0")/sim_common.sh"

REFERENCE=tests/cases/sims/tracker_reference.sv
OUT=$SIMS/tracker
mkdir -p "$OUT"

edit=
case ${1:-} in
    --edit) edit=$2 ;;
    --write-reference)
        { echo "// acq_tracker of commit 1145c79, renamed; written by scripts/sim_tracker.sh --write-reference"
          git show 1145c79:rtl/acq_tracker.sv | sed 's/^module acq_tracker\b/module acq_tracker_reference/'
        } > "$REFERENCE"
        exit ;;
    "") ;;
    *) echo "usage: $0 [--edit FILE | --write-reference]"; exit 2 ;;
esac

if [[ ! -s $REFERENCE ]]; then
    fail "tracker: no reference $REFERENCE"
    exit 1
fi
design=rtl/acq_tracker.sv
if [[ -n $edit ]]; then
    design=$OUT/edited.sv
    sed -f "$edit" rtl/acq_tracker.sv > "$design"
    if cmp -s "$design" rtl/acq_tracker.sv; then
        fail "tracker: $edit changes nothing"
        exit 1
    fi
fi
# The hit's reach grew by a sample for each miss in release 1.3, and the reference takes that rule too.
reference=$OUT/reference.sv
sed -f tests/cases/sims/tracker_reach.sed "$REFERENCE" > "$reference"
if cmp -s "$reference" "$REFERENCE"; then
    fail "tracker: tests/cases/sims/tracker_reach.sed changes nothing in the reference"
    exit 1
fi
# In release 1.4 the turn joins kept peaks, against the last turn between kept peaks a word apart.
if ! patch -s "$reference" tests/cases/sims/tracker_kept.patch; then
    fail "tracker: tests/cases/sims/tracker_kept.patch does not apply to the reference"
    exit 1
fi
# In release 1.5 a turn over three or four words in TRACK is tested against the last reported frequency.
if ! patch -s "$reference" tests/cases/sims/tracker_turns.patch; then
    fail "tracker: tests/cases/sims/tracker_turns.patch does not apply to the reference"
    exit 1
fi
printf '%s\n' rtl/acq_pkg.sv "$reference" "$design" tests/sim/tracker_compare_tb.sv > "$OUT/files.f"

log=$OUT/${edit:+edited_}compare.log
run_sim "$log" "$SIM_FILE_LIST" "$OUT/files.f" "$SIM_TOP" tracker_compare_tb +cycles=${TRACKER_CYCLES:-1000000}
status=$?
grep -E "^(MISMATCH|PASS|FAIL)|cycles," "$log" | head -14 | sed "s/^/  /"
if ! grep -q "cycles," "$log"; then
    tail -5 "$log" | sed "s/^/  | /"
    fail "tracker: the simulation did not finish, see $log"
elif [[ $status -ne 0 ]] || ! grep -q "^PASS" "$log"; then
    fail "tracker compare"
else
    echo "PASS tracker compare"
fi

exit $FAILED
