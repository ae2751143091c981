# Sign-off of the whole design: every level rebuilt to GDS, the sign-off command on each level, the project's
# own checks and the hand-off views. Every step runs, and any step that fails fails the whole.

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_STEPS = lane top flat-timing clock-check cell-mix cell-mix-bad sims sims-bad check-floorplan handoff \
	handoff-check handoff-check-bad

.PHONY: signoff signoff-layout $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff: signoff-layout
	@mkdir -p $(SIGNOFF_OUT)
	@: > $(SIGNOFF_OUT)/summary.txt; failed=0; begin=$$SECONDS; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$SECONDS; \
		echo "signoff: $$step"; \
		if $(MAKE) --no-print-directory signoff-$$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
		printf "%-16s %-5s %6d s\n" $$step $$result $$((SECONDS - start)) >> $(SIGNOFF_OUT)/summary.txt; \
	done; \
	printf "%-16s %-5s %6d s\n" total $$([ $$failed = 0 ] && echo pass || echo FAIL) $$((SECONDS - begin)) \
		>> $(SIGNOFF_OUT)/summary.txt; \
	echo "signoff: summary"; cat $(SIGNOFF_OUT)/summary.txt; \
	test $$failed = 0

# the lane first, its views, then the top on them
signoff-layout:
	$(MAKE) route-lane
	$(MAKE) lane-views
	$(MAKE) route-top

signoff-lane signoff-top: signoff-%:
	signoff run -j $(SIGNOFF_JOBS) signoff/acq_$*.toml --out $(SIGNOFF_OUT)/acq_$*

signoff-flat-timing:
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) flat-timing

signoff-clock-check:
	$(MAKE) DESIGN_CONFIG=$(TOP_CONFIG) clock-check

signoff-cell-mix: cell-mix
signoff-cell-mix-bad: cell-mix-bad
signoff-sims: sims
signoff-sims-bad: sims-bad
signoff-check-floorplan: check-floorplan
signoff-handoff: handoff
signoff-handoff-check: handoff-check
signoff-handoff-check-bad: handoff-check-bad
