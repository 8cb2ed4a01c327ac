# Tool commands of the flow

TOOL_THREADS ?= 4
BUILD ?= build
RTL_LIST ?= rtl/files.f
KIT_LISTS ?= $(BUILD)/kit
SYNTH_DIR ?= $(BUILD)/synth
FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
SYNTH_SDC ?= constraints/$(DESIGN)_synth.sdc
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
# Clock gates are inferred from register enables unless CLOCK_GATING is 0. The setting is kept
# in the synthesis folder, so that changing it synthesizes again.
CLOCK_GATING ?= 1
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SETTINGS := $(SYNTH_DIR)/settings.txt

$(SYNTH_SETTINGS): FORCE
	mkdir -p $(SYNTH_DIR)
	echo "clock_gating $(CLOCK_GATING)" | cmp -s - $@ || echo "clock_gating $(CLOCK_GATING)" > $@

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_LIST) $(RTL_SOURCES) $(CONSTRAINTS) $(KIT_LISTS)/dont_use.txt $(DESCRIPTION) \
  $(SYNTH_SETTINGS)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(RTL_LIST) $(SYNTH_DIR) $(KIT_LISTS) $(SYNTH_SDC) $(DESIGN) "$(MACROS)" "$(RESET_PORTS)" \
	  $(TOOL_THREADS) $(CLOCK_GATING) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^synth:|FLOW-040|SEQ-011' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Equivalence of the synthesized netlist with the RTL
EQCHECK_WALL ?= 3600
EQCHECK_BLOCK = --top $(DESIGN) --clocks $(CLOCK_PORTS) --resets $(RESET_LEVELS) --memories $(MACROS) \
  --scan-enable $(SCAN_ENABLE) --scan-outputs $(SCAN_OUTPUTS)

equivalence-synth: $(SYNTH_NETLIST)
	python3 tools/eqcheck_job.py --netlist $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/hints --files $(RTL_LIST) \
	  $(EQCHECK_BLOCK) --work $(BUILD)/eqcheck/synth --wall $(EQCHECK_WALL) --threads $(TOOL_THREADS)

# The check must find a netlist in which one inferred gate's enable is inverted
EQUIVALENCE_BAD_CASE := tests/cases/equivalence_bad

equivalence-synth-bad: $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/eqcheck
	python3 $(EQUIVALENCE_BAD_CASE)/damage.py $(SYNTH_NETLIST) $(BUILD)/eqcheck/synth_damaged.v
	python3 tools/eqcheck_job.py --netlist $(BUILD)/eqcheck/synth_damaged.v --hints $(SYNTH_DIR)/hints --files $(RTL_LIST) \
	  $(EQCHECK_BLOCK) --work $(BUILD)/eqcheck/synth_bad --wall $(EQCHECK_WALL) --threads $(TOOL_THREADS); \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equivalence-synth-bad: FAIL, exit $$status where 1 (not equivalent) is expected"; exit 1; fi
	@echo "equivalence-synth-bad: PASS, the check found the inverted enable"

.PHONY: kit-lists synth equivalence-synth equivalence-synth-bad

# Equivalence of the placed, stitched netlist with the RTL
PLACED_NETLIST ?= $(BUILD)/$(DESIGN)/place.v

equivalence-place: $(PLACED_NETLIST)
	python3 tools/eqcheck_job.py --netlist $(PLACED_NETLIST) --hints $(SYNTH_DIR)/hints --files $(RTL_LIST) \
	  $(EQCHECK_BLOCK) --work $(BUILD)/eqcheck/place --wall $(EQCHECK_WALL) --threads $(TOOL_THREADS)

.PHONY: equivalence-place

# Extraction that keeps every coupling, for the noise check
COUPLING_EXTRACTION := tools/extract_couplings.tcl
