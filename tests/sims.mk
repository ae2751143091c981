# Reset, mode-switch, scan and testbench simulations, each with the bad case it must fail on

BUILD ?= build
ifndef SIM
include tools/tools.mk
endif

SIM_ENV = SIMS=$(BUILD)/sims SIM_THREADS=$(SIM_THREADS) SIM_RUN="$(SIM_RUN)" SIM_FILE_LIST="$(SIM_FILE_LIST)" \
	SIM_TOP="$(SIM_TOP)" SIM_DEFINE="$(SIM_DEFINE)" SIM_NO_SPECIFY="$(SIM_NO_SPECIFY)" OPENROAD=$(OPENROAD)
SIM_CASES = tests/cases/sims

.PHONY: sims sim-reset sim-switch sim-scan sim-scan-routed sims-bad sim-reset-bad sim-switch-bad sim-scan-bad \
	sim-scan-routed-bad sim-reset-placed sim-switch-placed sim-tracker sim-tracker-bad sim-words-bad sim-memories \
	sim-memories-bad sim-turn-bad sim-random sim-random-bad sim-random-long

sims: sim-reset sim-switch sim-scan sim-scan-routed sim-tracker sim-memories

# four-state reset from power-up in W and N, RTL and synthesized netlist
sim-reset:
	$(SIM_ENV) scripts/sim_reset.sh rtl netlist

# W to N to W under traffic and resets in N, zero-delay synthesized netlist
sim-switch:
	$(SIM_ENV) scripts/sim_switch.sh netlist

# shift through the chains of the placed lane and the placed top
sim-scan:
	$(SIM_ENV) scripts/sim_scan.sh lane top

# the same on the routed netlists of the hand-off, after the top's ECO has added and removed buffers
sim-scan-routed:
	$(SIM_ENV) scripts/sim_scan.sh --routed lane top

# tracker against its version before the scan-chain rework, under random block results
sim-tracker:
	$(SIM_ENV) scripts/sim_tracker.sh

# the top's testbench runs of design.json on the RTL, with the memory enable check and the turn check
sim-memories:
	$(SIM_ENV) scripts/sim_memories.sh

sims-bad: sim-reset-bad sim-switch-bad sim-scan-bad sim-scan-routed-bad sim-tracker-bad sim-words-bad sim-memories-bad \
	sim-turn-bad

# each script must fail on its bad inputs, and for the reason the input was made for
bad_run = ! $(SIM_ENV) $(1) > $(BUILD)/sims/$(2).txt; status=$$?; cat $(BUILD)/sims/$(2).txt; \
	test $$status -eq 0 && grep -q "$(3)" $(BUILD)/sims/$(2).txt

sim-reset-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_reset.sh --patch $(SIM_CASES)/reset_no_valid_gate.patch,reset-bad,FAIL valid outputs 0)

sim-switch-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_switch.sh --patch $(SIM_CASES)/switch_no_interlock.patch,switch-bad-interlock,phases under 0.500 ns)
	$(call bad_run,scripts/sim_switch.sh --edit $(SIM_CASES)/switch_hold_cut.sed,switch-bad-hold,old-clock edges after rate_sel moved)

sim-scan-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_scan.sh --fault swap,scan-bad-swap,wrong bits)
	$(call bad_run,scripts/sim_scan.sh --fault enable,scan-bad-enable,wrong bits)

sim-scan-routed-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_scan.sh --routed --fault swap,scan-routed-bad-swap,wrong bits)
	$(call bad_run,scripts/sim_scan.sh --routed --fault enable,scan-routed-bad-enable,wrong bits)

sim-tracker-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_tracker.sh --edit $(SIM_CASES)/tracker_turn_quadrant.sed,tracker-bad,MISMATCH cycle)

# The testbench's requirement check on step_gap_w against a copy of its words.hex in which word 9 has a wrong
# frequency (305 for 49) and word 13 a wrong timing field (59 for 63). Word 13's report then matches no listed
# word, and the listed word gets no report.
sim-words-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_bench.sh words-bad +test=steps +case=step_gap_w +words=$(SIM_CASES)/words_bad.hex,words-bad,expected 305 +- 8)
	grep -q "timing 59) has no report" $(BUILD)/sims/words-bad.txt
	grep -q "(timing 63) matches no listed word" $(BUILD)/sims/words-bad.txt

# random frames judged on their words: a short draw for CI, a long one for the sign-off
RANDOM_FRAMES ?= 256
RANDOM_JOBS ?= 2
sim-random:
	$(SIM_ENV) scripts/sim_random.sh $(RANDOM_FRAMES) $(RANDOM_JOBS)

sim-random-long:
	$(SIM_ENV) scripts/sim_random.sh 2048 4

# the first random run against its words list with one required word's timing moved by a sample
sim-random-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_random.sh --bad 16,random-bad,matches no listed word)

# lead_valid held at 1 changes no pin, only the reads of u_ref
sim-memories-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_memories.sh --patch $(SIM_CASES)/fft_lead_valid_stuck.patch dr8,memories-bad,u_ref read before any FFT)

# products loaded a cycle after the result change under the tracker's two-cycle path to the turn reference
sim-turn-bad:
	@mkdir -p $(BUILD)/sims
	$(call bad_run,scripts/sim_memories.sh --patch $(SIM_CASES)/tracker_products_late.patch dr8,turn-bad,products changed in the cycle before)

# the same runs on the netlists written from the placed layouts
sim-reset-placed:
	$(SIM_ENV) scripts/sim_reset.sh placed

sim-switch-placed:
	$(SIM_ENV) scripts/sim_switch.sh placed
