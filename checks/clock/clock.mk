# Clock tree and power baseline

CLOCK_WORK ?= $(BUILD)/checks/clock
CLOCK_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
CLOCK_CORNERS := slow fast
clock_env = FLOW_BUILD=$(BLOCK_BUILD) FLOW_TECH_DIR=$(BLOCK_BUILD)/technology FLOW_THREADS=$(TOOL_THREADS) \
  CLOCK_WORK=$(CLOCK_WORK) CLOCK_PORTS="$(CLOCK_PORTS)"

# Clock network, tie nets and instance groups of the routed block
$(CLOCK_WORK)/groups.tsv: $(BLOCK_BUILD)/final.odb checks/clock/network.tcl
	@mkdir -p $(CLOCK_WORK)
	$(clock_env) $(PNR) checks/clock/network.tcl 2>&1 | tee $(CLOCK_WORK)/network.log

# Clock arrivals at one corner, each corner in a session of its own
$(CLOCK_WORK)/arrivals_%.tsv: $(CLOCK_WORK)/groups.tsv $(BLOCK_BUILD)/final_%.spef checks/clock/arrivals.tcl $(FUNC_SDC)
	$(clock_env) CLOCK_CORNER=$* $(PNR) checks/clock/arrivals.tcl 2>&1 | tee $(CLOCK_WORK)/arrivals_$*.log

# Tables of the run record from the walk, the arrivals and the sign-off run
clock-baseline: $(CLOCK_CORNERS:%=$(CLOCK_WORK)/arrivals_%.tsv) checks/clock/tables.py
	python3 -B checks/clock/tables.py --work $(CLOCK_WORK) --signoff $(CLOCK_SIGNOFF) \
	  --clocks $(CLOCK_PORTS) --corners $(CLOCK_CORNERS) 2>&1 | tee $(CLOCK_WORK)/baseline.rst

.PHONY: clock-baseline

# The power split must fail on an instance that the layout lacks and on a total that sign-off did not report
CLOCK_BAD := tests/cases/clock_baseline_bad
clock_bad_case = python3 -B checks/clock/tables.py --work $(CLOCK_BAD)/work --signoff $(CLOCK_BAD)/$(1) \
  --clocks core_clk --sections power > $(CLOCK_WORK)/bad/$(1).log 2>&1; \
  status=$$?; cat $(CLOCK_WORK)/bad/$(1).log; \
  bash tests/cases/correlation_bad/expect.sh $$status $(CLOCK_WORK)/bad/$(1).log "$(2)"

clock-baseline-bad:
	@mkdir -p $(CLOCK_WORK)/bad
	$(call clock_bad_case,extra,FAIL power: instances of sign-off's table without a group: 1)
	$(call clock_bad_case,total,FAIL power: the groups add up to)

.PHONY: clock-baseline-bad
