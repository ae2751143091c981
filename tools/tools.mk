# Tool commands of the flow; included by the Makefile

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SYNTH_EFFORT ?= high
# the draw of the synthesis, 0 being the tool's own default
SYNTH_SEED ?= 0
export SYNTH_THREADS SYNTH_EFFORT SYNTH_SEED

# synthesis: one Tcl script for both levels, reading DESIGN_NAME, RTL_FILES, SDC_FILE and SYNTH_NETLIST
SYNTH = gatesyn
SYNTH_CMD = $(SYNTH) --run-record $(basename $(SYNTH_NETLIST)).record.json tools/synth.tcl
# summary lines of the synthesis log, shown after each run
SYNTH_SUMMARY = ^(Chip area|Cells|Number of cells)|^ *[0-9]+ +cells|wns|tns

# inner stages of synthesis, which guide the equivalence check of the same netlist
export SYNTH_STAGES = $(dir $(SYNTH_NETLIST))stages

# layout: the flow's OpenROAD scripts, run in the place-and-route tool
PNR = laypnr
PNR_CMD = NUM_CORES=$(PNR_THREADS) $(PNR) -exit

# pictures and DEF reading: plain OpenROAD, which cannot read the layout tool's databases
OPENROAD = openroad
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# simulation and equivalence
SIM = poppy
SIM_THREADS ?= 2
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_FILE_LIST = -f
SIM_TOP = --top
SIM_DEFINE = +define+
# Netlists run at zero delay because -nospecify drops the cells' path delays along with their timing checks.
SIM_NO_SPECIFY = -nospecify
EQUIV = eqcheck

TOOL_VERSIONS = $(SYNTH) $(PNR) $(SIM) $(EQUIV)
