# Coupling noise on the reset, scan enable and clock trees

COUPLING_FROM ?= $(BLOCK_BUILD)
COUPLING_DEF ?= $(COUPLING_FROM)/final.def
COUPLING_WORK ?= $(BUILD)/checks/coupling
COUPLING_BAD := tests/cases/coupling_bad
COUPLING_THRESHOLDS := checks/coupling/thresholds.tsv

# Fast corner of the cells, and the share of the supply kept clear of each threshold
COUPLING_SUPPLY := 1.32
COUPLING_TEMPERATURE := -40
COUPLING_MARGIN := 0.20
COUPLING_LIBERTY := $(FAST_KIT_FILES)
# The functional constraints drive every input port with this cell
COUPLING_PORT_DRIVER := sg13g2_buf_8
COUPLING_CONSTANT_CELLS := sg13g2_tiehi sg13g2_tielo
# Every one of these trees must be traced and judged
COUPLING_TREES := "core reset" "sample reset" "register reset" "scan enable" \
  "core clock" "sample clock" "register clock"

COUPLING_SCRIPTS := checks/coupling/noise.py checks/coupling/readers.py checks/coupling/transient.py
COUPLING_SPICE := --stdcells $(KIT)/sg13g2_stdcell/spice/sg13g2_stdcell.spice \
  --models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models --spiceinit $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit
coupling_noise = python3 -B checks/coupling/noise.py --trees $(1) --slews $(COUPLING_WORK)/slews.tsv --spef $(2) \
  --expect-trees $(COUPLING_TREES) --liberty $(COUPLING_LIBERTY) --thresholds $(3) \
  --vdd $(COUPLING_SUPPLY) --margin $(COUPLING_MARGIN) \
  --port-driver $(COUPLING_PORT_DRIVER) --constant-cells $(COUPLING_CONSTANT_CELLS) \
  --table $(4)/nets.tsv --summary $(4)/summary.txt $(COUPLING_SPICE) --temperature $(COUPLING_TEMPERATURE) \
  --transient-work $(4)/transient --threads $(TOOL_THREADS)
coupling_extract = FLOW_BUILD=$(COUPLING_FROM) FLOW_TECH_DIR=$(COUPLING_FROM)/technology FLOW_THREADS=$(TOOL_THREADS) \
  COUPLING_WORK=$(2) COUPLING_DEF=$(1) COUPLING_EXTRACT_HOOK=$(COUPLING_EXTRACTION) $(PNR) checks/coupling/extract.tcl

# Extract the routed block with every coupling, trace the trees and time the block at the fast corner
$(COUPLING_WORK)/trees.tsv: $(COUPLING_DEF) checks/coupling/extract.tcl $(COUPLING_EXTRACTION) $(CORNER_FILES) \
  $(KIT_LISTS)/dont_use.txt
	@mkdir -p $(COUPLING_WORK)
	$(call coupling_extract,$<,$(COUPLING_WORK)) > $(COUPLING_WORK)/extract.log 2>&1 \
	  || { tail -20 $(COUPLING_WORK)/extract.log; exit 1; }
	grep "coupling:" $(COUPLING_WORK)/extract.log

# Glitch against threshold on every tree net
check-coupling: $(COUPLING_WORK)/trees.tsv $(COUPLING_THRESHOLDS) $(COUPLING_SCRIPTS)
	$(call coupling_noise,$(COUPLING_WORK)/trees.tsv,$(COUPLING_WORK)/fast.spef,$(COUPLING_THRESHOLDS),$(COUPLING_WORK)) \
	  2>&1 | tee $(COUPLING_WORK)/coupling.rpt

# Input thresholds of the receiving pins, from DC sweeps of the kit's cells at the fast corner
coupling-thresholds: checks/coupling/thresholds.py checks/coupling/receivers.tsv
	python3 -B checks/coupling/thresholds.py --receivers checks/coupling/receivers.tsv $(COUPLING_SPICE) \
	  --macro-netlists $(KIT)/sg13g2_sram/cdl \
	  --vdd $(COUPLING_SUPPLY) --temperature $(COUPLING_TEMPERATURE) --work $(COUPLING_WORK)/sweeps \
	  --output $(COUPLING_THRESHOLDS) --command "make coupling-thresholds"

# The check must fail on a reset net coupled hard to the clock, a sample and a register clock net coupled
# hard to a data net, a clear pin and a clock pin without a threshold, a trees table that lacks the register
# clock tree, a cut parasitics file, one whose couplings are all zero and a layout whose register clock tree
# is open below its first buffer
# The undamaged input is first judged by the bound alone, so that each coupled net is one that passes it.
COUPLING_BAD_CASES := coupled clocks threshold clock_threshold untraced cut zero
check-coupling-bad: $(COUPLING_WORK)/trees.tsv $(COUPLING_THRESHOLDS) $(COUPLING_SCRIPTS) $(COUPLING_BAD)/damage.py
	@mkdir -p $(COUPLING_WORK)/bad/good
	-$(call coupling_noise,$(COUPLING_WORK)/trees.tsv,$(COUPLING_WORK)/fast.spef,$(COUPLING_THRESHOLDS),$(COUPLING_WORK)/bad/good) \
	  --bound-only > $(COUPLING_WORK)/bad/good.log 2>&1
	python3 -B $(COUPLING_BAD)/damage.py --work $(COUPLING_WORK) --thresholds $(COUPLING_THRESHOLDS) \
	  --table $(COUPLING_WORK)/bad/good/nets.tsv --def $(COUPLING_DEF) --out $(COUPLING_WORK)/bad
	@status=0; \
	for case in $(COUPLING_BAD_CASES); do \
	  bad=$(COUPLING_WORK)/bad/$$case; \
	  spef=$$bad.spef; [ -f $$spef ] || spef=$(COUPLING_WORK)/fast.spef; \
	  thresholds=$$bad.tsv; [ -f $$thresholds ] || thresholds=$(COUPLING_THRESHOLDS); \
	  trees=$$bad.trees.tsv; [ -f $$trees ] || trees=$(COUPLING_WORK)/trees.tsv; \
	  only=""; [ -f $$bad.only ] && only="--only $$(cat $$bad.only)"; \
	  mkdir -p $$bad; \
	  echo "coupling-bad: $$case"; \
	  $(call coupling_noise,$$trees,$$spef,$$thresholds,$$bad) $$only > $$bad.log 2>&1; \
	  bash $(COUPLING_BAD)/expect.sh $$? $$bad.log $$bad.expect || status=1; \
	done; \
	bad=$(COUPLING_WORK)/bad/open_tree; \
	mkdir -p $$bad; \
	echo "coupling-bad: open_tree"; \
	$(call coupling_extract,$$bad.def,$$bad) > $$bad.log 2>&1; \
	bash $(COUPLING_BAD)/expect.sh $$? $$bad.log $$bad.expect || status=1; \
	exit $$status

.PHONY: check-coupling check-coupling-bad coupling-thresholds
