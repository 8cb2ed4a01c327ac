# Tool commands of the flow

TOOL_THREADS ?= 4
BUILD ?= build
RTL_LIST ?= rtl/files.f
KIT_LISTS ?= $(BUILD)/kit
SYNTH_DIR ?= $(BUILD)/synth
FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
RTL_SOURCES = $(shell cat $(RTL_LIST) 2>/dev/null)

# Layout and simulation commands for the flow's own rules
PNR = laypnr -no_init -no_splash -exit -threads $(TOOL_THREADS)
SIM = poppy sim
VERILATE = poppy verilate

# Hook that the stages source after their wire values
# The layout tool then estimates wires from the extraction rules in FLOW_ESTIMATE_RULES.
export FLOW_ESTIMATE_HOOK := tools/estimate_rules.tcl

# Four-state run without cell timing, followed by the top module and the file options
SIM_NO_TIMING = $(SIM) -nospecify --seed 1 --top

# Cell lists
$(KIT_LISTS)/dont_use.txt: flow/kit/cell_lists.tcl
	tclsh flow/kit/cell_lists.tcl $(KIT_LISTS)

kit-lists: $(KIT_LISTS)/dont_use.txt

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) $(CONSTRAINTS) $(KIT_LISTS)/dont_use.txt $(DESCRIPTION)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_LIST) $(SYNTH_DIR) $(KIT_LISTS) $(FUNC_SDC) $(DESIGN) "$(MACROS)" "$(RESET_PORTS)" \
	  $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^synth:|FLOW-040' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Equivalence of the synthesized netlist with the RTL
EQCHECK_WALL ?= 3600
EQCHECK_BLOCK = --top $(DESIGN) --clocks $(CLOCK_PORTS) --resets $(RESET_LEVELS) --memories $(MACROS) \
  --scan-enable $(SCAN_ENABLE) --scan-outputs $(SCAN_OUTPUTS)

equivalence-synth: $(SYNTH_NETLIST)
	python3 tools/eqcheck_job.py --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) \
	  $(EQCHECK_BLOCK) --work $(BUILD)/eqcheck/synth --wall $(EQCHECK_WALL) --threads $(TOOL_THREADS)

.PHONY: kit-lists synth equivalence-synth

# Equivalence of the placed, stitched netlist with the RTL
PLACED_NETLIST ?= $(BUILD)/$(DESIGN)/place.v

equivalence-place: $(PLACED_NETLIST)
	python3 tools/eqcheck_job.py --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages --files $(RTL_LIST) \
	  $(EQCHECK_BLOCK) --work $(BUILD)/eqcheck/place --wall $(EQCHECK_WALL) --threads $(TOOL_THREADS)

.PHONY: equivalence-place

# Extraction that keeps every coupling, for the noise check
COUPLING_EXTRACTION := tools/extract_couplings.tcl
