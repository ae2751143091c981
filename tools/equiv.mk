# Equivalence of a level's placed netlist with its RTL, by eqcheck; included by the Makefile for one level

EQUIV_THREADS ?= 8
EQUIV_BUDGET_S ?= 600
EQUIV_DIR = $(OUT)/equiv

# functional mode: scan held off, and the scan outputs, which only the netlist drives, taken off both sides
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_CLOCKS ?= $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

comma = ,
space = $(subst ,, )
EQUIV_LIBS = $(LIB_FILES) $(ADDITIONAL_LIBS)

.PHONY: equiv

equiv: $(EQUIV_DIR)/passed

# the job runs in the real folder, with its inputs one folder below, since eqcheck refuses paths through a link
$(EQUIV_DIR)/passed: $(LAYOUT)/6_place.v $(SYNTH_NETLIST) \
		$(call stamps,$(RTL_FILES) tools/equiv.mk tools/equiv.yaml tools/equiv_netlist.py)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		$(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --findings $(EQUIV_DIR)/in/findings.txt \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv_netlist.py $(EQUIV_REMOVED_PORTS) < $(LAYOUT)/6_place.v > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	@sed -e 's|@DESIGN@|$(DESIGN_NAME)|' \
		-e 's|@LIBRARIES@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
		-e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS)))|' \
		-e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|' \
		-e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
		tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(cd $(EQUIV_DIR) && pwd -P)" && $(EQUIV) --config job.yaml > run.log 2>&1 || \
		{ grep -v "search is at work" $(EQUIV_DIR)/run.log | tail -20; exit 1; }
	grep -h "Verdict:" $(EQUIV_DIR)/run.log | cut -c1-300
	touch $@
