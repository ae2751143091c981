# Acquisition engine: synthesis and layout of the lane partition and the top

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
BUILD ?= build
SIGNOFF_JOBS ?= 8

# a stage that fails leaves no output behind, so that the next run does it again
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/platform.mk

LANE_CONFIG = flow/acq_lane.mk
TOP_CONFIG = flow/acq_top.mk

.PHONY: lane-views synth-lane place-lane synth-top place-top picture early check-floorplan clean synth place

synth-lane:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) synth

place-lane:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) place

lane-views:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) views

synth-top: lane-views
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) synth

place-top: lane-views
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) place

picture:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) picture-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) picture-level

early:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) early-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) early-level

check-floorplan:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) check-level
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) check-level

clean:
	rm -rf $(BUILD)/acq_lane $(BUILD)/acq_top $(BUILD)/hash

# continuous integration: every step runs and is timed, and any step that fails fails the whole
CI_DIR = $(BUILD)/ci
CI_STEPS = signoff-top signoff-lane place-lane equiv-lane early-lane early-top check-floorplan-lane sims model

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/summary.txt; failed=0; begin=$$SECONDS; \
	for step in $(CI_STEPS); do \
		start=$$SECONDS; \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory ci-$$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
		printf "%-22s %-5s %6d s\n" $$step $$result $$((SECONDS - start)) >> $(CI_DIR)/summary.txt; \
	done; \
	printf "%-22s %-5s %6d s\n" total $$([ $$failed = 0 ] && echo pass || echo FAIL) $$((SECONDS - begin)) \
		>> $(CI_DIR)/summary.txt; \
	echo "ci: summary"; cat $(CI_DIR)/summary.txt; \
	test $$failed = 0

ci-signoff-top ci-signoff-lane: ci-signoff-%:
	signoff run -j $(SIGNOFF_JOBS) signoff/acq_$*.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/acq_$*.signoff

ci-place-lane: place-lane

ci-equiv-lane:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) equiv

ci-early-lane:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) early-level

# the top is not placed in CI, so its constraints are judged on the synthesized netlist with the lane's views
ci-early-top: lane-views
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) early-synth-level

ci-check-floorplan-lane:
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) check-level

# reset and mode-switch simulations on the RTL and the synthesized netlists, the testbench's memory and turn
# checks, and their bad cases
ci-sims: lane-views
	$(MAKE) DESIGN_CONFIG=$(LANE_CONFIG) synth
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) synth
	$(MAKE) sim-reset sim-switch sim-tracker sim-memories sim-random sim-reset-bad sim-switch-bad sim-tracker-bad \
		sim-words-bad sim-memories-bad sim-turn-bad sim-random-bad

ci-model:
	python3 -m pytest -q model/test_model.py

# content stamps: a stamp is rewritten only when its file's content changes, so that stages follow content
$(BUILD)/hash/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

FORCE:

stamps = $(addprefix $(BUILD)/hash/,$(addsuffix .sha,$(1)))

ifdef DESIGN_CONFIG
include $(DESIGN_CONFIG)

OUT = $(BUILD)/$(DESIGN_NAME)
LAYOUT = $(OUT)/layout
export SYNTH_NETLIST = $(OUT)/synth/$(DESIGN_NAME).v
export STAGE_DIR = $(LAYOUT)

# sources as the design description lists them
RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES
SETTINGS = $(DESIGN_CONFIG) flow/platform.mk tools/tools.mk

# synthesis and layout work in mode W, whose clock is the faster of the two
FLOW_MODE = w
FLOW_COMMON = flow/setup.tcl $(SETTINGS)

.PHONY: synth place views picture-level early-level early-synth-level check-level

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamps,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(SETTINGS)) $(ADDITIONAL_LIBS)
	@test -n "$(RTL_FILES)" || { echo "no sources: $(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(dir $@)
	SIGNOFF_MODE=$(FLOW_MODE) $(SYNTH_CMD) > $(OUT)/synth/synth.log 2>&1 || { tail -30 $(OUT)/synth/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(OUT)/synth/synth.log | head -20 || true

# layout stages, each from the database of the one before
stage = SIGNOFF_MODE=$(FLOW_MODE) STAGE_INPUT=$(2) $(PNR_CMD) $(1) > $(3).log 2>&1 || { tail -40 $(3).log; exit 1; }

$(LAYOUT)/1_floorplan.odb: $(SYNTH_NETLIST) $(ADDITIONAL_LEFS) $(call stamps,$(FLOORPLAN_TCL) $(SDC_FILE) $(FLOW_COMMON))
	@mkdir -p $(LAYOUT)
	$(call stage,$(FLOORPLAN_TCL),$(SYNTH_NETLIST),$(LAYOUT)/1_floorplan)

$(LAYOUT)/2_pdn.odb: $(LAYOUT)/1_floorplan.odb $(call stamps,$(PDN_TCL) $(FLOW_COMMON))
	$(call stage,$(PDN_TCL),$<,$(LAYOUT)/2_pdn)

$(LAYOUT)/3_scan_swap.odb: $(LAYOUT)/2_pdn.odb $(call stamps,flow/scan_swap.tcl $(FLOW_COMMON))
	$(call stage,flow/scan_swap.tcl,$<,$(LAYOUT)/3_scan_swap)

$(LAYOUT)/4_global_place.odb: $(LAYOUT)/3_scan_swap.odb $(call stamps,flow/global_place.tcl $(FLOW_COMMON))
	$(call stage,flow/global_place.tcl,$<,$(LAYOUT)/4_global_place)

$(LAYOUT)/5_scan_stitch.odb: $(LAYOUT)/4_global_place.odb $(call stamps,flow/scan_stitch.tcl $(FLOW_COMMON))
	$(call stage,flow/scan_stitch.tcl,$<,$(LAYOUT)/5_scan_stitch)

$(LAYOUT)/6_place.odb: $(LAYOUT)/5_scan_stitch.odb $(call stamps,flow/place.tcl $(SDC_FILE) $(FLOW_COMMON))
	$(call stage,flow/place.tcl,$<,$(LAYOUT)/6_place)

$(LAYOUT)/6_place.v: $(LAYOUT)/6_place.odb ;

# views for the top, from the placed lane: a session for each corner, without the ports' driving cell
VIEWS = $(OUT)/views
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(LAYOUT)/6_place.odb $(call stamps,flow/lane_views.tcl $(SDC_FILE))
	@mkdir -p $(VIEWS)
	SIGNOFF_MODE=views SDC_NO_DRIVER=1 VIEW_CORNER=$* VIEW_DIR=$(VIEWS) LIB_FILES="$(LIB_FILES_$*)" \
		STAGE_INPUT=$< $(PNR_CMD) flow/lane_views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

views: $(VIEWS)/$(DESIGN_NAME)_SS.lib $(VIEWS)/$(DESIGN_NAME)_TT.lib $(VIEWS)/$(DESIGN_NAME)_FF.lib

# placed timing by mode
$(LAYOUT)/timing_%.rpt: $(LAYOUT)/6_place.odb $(call stamps,flow/report_timing.tcl $(SDC_FILE))
	SIGNOFF_MODE=$* STAGE_INPUT=$< $(PNR_CMD) flow/report_timing.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

place: $(LAYOUT)/timing_w.rpt $(LAYOUT)/timing_n.rpt
	@grep -h -E "^(timing|place):" $^

$(OUT)/$(DESIGN_NAME).png: $(LAYOUT)/6_place.odb flow/picture.tcl
	DEF_FILE=$(LAYOUT)/6_place.def PICTURE=$@ $(PICTURE_CMD) flow/picture.tcl > $(OUT)/picture.log 2>&1

picture-level: $(OUT)/$(DESIGN_NAME).png

# constraints and taps of the placed design, in every mode of the sign-off configuration
early-level: $(LAYOUT)/6_place.odb
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN_NAME).toml --early $(LAYOUT)/6_place.def

# the same on the synthesized netlist, for a level that is not placed
early-synth-level: $(SYNTH_NETLIST)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(DESIGN_NAME).toml --early $(SYNTH_NETLIST)

include tools/equiv.mk

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(DESIGN_CONFIG) \
	--tech-lef $(TECH_LEF) $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

# the check must pass on the placed design and, where a level keeps a bad case, fail on it
check-level: $(LAYOUT)/6_place.odb
	@mkdir -p $(OUT)/check
	$(CHECK_FLOORPLAN) --def $(LAYOUT)/6_place.def
ifdef CHECK_BAD_CASE
	DEF_FILE=$(LAYOUT)/6_place.def BAD_DEF=$(OUT)/check/bad.def $(OPENROAD) -no_init -exit \
		$(CHECK_BAD_CASE) > $(OUT)/check/bad.log 2>&1
	! $(CHECK_FLOORPLAN) --def $(OUT)/check/bad.def | tee $(OUT)/check/bad.txt
	grep -q "$(CHECK_BAD_FAILS)" $(OUT)/check/bad.txt
endif
endif

include flow/route.mk
include tests/sims.mk
include flow/top_route.mk
include flow/handoff.mk
include flow/signoff.mk

# cells that the layout added to a routed level, by kind, place and cause, and the clock arrival of its
# register groups
ifdef DESIGN_CONFIG
ROUTED_DB = $(if $(filter acq_top,$(DESIGN_NAME)),$(LAYOUT)/11_eco.odb,$(LAYOUT)/9_route.odb)
.PHONY: added-cells
added-cells: $(ROUTED_DB)
	@mkdir -p $(OUT)/added
	ADDED_REPORT=$(OUT)/added/added_cells.txt STAGE_INPUT=$< $(PNR_CMD) scripts/added_cells.tcl \
		> $(OUT)/added/added_cells.log 2>&1 || { tail -20 $(OUT)/added/added_cells.log; exit 1; }
endif
