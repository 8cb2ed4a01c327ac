# Parasitic correlation and setup margins

CORRELATION_FROM ?= $(BLOCK_BUILD)
# Routed database and DEF that are extracted, without the extension
CORRELATION_FINAL ?= $(CORRELATION_FROM)/final
# DEF that a change started from, whose added nets have no global route
CORRELATION_START ?=
CORRELATION_WORK ?= $(BUILD)/correlation
CORRELATION_LAYER_RC ?= flow/$(DESIGN)/layer_rc.tcl
CORRELATION_STAGES := place cts route
CORRELATION_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
CORRELATION_TOOLS := checks/correlation/settings.tcl checks/correlation/slack.tcl
CORRELATION_PYTHON := checks/correlation/fit.py checks/correlation/parasitics.py
CORRELATION_BAD := tests/cases/correlation_bad

# Stage databases are read from CORRELATION_FROM, so a copied run can be measured too
correlation_env = FLOW_BUILD=$(CORRELATION_FROM) FLOW_TECH_DIR=$(CORRELATION_FROM)/technology FLOW_THREADS=$(TOOL_THREADS) \
  CORRELATION_WORK=$(1) CORRELATION_FINAL=$(CORRELATION_FINAL)

# Extract the routed block at the slow corner and time it
$(CORRELATION_WORK)/extracted.spef: $(CORRELATION_FINAL).odb checks/correlation/extract.tcl $(CORRELATION_TOOLS)
	@mkdir -p $(CORRELATION_WORK)
	$(call correlation_env,$(CORRELATION_WORK)) CORRELATION_DEF=$(CORRELATION_FINAL).def \
	  openroad -no_init -no_splash -exit -threads $(TOOL_THREADS) checks/correlation/extract.tcl \
	  2>&1 | tee $(CORRELATION_WORK)/extract.log

# Measure each net's global route by layer as the estimate sees it
$(CORRELATION_WORK)/route_lengths.tsv: $(CORRELATION_FROM)/route.odb checks/correlation/route_lengths.tcl
	@mkdir -p $(CORRELATION_WORK)
	$(call correlation_env,$(CORRELATION_WORK)) $(PNR) checks/correlation/route_lengths.tcl 2>&1 | tee $(CORRELATION_WORK)/route_lengths.log

# Table each net's routed and global-route lengths by layer against its extraction
$(CORRELATION_WORK)/nets.csv: $(CORRELATION_WORK)/extracted.spef $(CORRELATION_WORK)/route_lengths.tsv $(CORRELATION_PYTHON)
	python3 -B checks/correlation/fit.py table --def $(CORRELATION_FINAL).def --spef $< \
	  --lef $(CORRELATION_LEFS) --lengths $(CORRELATION_WORK)/route_lengths.tsv \
	  --loads $(CORRELATION_WORK)/extracted_loads.tsv --table $@ $(if $(CORRELATION_START),--start-def $(CORRELATION_START))

# Fit the layer values and write them for the flow
correlation-fit: $(CORRELATION_WORK)/nets.csv
	python3 -B checks/correlation/fit.py fit --table $< --first-order $(CORRELATION_FROM)/technology/layers.tcl \
	  --output flow/$(DESIGN)/layer_rc.tcl --command "make correlation-fit" \
	  --source "final.def, extracted with the kit's rules at the slow corner"

# Estimate the global routes from the rules at the setup corner without layer factors
$(CORRELATION_WORK)/unit/route_loads.tsv: $(CORRELATION_FROM)/route.odb $(KIT_RULES) flow/lib/estimate_rules.py checks/correlation/stage.tcl
	@mkdir -p $(CORRELATION_WORK)/unit
	python3 -B flow/lib/estimate_rules.py --rules $(KIT_RULES) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --corners flow/$(DESIGN)/corners.tcl --output $(CORRELATION_WORK)/unit/estimate.rules
	$(call correlation_env,$(CORRELATION_WORK)/unit) CORRELATION_STAGE=route CORRELATION_LAYER_RC=$(CORRELATION_LAYER_RC) \
	  FLOW_ESTIMATE_RULES=$(CORRELATION_WORK)/unit/estimate.rules $(PNR) checks/correlation/stage.tcl \
	  > $(CORRELATION_WORK)/unit/stage_route.log 2>&1 || { tail -20 $(CORRELATION_WORK)/unit/stage_route.log; exit 1; }

# Fit each layer's capacitance factor on the rules and write it for the flow
correlation-fit-rules: $(CORRELATION_WORK)/nets.csv $(CORRELATION_WORK)/unit/route_loads.tsv
	python3 -B checks/correlation/fit.py rules --table $< --loads $(CORRELATION_WORK)/unit/route_loads.tsv \
	  --layer-rc $(CORRELATION_LAYER_RC) --output $(ESTIMATE_FACTORS) --command "make correlation-fit-rules" \
	  --source "final.def, extracted with the kit's rules at the slow corner"

# Time each stage on its own estimates
$(CORRELATION_WORK)/%_slack.tsv: $(CORRELATION_FROM)/%.odb $(CORRELATION_LAYER_RC) checks/correlation/stage.tcl $(CORRELATION_TOOLS) $(ESTIMATE_RULES)
	@mkdir -p $(CORRELATION_WORK)
	$(call correlation_env,$(CORRELATION_WORK)) CORRELATION_STAGE=$* CORRELATION_LAYER_RC=$(CORRELATION_LAYER_RC) \
	  $(PNR) checks/correlation/stage.tcl 2>&1 | tee $(CORRELATION_WORK)/stage_$*.log

# Global-route estimates against extraction
check-correlation: $(CORRELATION_WORK)/nets.csv $(CORRELATION_WORK)/route_slack.tsv
	python3 -B checks/correlation/compare.py correlation --table $(CORRELATION_WORK)/nets.csv \
	  --extracted-loads $(CORRELATION_WORK)/extracted_loads.tsv --estimated-loads $(CORRELATION_WORK)/route_loads.tsv \
	  --route-slack $(CORRELATION_WORK)/route_slack.tsv --extracted-slack $(CORRELATION_WORK)/extracted_slack.tsv \
	  --period-file $(CORRELATION_WORK)/period.txt 2>&1 | tee $(CORRELATION_WORK)/correlation.rpt

# Margins that the flow's stages repair to
carried_margin = $(shell awk '$$1 == "set" && $$2 == "$(1)_setup_margin" {print $$3}' flow/$(DESIGN)/$(2).tcl)
CARRIED_MARGINS = $(call carried_margin,place,setup) $(call carried_margin,clock,clock) $(call carried_margin,route,route)

# Slack drift by stage, the margins sized from it, and the clock tree stage's check
check-margins: $(CORRELATION_WORK)/extracted.spef $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_WORK)/$(stage)_slack.tsv)
	python3 -B checks/correlation/compare.py margins --extracted-slack $(CORRELATION_WORK)/extracted_slack.tsv \
	  --stages $(CORRELATION_STAGES) --stage-slacks $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_WORK)/$(stage)_slack.tsv) \
	  --period-file $(CORRELATION_WORK)/period.txt --carried $(CARRIED_MARGINS) \
	  --output $(CORRELATION_WORK)/margins.tcl --command "make check-margins" 2>&1 | tee $(CORRELATION_WORK)/margins.rpt

# The fit must fail on a table whose resistance does not follow its lengths
check-correlation-fit-bad:
	@mkdir -p $(CORRELATION_WORK)/bad
	python3 -B checks/correlation/fit.py fit --table $(CORRELATION_BAD)/nets.csv --first-order $(CORRELATION_BAD)/layer_rc.tcl \
	  --output $(CORRELATION_WORK)/bad/layer_rc.tcl --command "make check-correlation-fit-bad" --source nets.csv \
	  > $(CORRELATION_WORK)/bad/fit.log 2>&1; \
	  status=$$?; cat $(CORRELATION_WORK)/bad/fit.log; \
	  bash $(CORRELATION_BAD)/expect.sh $$status $(CORRELATION_WORK)/bad/fit.log "FAIL fit: resistance"

# The correlation check must fail with wrong layer values and rules, each a quarter of the right ones
check-correlation-bad: $(CORRELATION_WORK)/nets.csv
	@mkdir -p $(CORRELATION_WORK)/bad
	python3 -B flow/lib/estimate_rules.py --rules $(KIT_RULES) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --corners flow/$(DESIGN)/corners.tcl --scale 0.25 --output $(CORRELATION_WORK)/bad/estimate.rules
	$(call correlation_env,$(CORRELATION_WORK)/bad) CORRELATION_STAGE=route CORRELATION_LAYER_RC=$(CORRELATION_BAD)/layer_rc.tcl \
	  FLOW_ESTIMATE_RULES=$(CORRELATION_WORK)/bad/estimate.rules \
	  $(PNR) checks/correlation/stage.tcl > $(CORRELATION_WORK)/bad/stage_route.log 2>&1
	python3 -B checks/correlation/compare.py correlation --table $(CORRELATION_WORK)/nets.csv \
	  --extracted-loads $(CORRELATION_WORK)/extracted_loads.tsv --estimated-loads $(CORRELATION_WORK)/bad/route_loads.tsv \
	  --route-slack $(CORRELATION_WORK)/bad/route_slack.tsv --extracted-slack $(CORRELATION_WORK)/extracted_slack.tsv \
	  --period-file $(CORRELATION_WORK)/period.txt > $(CORRELATION_WORK)/bad/correlation.log 2>&1; \
	  status=$$?; cat $(CORRELATION_WORK)/bad/correlation.log; \
	  bash $(CORRELATION_BAD)/expect.sh $$status $(CORRELATION_WORK)/bad/correlation.log "FAIL correlation: WNS"

# The margin check must fail when the clock tree stage carries no margin
# A table of its own is used, because a run that meets timing after extraction
# has no endpoint that a missing margin could let through.
check-margins-bad:
	@mkdir -p $(CORRELATION_WORK)/bad
	python3 -B checks/correlation/compare.py margins --extracted-slack $(CORRELATION_BAD)/slack/extracted.tsv \
	  --stages $(CORRELATION_STAGES) --stage-slacks $(foreach stage,$(CORRELATION_STAGES),$(CORRELATION_BAD)/slack/$(stage).tsv) \
	  --written $(shell cat $(CORRELATION_BAD)/margins.txt) --carried $(shell cat $(CORRELATION_BAD)/margins.txt) \
	  --period-file $(CORRELATION_BAD)/period.txt \
	  --output $(CORRELATION_WORK)/bad/margins.tcl --command "make check-margins-bad" > $(CORRELATION_WORK)/bad/margins.log 2>&1; \
	  status=$$?; cat $(CORRELATION_WORK)/bad/margins.log; \
	  bash $(CORRELATION_BAD)/expect.sh $$status $(CORRELATION_WORK)/bad/margins.log "FAIL margins: "

.PHONY: correlation-fit-rules correlation-fit check-correlation check-margins check-correlation-fit-bad check-correlation-bad check-margins-bad

# Endpoint slack of each stage, mode and corner, each in a session of its own
HOLD_STAGES := cts route extracted
HOLD_SCENES := func_slow func_fast shift_slow shift_fast
HOLD_TABLES := $(foreach stage,$(HOLD_STAGES),$(foreach scene,$(HOLD_SCENES),$(CORRELATION_WORK)/$(stage)_$(scene).tsv))

define hold_table
$(CORRELATION_WORK)/$(1)_$(2)_$(3).tsv: $(if $(filter extracted,$(1)),$(CORRELATION_FINAL),$(CORRELATION_FROM)/$(1)).odb \
  $(CORRELATION_WORK)/extracted.spef \
  checks/correlation/hold.tcl $(CORRELATION_LAYER_RC) $(ESTIMATE_RULES)
	$$(call correlation_env,$(CORRELATION_WORK)) CORRELATION_STAGE=$(1) CORRELATION_MODE=$(2) CORRELATION_CORNER=$(3) \
	  CORRELATION_LAYER_RC=$(CORRELATION_LAYER_RC) $$(PNR) checks/correlation/hold.tcl > $(CORRELATION_WORK)/hold_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(CORRELATION_WORK)/hold_$(1)_$(2)_$(3).log; exit 1; }
	grep "^hold:" $(CORRELATION_WORK)/hold_$(1)_$(2)_$(3).log
endef
$(foreach stage,$(HOLD_STAGES),$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call hold_table,$(stage),$(mode),$(corner))))))

# Hold margins that the flow's stages repair to
hold_margin = $(shell awk '$$1 == "set" && $$2 == "$(1)_hold_margin" {print $$3}' flow/$(DESIGN)/$(2).tcl)
CARRIED_HOLD_MARGINS = cts=$(call hold_margin,clock,clock) route=$(call hold_margin,route,route) memory=$(call hold_margin,memory,clock)

# Memory inputs' margins as each stage applied them
APPLIED_HOLD_MARGINS = cts=$(CORRELATION_FROM)/reports/cts_memory_hold.rpt route=$(CORRELATION_FROM)/reports/route_memory_hold.rpt

# Hold slack lost by stage, the margins sized from it, and hold buffers by class
check-hold-margins: $(HOLD_TABLES)
	python3 -B checks/correlation/hold_margins.py --work $(CORRELATION_WORK) --carried $(CARRIED_HOLD_MARGINS) \
	  --applied $(APPLIED_HOLD_MARGINS) $(HOLD_MARGIN_OPTIONS) 2>&1 | tee $(CORRELATION_WORK)/hold_margins.rpt
	$(call correlation_env,$(CORRELATION_WORK)) HOLD_DATABASE=$(CORRELATION_FINAL).odb $(PNR) checks/correlation/hold_buffers.tcl 2>&1 \
	  | grep "^hold_buffers:" | tee -a $(CORRELATION_WORK)/hold_margins.rpt

# The hold margin check must fail where an endpoint that met its margin fails after extraction, and where
# the memories' pin uncertainty replaced the clock's instead of adding to it
HOLD_BAD := tests/cases/hold_margins_bad
check-hold-margins-bad:
	@mkdir -p $(CORRELATION_WORK)/bad
	python3 -B checks/correlation/hold_margins.py --work $(HOLD_BAD) --carried cts=0.13 route=0.10 memory=0.16 \
	  --applied cts=$(HOLD_BAD)/cts_memory_hold.rpt route=$(HOLD_BAD)/route_memory_hold.rpt \
	  > $(CORRELATION_WORK)/bad/hold_margins.log 2>&1; \
	  status=$$?; cat $(CORRELATION_WORK)/bad/hold_margins.log; \
	  bash $(CORRELATION_BAD)/expect.sh $$status $(CORRELATION_WORK)/bad/hold_margins.log "FAIL hold margins: core/u_b/SCD met"
	python3 -B checks/correlation/hold_margins.py --work $(HOLD_BAD)/replaced --carried cts=0.14 route=0.13 memory=0.14 \
	  --applied cts=$(HOLD_BAD)/replaced/cts_memory_hold.rpt route=$(HOLD_BAD)/replaced/route_memory_hold.rpt \
	  > $(CORRELATION_WORK)/bad/hold_margins_replaced.log 2>&1; \
	  status=$$?; cat $(CORRELATION_WORK)/bad/hold_margins_replaced.log; \
	  bash $(CORRELATION_BAD)/expect.sh $$status $(CORRELATION_WORK)/bad/hold_margins_replaced.log \
	    "FAIL hold margins: memory inputs at cts carry 0.090 ns over the constraints, not the setting's 0.140 ns"

.PHONY: check-hold-margins check-hold-margins-bad
