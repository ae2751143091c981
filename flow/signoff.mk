# Sign-off of the whole design: every level rebuilt to GDS, the sign-off command on each level, the project's
# own checks and the hand-off views. Every step runs, and any step that fails fails the whole.

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SIGNOFF_TOP_JOBS ?= 4
# --record after a change that moves the recorded figures, so that the run renews runs/signoff.csv
SIGNOFF_RECORD ?=
# the simulations come after the hand-off, because the routed scan shift runs on its netlists
OWN_CHECKS = flat-timing clock-check cell-mix cell-mix-bad check-floorplan handoff handoff-check handoff-check-bad \
	interface-check interface-check-bad sims sims-bad sim-random-long power-n

.PHONY: signoff signoff-lane signoff-top $(addprefix signoff-,$(OWN_CHECKS))

# One sign-off run at a time: the lane's runs while the top is routed, and the top's while the own checks
# run on its layout. Each step writes its own log and a line of the summary.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(SIGNOFF_OUT)/summary.txt
	@begin=$$SECONDS; \
	$(MAKE) --no-print-directory signoff-step STEP=lane-layout TARGETS="route-lane lane-views"; \
	$(MAKE) --no-print-directory signoff-step STEP=lane TARGETS=signoff-lane & \
	$(MAKE) --no-print-directory signoff-step STEP=top-layout TARGETS=route-top; \
	wait; \
	$(MAKE) --no-print-directory signoff-step STEP=top TARGETS=signoff-top & \
	for step in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory signoff-step STEP=$$step TARGETS=signoff-$$step; \
	done; \
	wait; \
	failed=$$(grep -c " FAIL " $(SIGNOFF_OUT)/summary.txt); \
	printf "%-18s %-5s %6d s\n" total $$([ $$failed = 0 ] && echo pass || echo FAIL) $$((SECONDS - begin)) \
		>> $(SIGNOFF_OUT)/summary.txt; \
	echo "signoff: summary"; cat $(SIGNOFF_OUT)/summary.txt; \
	test $$failed = 0

# a step's targets in order, its log under logs/, and its line in the summary
.PHONY: signoff-step
signoff-step:
	@start=$$SECONDS; echo "signoff: $(STEP) started"; \
	result=pass; for target in $(TARGETS); do \
		$(MAKE) --no-print-directory $$target >> $(SIGNOFF_LOGS)/$(STEP).log 2>&1 || { result=FAIL; break; }; \
	done; \
	printf "%-18s %-5s %6d s\n" $(STEP) $$result $$((SECONDS - start)) >> $(SIGNOFF_OUT)/summary.txt; \
	echo "signoff: $(STEP) $$result"; \
	if [ $$result = FAIL ]; then tail -20 $(SIGNOFF_LOGS)/$(STEP).log; fi

signoff-lane:
	signoff run -j $(SIGNOFF_JOBS) signoff/acq_lane.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/acq_lane

signoff-top:
	signoff run -j $(SIGNOFF_TOP_JOBS) signoff/acq_top.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/acq_top

# the top's power in mode N from its own workload; the whole run gives W
signoff-power-n:
	signoff run -j 2 signoff/acq_top.toml --only power -D power_mode=n --out $(SIGNOFF_OUT)/acq_top_power_n

signoff-flat-timing:
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) flat-timing

signoff-clock-check:
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) clock-check

signoff-cell-mix: cell-mix
signoff-cell-mix-bad: cell-mix-bad
signoff-sims: sims
signoff-sims-bad: sims-bad
signoff-sim-random-long: sim-random-long
signoff-check-floorplan: check-floorplan
signoff-handoff: handoff
signoff-handoff-check: handoff-check
signoff-handoff-check-bad: handoff-check-bad
signoff-interface-check: interface-check
signoff-interface-check-bad: interface-check-bad
