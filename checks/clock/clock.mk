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
