# Shared settings of the reset, mode-switch and scan simulations (sourced, not run)

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$ROOT"
SIMS=${SIMS:-build/sims}
SIM_THREADS=${SIM_THREADS:-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-600}
TOP_NETLIST=${TOP_NETLIST:-build/acq_top/synth/acq_top.v}
LANE_NETLIST=${LANE_NETLIST:-build/acq_lane/synth/acq_lane.v}
KIT_CELLS=${KIT_CELLS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
FAILED=0
mkdir -p "$SIMS"

fail() {
    echo "FAIL $*"
    FAILED=1
}

# RTL sources in the order of the design description, then the wrapper cells and the memories
rtl_list() {
    local dir=${1:-rtl}
    python3 -c 'import json,sys; print("\n".join(json.load(open("design.json"))["files"]))' |
        sed "s|^rtl/|$dir/|"
    ls tb/models/*.sv
    memory_models
}

memory_models() {
    ls tb/models/fake*.v
}

# The kit describes its cells at regular Vt only. The netlists also use the low-Vt twins, whose
# function is the same, so a renamed copy of each file is written beside the originals.
cell_models() {
    local dir=$SIMS/cells
    mkdir -p "$dir"
    local kit
    for kit in "$KIT_CELLS"/asap7sc7p5t_*_RVT_*.v; do
        echo "$kit"
        local twin=$dir/$(basename "${kit/RVT/LVT}")
        if [[ ! -s $twin || $kit -nt $twin ]]; then
            sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit" > "$twin"
        fi
        echo "$twin"
    done
    echo "$KIT_CELLS/empty.v"
}

# A simulator run with a time limit, whose log is kept. SIM_RUN (the simulator's command with its
# threads and time scale) and the spellings of its options come from the tool settings by way of
# tests/sims.mk.
SIM_OPTIONS=(SIM_RUN SIM_FILE_LIST SIM_TOP SIM_DEFINE SIM_NO_SPECIFY)

run_sim() {
    local log=$1
    shift
    local option
    for option in "${SIM_OPTIONS[@]}"; do
        if [[ -z ${!option:-} ]]; then
            echo "$option is not set: run the make targets of tests/sims.mk" > "$log"
            return 2
        fi
    done
    local status=0
    timeout "$SIM_TIMEOUT" $SIM_RUN "$@" > "$log" 2>&1 || status=$?
    if [[ $status -eq 124 ]]; then
        echo "simulation timed out after $SIM_TIMEOUT s" >> "$log"
    fi
    return $status
}

# design files of one kind into a list: rtl, netlist (synthesized), placed, patched (the RTL with
# a patch applied to a copy) or edited (the synthesized netlists with a sed script applied to copies)
design_list() {
    local kind=$1 list=$2 change=$3
    local copy=$SIMS/copies/$(basename "$list" .f)
    case $kind in
        rtl)
            rtl_list > "$list"
            ;;
        patched)
            rm -rf "$copy"
            mkdir -p "$copy"
            cp -r rtl "$copy/"
            patch -s -p1 -d "$copy" < "$change" || { echo "$change does not apply"; return 1; }
            rtl_list "$copy/rtl" > "$list"
            ;;
        placed)
            local top lane
            top=$(placed_netlist acq_top) || { echo "no placed acq_top under build/acq_top/layout"; return 1; }
            lane=$(placed_netlist acq_lane) || { echo "no placed acq_lane under build/acq_lane/layout"; return 1; }
            { echo "$top"; echo "$lane"; cell_models; memory_models; } > "$list"
            ;;
        netlist|edited)
            local top=$TOP_NETLIST lane=$LANE_NETLIST
            if [[ ! -s $top || ! -s $lane ]]; then
                echo "$top or $lane missing (make synth-lane synth-top)"
                return 1
            fi
            if [[ $kind == edited ]]; then
                mkdir -p "$copy"
                sed -f "$change" "$TOP_NETLIST" > "$copy/acq_top.v"
                sed -f "$change" "$LANE_NETLIST" > "$copy/acq_lane.v"
                if cmp -s "$copy/acq_top.v" "$TOP_NETLIST" && cmp -s "$copy/acq_lane.v" "$LANE_NETLIST"; then
                    echo "$change changes neither netlist"
                    return 1
                fi
                top=$copy/acq_top.v
                lane=$copy/acq_lane.v
            fi
            { echo "$top"; echo "$lane"; cell_models; memory_models; } > "$list"
            ;;
    esac
}

# The placed, stitched netlist of a level: the flow's own Verilog of stage 6 or 5 if it wrote
# one, else one written from the stage's DEF into $SIMS/placed.
PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

placed_netlist() {
    local design=$1
    local layout=build/$design/layout dir=$SIMS/placed stage
    local lefs="$PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef"
    if [[ $design == acq_top ]]; then
        lefs+=" build/acq_lane/views/acq_lane.lef"
        lefs+=" $PLATFORM_DIR/lef/fakeregfile_64x64.lef $PLATFORM_DIR/lef/fakeram_256x64.lef"
        lefs+=" $PLATFORM_DIR/lef/fakeram7_64x28.lef"
    fi
    for stage in 6_place 5_scan_stitch; do
        if [[ -s $layout/$stage.v ]]; then
            echo "$layout/$stage.v"
            return 0
        fi
    done
    mkdir -p "$dir"
    for stage in 6_place 5_scan_stitch; do
        local def=$layout/$stage.def netlist=$dir/${design}_$stage.v
        [[ -s $def ]] || continue
        if [[ ! -s $netlist || $def -nt $netlist ]]; then
            TECH_LEF=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef LEF_FILES="$lefs" DEF_FILE=$def \
                VERILOG_FILE=$netlist ${OPENROAD:-openroad} -no_init -exit -threads "$SIM_THREADS" \
                scripts/def_to_verilog.tcl > "$dir/${design}_$stage.log" 2>&1 || return 1
        fi
        echo "$netlist"
        return 0
    done
    return 1
}
