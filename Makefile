# Ingoda-DFE build

DESIGN := ingoda_dfe
TOOL_THREADS ?= 6

# The engineering change that the current release makes on the rebuilt layout
# Its result is the release's layout, from which the hand-off views are written.
RELEASE_ECO := held_word

all: place

include flow/lib/design.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK_BUILD ?= $(BUILD)/$(DESIGN)
NETLIST ?= $(SYNTH_NETLIST)
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc

export FLOW_SETUP := flow/$(DESIGN)/setup.tcl
export FLOW_BUILD := $(BLOCK_BUILD)
export FLOW_TECH_DIR := $(BLOCK_BUILD)/technology
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)
export FLOW_KIT_LISTS := $(KIT_LISTS)
export FLOW_THREADS := $(TOOL_THREADS)
export FLOW_MAIN_CLOCK := $(firstword $(CLOCK_PORTS))

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef) \
  $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
LIBRARY := flow/lib/start.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/trees.tcl flow/lib/ties.tcl flow/lib/spacing.tcl
FLOORPLAN_FILES := $(FLOW_SETUP) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl
SPARE_FILES := flow/lib/spares.tcl flow/$(DESIGN)/spares.tcl
CONSTRAINT_FILES := $(wildcard constraints/$(DESIGN)_*.sdc)
LOGS := $(BLOCK_BUILD)/logs

# Stamp a stage's inputs by content
# The stamp is rewritten only when a hash changes, so make reruns the stage
# after a real edit and not after a touch or a fresh checkout.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Technology set-up
$(BLOCK_BUILD)/technology.stamp: FORCE
	$(call stamp,flow/lib/technology.tcl $(FLOW_SETUP) $(KIT_FILES))

$(FLOW_TECH_DIR)/layers.tcl: $(BLOCK_BUILD)/technology.stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/lib/technology.tcl 2>&1 | tee $(LOGS)/technology.log

# Extraction rules for the estimates
# The kit's rules with capacitance at the setup corner and the block's fitted layer factors
KIT_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ESTIMATE_RULES := $(FLOW_TECH_DIR)/estimate.rules
ESTIMATE_FACTORS := flow/$(DESIGN)/estimate_factors.txt
export FLOW_ESTIMATE_RULES := $(ESTIMATE_RULES)

$(ESTIMATE_RULES): flow/lib/estimate_rules.py $(ESTIMATE_FACTORS) flow/$(DESIGN)/corners.tcl $(KIT_RULES)
	@mkdir -p $(dir $@)
	python3 -B flow/lib/estimate_rules.py --rules $(KIT_RULES) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --corners flow/$(DESIGN)/corners.tcl --factors $(ESTIMATE_FACTORS) --output $@

# Floorplan, scan swap and power grid
$(BLOCK_BUILD)/floorplan.stamp: $(FLOW_TECH_DIR)/layers.tcl $(KIT_LISTS)/dont_use.txt $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(CONSTRAINT_FILES) $(LIBRARY) flow/lib/floorplan.tcl $(FLOORPLAN_FILES) \
	  $(FLOW_TECH_DIR)/*.tcl \
	  $(KIT_LISTS)/*.txt $(KIT_FILES))

$(BLOCK_BUILD)/floorplan.odb: $(BLOCK_BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/lib/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# Global placement, scan stitching, repair and detailed placement
$(BLOCK_BUILD)/place.stamp: $(BLOCK_BUILD)/floorplan.odb $(ESTIMATE_RULES) FORCE
	$(call stamp,$(BLOCK_BUILD)/floorplan.odb $(FUNC_SDC) $(CONSTRAINT_FILES) $(LIBRARY) $(SPARE_FILES) flow/lib/place.tcl \
	  flow/lib/trunk.tcl flow/$(DESIGN)/clock.tcl \
	  flow/$(DESIGN)/layer_rc.tcl $(ESTIMATE_RULES) $(FLOW_ESTIMATE_HOOK) \
	  $(FLOW_SETUP) \
	  $(FLOW_TECH_DIR)/*.tcl $(KIT_LISTS)/*.txt)

$(BLOCK_BUILD)/place.odb: $(BLOCK_BUILD)/place.stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/lib/place.tcl 2>&1 | tee $(LOGS)/place.log

# Stages after placement at the slow and fast corners
FAST_KIT_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
CORNER_FILES := flow/lib/corners.tcl flow/$(DESIGN)/corners.tcl $(FAST_KIT_FILES)
STAGE_FILES := $(FUNC_SDC) $(CONSTRAINT_FILES) $(LIBRARY) $(SPARE_FILES) $(CORNER_FILES) $(FLOW_SETUP) flow/$(DESIGN)/layer_rc.tcl \
  $(ESTIMATE_RULES) $(FLOW_ESTIMATE_HOOK) \
  $(FLOW_TECH_DIR)/*.tcl $(KIT_LISTS)/*.txt

# Clock trees, memory clock branches, setup and hold repair
$(BLOCK_BUILD)/cts.stamp: $(BLOCK_BUILD)/place.odb $(ESTIMATE_RULES) FORCE
	$(call stamp,$(BLOCK_BUILD)/place.odb $(STAGE_FILES) flow/lib/cts.tcl flow/lib/trunk.tcl flow/$(DESIGN)/clock.tcl)

$(BLOCK_BUILD)/cts.odb: $(BLOCK_BUILD)/cts.stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/lib/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Global route, repair and antenna diodes
$(BLOCK_BUILD)/route.stamp: $(BLOCK_BUILD)/cts.odb $(ESTIMATE_RULES) FORCE
	$(call stamp,$(BLOCK_BUILD)/cts.odb $(STAGE_FILES) flow/lib/route.tcl flow/$(DESIGN)/clock.tcl \
	  flow/$(DESIGN)/route.tcl)

$(BLOCK_BUILD)/route.odb: $(BLOCK_BUILD)/route.stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/lib/route.tcl 2>&1 | tee $(LOGS)/route.log

# Fill, detailed route and the final database, DEF and netlist
$(BLOCK_BUILD)/final.stamp: $(BLOCK_BUILD)/route.odb $(ESTIMATE_RULES) FORCE
	$(call stamp,$(BLOCK_BUILD)/route.odb $(STAGE_FILES) flow/lib/final.tcl flow/$(DESIGN)/route.tcl \
	  flow/lib/trunk.tcl flow/lib/shields.py flow/$(DESIGN)/clock.tcl)

$(BLOCK_BUILD)/final.odb: $(BLOCK_BUILD)/final.stamp
	@mkdir -p $(LOGS)
	$(PNR) flow/lib/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS of the routed block with the kit's cell and memory layouts
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(MACROS:%=$(KIT)/sg13g2_sram/gds/%.gds)

$(BLOCK_BUILD)/merged.gds: $(BLOCK_BUILD)/final.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd design=$(BLOCK_BUILD)/final.def -rd output=$@ \
	  -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd layouts="$(LAYOUT_GDS)" 2>&1 | tee $(LOGS)/gds.log

# Fill on the kit's filler layers in the top cell of the merged GDS
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
FILL_KIT_FILES := $(KIT_TECH)/sg13g2.lyp $(KIT_TECH)/drc/rule_decks/sg13g2_tech_default.json
$(BLOCK_BUILD)/fill.stamp: $(BLOCK_BUILD)/merged.gds FORCE
	$(call stamp,$(BLOCK_BUILD)/merged.gds $(BLOCK_BUILD)/final.def flow/lib/fill.py flow/$(DESIGN)/fill.tcl \
	  $(FILL_KIT_FILES))

$(BLOCK_BUILD)/final.gds: $(BLOCK_BUILD)/fill.stamp
	$(PYTHON_EXE) flow/lib/fill.py --input $(BLOCK_BUILD)/merged.gds --design $(BLOCK_BUILD)/final.def --output $@ \
	  --settings flow/$(DESIGN)/fill.tcl --macros "$(MACROS)" \
	  --layers $(word 1,$(FILL_KIT_FILES)) --rules $(word 2,$(FILL_KIT_FILES)) 2>&1 | tee $(LOGS)/fill.log

# The fill step must refuse squares and spaces outside the kit's fill rules, and TopMetal2
FILL_BAD_CASE := tests/cases/fill_bad
check-fill-bad:
	@mkdir -p $(BUILD)/checks/fill_bad
	$(PYTHON_EXE) flow/lib/fill.py --input $(BLOCK_BUILD)/merged.gds --design $(BLOCK_BUILD)/final.def \
	  --output $(BUILD)/checks/fill_bad/bad.gds --settings $(FILL_BAD_CASE)/fill.tcl --macros "$(MACROS)" \
	  --layers $(word 1,$(FILL_KIT_FILES)) --rules $(word 2,$(FILL_KIT_FILES)) > $(BUILD)/checks/fill_bad/fill.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/fill_bad/fill.log; \
	  if [ $$status -eq 0 ]; then echo "check-fill-bad: the fill step took settings that break the kit's rules"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl $(FILL_BAD_CASE)/expected.txt $(BUILD)/checks/fill_bad/fill.log

.PHONY: check-fill-bad

# Picture of the routed layout
$(BLOCK_BUILD)/final.png: $(BLOCK_BUILD)/final.odb flow/lib/picture.tcl
	FLOW_DEF=$(BLOCK_BUILD)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -gui -exit flow/lib/picture.tcl \
	  2>&1 | tee $(LOGS)/final_picture.log

# Picture of the core clock trunk on the routed layout
trunk-picture: $(BLOCK_BUILD)/final.odb flow/lib/trunk_picture.tcl
	FLOW_DEF=$(BLOCK_BUILD)/final.def FLOW_IMAGE=$(BLOCK_BUILD)/trunk.png FLOW_TRUNK=core_trunk QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -gui -exit flow/lib/trunk_picture.tcl \
	  2>&1 | tee $(LOGS)/trunk_picture.log

.PHONY: trunk-picture

# Both modes' constraints on the placed design
$(BLOCK_BUILD)/reports/modes.rpt: $(BLOCK_BUILD)/place.odb $(CONSTRAINT_FILES)
	rm -f $@
	FLOW_MODE=func FLOW_MODE_SDC=$(FUNC_SDC) $(PNR) flow/lib/modes.tcl 2>&1 | tee $(LOGS)/modes_func.log
	FLOW_MODE=shift FLOW_MODE_SDC=$(SHIFT_SDC) $(PNR) flow/lib/modes.tcl 2>&1 | tee $(LOGS)/modes_shift.log

# The endpoint check must fail where the shift mode's functional inputs lose their bound
ENDPOINTS_BAD := $(BLOCK_BUILD)/bad/shift_unbounded.sdc
check-endpoints-bad: $(BLOCK_BUILD)/place.odb
	@mkdir -p $(BLOCK_BUILD)/bad
	sed -e '/set_max_delay.*-from \$$functional_inputs/d' \
	  -e 's|\[file join \[file dirname \[info script\]\] ingoda_dfe_common.sdc\]|constraints/ingoda_dfe_common.sdc|' \
	  $(SHIFT_SDC) > $(ENDPOINTS_BAD)
	FLOW_MODE=bad FLOW_MODE_SDC=$(ENDPOINTS_BAD) $(PNR) flow/lib/modes.tcl > $(LOGS)/endpoints_bad.log 2>&1; \
	  status=$$?; grep -E "unconstrained|^Error" $(LOGS)/endpoints_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-endpoints-bad: the check passed unbounded inputs"; exit 1; fi; \
	  grep -q "checks: [0-9]* unconstrained endpoints" $(LOGS)/endpoints_bad.log || { echo "check-endpoints-bad: failed for another reason"; exit 1; }
	@echo "check-endpoints-bad: PASS, the check found the unconstrained endpoints"

.PHONY: check-endpoints-bad

# Picture of the placed layout
$(BLOCK_BUILD)/place.png: $(BLOCK_BUILD)/place.odb flow/lib/picture.tcl
	FLOW_DEF=$(BLOCK_BUILD)/place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -gui -exit flow/lib/picture.tcl \
	  2>&1 | tee $(LOGS)/picture.log

# Floorplan and scan targets on the placed design
# CHECK_LAYOUT names the database and DEF that the layout checks read, without the extension.
CHECK_LAYOUT ?= $(BLOCK_BUILD)/place
CHECK_LOGS ?= $(LOGS)

check-floorplan: $(CHECK_LAYOUT).odb
	FLOW_DEF=$(CHECK_LAYOUT).def openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/floorplan_check.tcl 2>&1 | tee $(CHECK_LOGS)/floorplan_check.log

# The same check must fail on a damaged layout
BAD_CASE := tests/cases/floorplan_bad
check-floorplan-bad: $(BLOCK_BUILD)/place.odb
	mkdir -p $(BLOCK_BUILD)/bad
	FLOW_DEF=$(BLOCK_BUILD)/place.def FLOW_BAD_DEF=$(BLOCK_BUILD)/bad/place.def \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit $(BAD_CASE)/damage.tcl \
	  2>&1 | tee $(LOGS)/floorplan_bad.log
	FLOW_SETUP=$(BAD_CASE)/setup.tcl FLOW_DEF=$(BLOCK_BUILD)/bad/place.def \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/floorplan_check.tcl > $(LOGS)/floorplan_bad_check.log 2>&1; \
	  status=$$?; cat $(LOGS)/floorplan_bad_check.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a damaged layout"; exit 1; fi
	tclsh $(BAD_CASE)/expect.tcl $(BAD_CASE)/expected.txt $(LOGS)/floorplan_bad_check.log

# Scan shift through every chain of the placed netlist
CHECKS_BUILD := $(BUILD)/checks

# CI shifts the placed netlist, and make signoff the routed one without physical cells
SCAN_NETLIST ?= $(BLOCK_BUILD)/place.v
SCAN_WORK ?= $(CHECKS_BUILD)/scan_shift

check-scan: $(BLOCK_BUILD)/place.odb $(SCAN_NETLIST)
	VERILATE="$(VERILATE)" TOOL_THREADS=$(TOOL_THREADS) \
	  bash checks/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_WORK)

# The scan check must fail on a cut chain and on a flop that can't shift
check-scan-bad: $(BLOCK_BUILD)/place.odb
	VERILATE="$(VERILATE)" TOOL_THREADS=$(TOOL_THREADS) \
	  bash tests/cases/scan_shift_bad/run.sh $(BLOCK_BUILD)/place.v $(CHECKS_BUILD)/scan_shift_bad

# No unknown output after reset, in the RTL and the placed netlist
# RESET_X_SOURCE is the project folder whose RTL is simulated.
RESET_X_SOURCE ?= .
RESET_X_NETLIST ?= $(BLOCK_BUILD)/place.v
RESET_X_WORK ?= $(CHECKS_BUILD)/reset_xcheck

check-reset-x: $(BLOCK_BUILD)/place.odb
	@status=0; \
	SIM_NO_TIMING="$(SIM_NO_TIMING)" bash checks/reset_xcheck/run.sh rtl $(RESET_X_SOURCE) $(RESET_X_WORK)/rtl || status=1; \
	SIM_NO_TIMING="$(SIM_NO_TIMING)" bash checks/reset_xcheck/run.sh netlist $(RESET_X_NETLIST) $(RESET_X_WORK)/netlist \
	  || status=1; \
	if [ $$status -eq 0 ]; then echo "check-reset-x: PASS"; else echo "check-reset-x: FAIL"; fi; \
	exit $$status

check-reset-x-rtl:
	SIM_NO_TIMING="$(SIM_NO_TIMING)" bash checks/reset_xcheck/run.sh rtl . $(CHECKS_BUILD)/reset_xcheck/rtl

# The reset check must fail on RTL in which reg_ack lost its reset
check-reset-x-bad:
	SIM_NO_TIMING="$(SIM_NO_TIMING)" bash tests/cases/reset_xcheck_bad/run.sh $(CHECKS_BUILD)/reset_xcheck_bad

# The 16-QAM slicer's threshold bench must fail on a slicer that gives -15 at z = -320
check-slicer-bad:
	TOOL_THREADS=$(TOOL_THREADS) bash tests/cases/slicer_bad/run.sh $(CHECKS_BUILD)/slicer_bad

# Only its own domain's reset clears a register, apart from synchronizer first stages
check-reset-domains: $(CHECK_LAYOUT).odb
	FLOW_DEF=$(CHECK_LAYOUT).def openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/reset_domains.tcl 2>&1 | tee $(CHECK_LOGS)/reset_domains.log

# The release's change, synthesized from the frozen RTL with its patches
RELEASE_NETLIST := $(BLOCK_BUILD)/eco/$(RELEASE_ECO)/source/build/synth/$(DESIGN).v

# The check on the change's netlist, which holds the RTL that the release signs off
check-reset-domains-change:
	$(MAKE) --no-print-directory eco-synth ECO=$(RELEASE_ECO) TOOL_THREADS=$(TOOL_THREADS)
	@mkdir -p $(LOGS)
	FLOW_DEF= FLOW_CHECK_NETLIST=$(RELEASE_NETLIST) openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/reset_domains.tcl 2>&1 | tee $(LOGS)/reset_domains_change.log

# The frozen RTL of release 1.3 holds the sample word that the core takes on the sample reset, and the
# check must name it there
RESET_FROZEN_CASE := tests/cases/reset_domains_frozen
check-reset-domains-frozen: $(BLOCK_BUILD)/place.odb
	FLOW_DEF=$(BLOCK_BUILD)/place.def openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/reset_domains.tcl > $(LOGS)/reset_domains_frozen.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^reset_domains" $(LOGS)/reset_domains_frozen.log; \
	  if [ $$status -eq 0 ]; then echo "check-reset-domains-frozen: the check passed the frozen RTL's layout"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl $(RESET_FROZEN_CASE)/expected.txt $(LOGS)/reset_domains_frozen.log

# The reset domain check must fail on the change's netlist with a register cleared by another domain's
# reset and a held word bit cleared by the sample reset again
RESET_BAD_CASE := tests/cases/reset_domains_bad
check-reset-domains-bad:
	$(MAKE) --no-print-directory eco-synth ECO=$(RELEASE_ECO) TOOL_THREADS=$(TOOL_THREADS)
	mkdir -p $(BLOCK_BUILD)/bad $(LOGS)
	FLOW_DEF= FLOW_CHECK_NETLIST=$(RELEASE_NETLIST) FLOW_BAD_DEF=$(BLOCK_BUILD)/bad/reset_domains.def \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit $(RESET_BAD_CASE)/damage.tcl \
	  2>&1 | tee $(LOGS)/reset_domains_damage.log
	FLOW_DEF=$(BLOCK_BUILD)/bad/reset_domains.def openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/reset_domains.tcl > $(LOGS)/reset_domains_bad.log 2>&1; \
	  status=$$?; cat $(LOGS)/reset_domains_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-reset-domains-bad: the check passed a damaged layout"; exit 1; fi
	tclsh $(RESET_BAD_CASE)/expect.tcl $(RESET_BAD_CASE)/expected.txt $(LOGS)/reset_domains_bad.log

# No buffer or inverter on a tie net, and no tie cell over the fanout limit
check-ties: $(CHECK_LAYOUT).odb
	FLOW_ODB=$< FLOW_CHECK_NAME=check $(PNR) checks/ties.tcl 2>&1 | tee $(CHECK_LOGS)/ties_check.log

# The tie check must fail on a buffered tie net, an overloaded tie cell and a net open to repair
TIES_BAD_CASE := tests/cases/ties_bad
check-ties-bad: $(BLOCK_BUILD)/place.odb
	mkdir -p $(BLOCK_BUILD)/bad
	FLOW_ODB=$< FLOW_BAD_ODB=$(BLOCK_BUILD)/bad/ties.odb $(PNR) $(TIES_BAD_CASE)/damage.tcl \
	  2>&1 | tee $(LOGS)/ties_damage.log
	FLOW_ODB=$(BLOCK_BUILD)/bad/ties.odb FLOW_CHECK_NAME=bad $(PNR) checks/ties.tcl > $(LOGS)/ties_bad.log 2>&1; \
	  status=$$?; cat $(LOGS)/ties_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-ties-bad: the check passed a damaged layout"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl $(TIES_BAD_CASE)/expected.txt $(LOGS)/ties_bad.log

# Every spare cell as inserted: master, place, orientation, tied inputs and open outputs
check-spares: $(BLOCK_BUILD)/place.odb
	FLOW_ODB=$< FLOW_CHECK_NAME=check $(PNR) checks/spares.tcl 2>&1 | tee $(LOGS)/spares_check.log

# The spare check must fail on a moved, resized, turned, rewired, removed and an added spare
SPARES_BAD_CASE := tests/cases/spares_bad
check-spares-bad: $(BLOCK_BUILD)/place.odb
	mkdir -p $(BLOCK_BUILD)/bad
	FLOW_ODB=$< FLOW_BAD_ODB=$(BLOCK_BUILD)/bad/spares.odb $(PNR) $(SPARES_BAD_CASE)/damage.tcl \
	  2>&1 | tee $(LOGS)/spares_damage.log
	FLOW_ODB=$(BLOCK_BUILD)/bad/spares.odb FLOW_CHECK_NAME=bad $(PNR) checks/spares.tcl > $(LOGS)/spares_bad.log 2>&1; \
	  status=$$?; cat $(LOGS)/spares_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-spares-bad: the check passed a damaged layout"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl $(SPARES_BAD_CASE)/expected.txt $(LOGS)/spares_bad.log

# The kit's extra DRC rule sets, which the main sign-off run leaves out as a release does
check-extra-rules: $(BLOCK_BUILD)/final.gds signoff/$(DESIGN).sources.toml
	signoff run signoff/$(DESIGN)_extra.toml --only drc -j $(TOOL_THREADS) --out $(BUILD)/signoff/extra_rules

floorplan: $(BLOCK_BUILD)/floorplan.odb
place: $(BLOCK_BUILD)/place.odb $(BLOCK_BUILD)/place.png
cts: $(BLOCK_BUILD)/cts.odb
route: $(BLOCK_BUILD)/route.odb
final: $(BLOCK_BUILD)/final.gds $(BLOCK_BUILD)/final.png

# Hand-off views of the routed block
# VIEW_SOURCE names the database and GDS that the views are written from, without the extension. Views of
# another layout, such as an engineering change's, go beside it with their logs, and their checks apart.
VIEW_SOURCE ?= $(if $(RELEASE_ECO),$(BLOCK_BUILD)/eco/$(RELEASE_ECO)/eco,$(BLOCK_BUILD)/final)
VIEWS ?= $(dir $(VIEW_SOURCE))views
VIEW_LOGS ?= $(dir $(VIEW_SOURCE))logs
VIEW_CORNERS := slow typ fast
SHIFT_VIEW_CORNERS := slow fast
TYP_KIT_FILES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
VIEW_LIBS_slow := $(filter %.lib,$(KIT_FILES))
VIEW_LIBS_typ := $(TYP_KIT_FILES)
VIEW_LIBS_fast := $(FAST_KIT_FILES)
VIEW_FILES := $(VIEW_SOURCE).odb $(FLOW_SETUP) flow/lib/start.tcl $(CORNER_FILES) flow/$(DESIGN)/route.tcl \
  flow/$(DESIGN)/views.tcl $(CONSTRAINT_FILES) $(TYP_KIT_FILES)
LAYOUT_VIEWS := $(addprefix $(VIEWS)/$(DESIGN),.lef .v _physical.v _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.spef))
MODEL_VIEWS := $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)
SHIFT_MODEL_VIEWS := $(SHIFT_VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_shift_%.lib)
VIEW_CHECKS ?= $(if $(filter $(BLOCK_BUILD)/final,$(VIEW_SOURCE)),$(BUILD)/checks/views,$(dir $(VIEW_SOURCE))view_checks)
VIEW_TOLERANCE := 0.05

# Abstract, netlists, parasitics of each corner and constraints of each mode
view_env = FLOW_VIEW_SOURCE=$(VIEW_SOURCE).odb FLOW_VIEWS=$(VIEWS)

$(LAYOUT_VIEWS) &: $(VIEW_FILES) flow/lib/views.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(view_env) $(PNR) flow/lib/views.tcl 2>&1 | tee $(VIEW_LOGS)/views.log

# Timing model of one mode and corner, alone in its session
$(MODEL_VIEWS): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_FILES) flow/lib/timing_model.tcl
	$(view_env) FLOW_VIEW_MODE=func FLOW_VIEW_CORNER=$* $(PNR) flow/lib/timing_model.tcl 2>&1 \
	  | tee $(VIEW_LOGS)/timing_model_$*.log

$(SHIFT_MODEL_VIEWS): $(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_FILES) flow/lib/timing_model.tcl
	$(view_env) FLOW_VIEW_MODE=shift FLOW_VIEW_CORNER=$* $(PNR) flow/lib/timing_model.tcl 2>&1 \
	  | tee $(VIEW_LOGS)/timing_model_shift_$*.log

# GDS with the kit's cell and SRAM layouts merged in
$(VIEWS)/$(DESIGN).gds: $(VIEW_SOURCE).gds
	cp $< $@

views: $(LAYOUT_VIEWS) $(MODEL_VIEWS) $(SHIFT_MODEL_VIEWS) $(VIEWS)/$(DESIGN).gds
	@ls -l $(VIEWS)

# The abstract keeps the keep-out free of obstructions and pins
check-views-lef: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECKS)
	VIEW_LEF=$< openroad -no_init -no_splash -exit checks/views/lef_check.tcl 2>&1 | tee $(VIEW_CHECKS)/lef_check.log

# The abstract check must fail on a blocked keep-out, a pin in it and a lost overlap outline
LEF_BAD_CASE := tests/cases/lef_keepout_bad
check-views-lef-bad: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECKS)
	tclsh $(LEF_BAD_CASE)/damage.tcl $< $(VIEW_CHECKS)/bad.lef
	VIEW_LEF=$(VIEW_CHECKS)/bad.lef openroad -no_init -no_splash -exit checks/views/lef_check.tcl \
	  > $(VIEW_CHECKS)/lef_check_bad.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/lef_check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-lef-bad: the check passed a damaged abstract"; exit 1; fi
	tclsh tests/cases/floorplan_bad/expect.tcl $(LEF_BAD_CASE)/expected.txt $(VIEW_CHECKS)/lef_check_bad.log

# The GDS holds the SRAM layouts and nothing in the keep-out or on the chip's layers
GDS_CHECK = klayout -zz -r checks/views/gds_check.py -rd lef=$(VIEWS)/$(DESIGN).lef -rd design=$(DESIGN) \
  -rd chip_layers="133 134" -rd outline_layer=189/4 \
  -rd macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
check-views-gds: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECKS)
	$(GDS_CHECK) -rd gds=$< 2>&1 | tee $(VIEW_CHECKS)/gds_check.log

# The GDS check must fail on Metal1 in the keep-out, a TopMetal2 strap and an empty SRAM
GDS_BAD_CASE := tests/cases/gds_keepout_bad
check-views-gds-bad: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEW_CHECKS)
	klayout -zz -r $(GDS_BAD_CASE)/damage.py -rd good=$< -rd bad=$(VIEW_CHECKS)/bad.gds
	$(GDS_CHECK) -rd gds=$(VIEW_CHECKS)/bad.gds > $(VIEW_CHECKS)/gds_check_bad.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/gds_check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-gds-bad: the check passed a damaged GDS"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl $(GDS_BAD_CASE)/expected.txt $(VIEW_CHECKS)/gds_check_bad.log

# Each model's port timing against the block's own, from the netlist and parasitics of its corner
PORT_TIMING_FILES := $(LAYOUT_VIEWS) checks/views/port_timing.tcl checks/views/compare_model.py checks/views/compare_model.sh
FUNC_TIMING := $(VIEW_CORNERS:%=$(VIEW_CHECKS)/port_timing_%/summary.tsv)
SHIFT_TIMING := $(SHIFT_VIEW_CORNERS:%=$(VIEW_CHECKS)/port_timing_shift_%/summary.tsv)

$(FUNC_TIMING): $(VIEW_CHECKS)/port_timing_%/summary.tsv: $(VIEWS)/$(DESIGN)_%.lib $(PORT_TIMING_FILES) \
  checks/views/port_timing_func.sdc
	@mkdir -p $(VIEW_CHECKS)
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_TOLERANCE=$(VIEW_TOLERANCE) TOOL_THREADS=$(TOOL_THREADS) \
	  bash checks/views/compare_model.sh func $* $< $(VIEWS) $(dir $@) 2>&1 | tee $(VIEW_CHECKS)/port_timing_$*.log

$(SHIFT_TIMING): $(VIEW_CHECKS)/port_timing_shift_%/summary.tsv: $(VIEWS)/$(DESIGN)_shift_%.lib $(PORT_TIMING_FILES) \
  checks/views/port_timing_shift.sdc
	@mkdir -p $(VIEW_CHECKS)
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_TOLERANCE=$(VIEW_TOLERANCE) TOOL_THREADS=$(TOOL_THREADS) \
	  bash checks/views/compare_model.sh shift $* $< $(VIEWS) $(dir $@) 2>&1 | tee $(VIEW_CHECKS)/port_timing_shift_$*.log

check-views-timing: $(FUNC_TIMING) check-views-timing-shift
	@grep "^compare_model: largest difference" $(VIEW_CORNERS:%=$(VIEW_CHECKS)/port_timing_%.log)

check-views-timing-shift: $(SHIFT_TIMING)
	@grep "^compare_model: largest difference" $(SHIFT_VIEW_CORNERS:%=$(VIEW_CHECKS)/port_timing_shift_%.log)

# The comparison must fail when the fast model stands in for the slow one, and so must the shift cases below
check-views-timing-bad: $(VIEWS)/$(DESIGN)_fast.lib $(LAYOUT_VIEWS) check-views-timing-shift-bad
	@mkdir -p $(VIEW_CHECKS)
	VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_TOLERANCE=$(VIEW_TOLERANCE) TOOL_THREADS=$(TOOL_THREADS) \
	  bash checks/views/compare_model.sh func slow $< $(VIEWS) \
	  $(VIEW_CHECKS)/port_timing_bad > $(VIEW_CHECKS)/port_timing_bad.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/port_timing_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-timing-bad: the comparison passed the wrong corner's model"; exit 1; fi
	grep -q "^FAIL compare_model: the model differs from the block" $(VIEW_CHECKS)/port_timing_bad.log
	@echo "check-views-timing-bad: PASS, the comparison failed on the fast model against the slow block"

# The shift comparison must fail on the functional model, which has no scan arcs, on the fast shift model,
# and on a scan port that neither side times
UNTIMED_BAD_CASE := tests/cases/port_timing_untimed_bad
check-views-timing-shift-bad: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_shift_fast.lib $(LAYOUT_VIEWS) \
  $(VIEW_CHECKS)/port_timing_shift_slow/summary.tsv
	@mkdir -p $(VIEW_CHECKS)
	VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_TOLERANCE=$(VIEW_TOLERANCE) TOOL_THREADS=$(TOOL_THREADS) \
	  bash checks/views/compare_model.sh shift slow $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS) \
	  $(VIEW_CHECKS)/port_timing_shift_bad_mode > $(VIEW_CHECKS)/port_timing_shift_bad_mode.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/port_timing_shift_bad_mode.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-timing-shift-bad: the comparison passed the functional model"; exit 1; fi
	grep -q "^FAIL compare_model: scan_in\[0\] setup: no path on the model side" $(VIEW_CHECKS)/port_timing_shift_bad_mode.log
	VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_TOLERANCE=$(VIEW_TOLERANCE) TOOL_THREADS=$(TOOL_THREADS) \
	  bash checks/views/compare_model.sh shift slow $(VIEWS)/$(DESIGN)_shift_fast.lib $(VIEWS) \
	  $(VIEW_CHECKS)/port_timing_shift_bad_corner > $(VIEW_CHECKS)/port_timing_shift_bad_corner.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/port_timing_shift_bad_corner.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-timing-shift-bad: the comparison passed the wrong corner's model"; exit 1; fi
	grep -q "^FAIL compare_model: the model differs from the block" $(VIEW_CHECKS)/port_timing_shift_bad_corner.log
	bash $(UNTIMED_BAD_CASE)/damage.sh $(VIEW_CHECKS)/port_timing_shift_slow $(VIEW_CHECKS)/port_timing_shift_bad_untimed
	python3 -B checks/views/compare_model.py --mode shift --corner slow --work $(VIEW_CHECKS)/port_timing_shift_bad_untimed \
	  --physical $(VIEWS)/$(DESIGN)_physical.v --tolerance $(VIEW_TOLERANCE) > $(VIEW_CHECKS)/port_timing_shift_bad_untimed.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/port_timing_shift_bad_untimed.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-timing-shift-bad: the comparison passed an untimed scan port"; exit 1; fi
	grep -q "^FAIL compare_model: scan_in\[0\] setup: no path on either side" $(VIEW_CHECKS)/port_timing_shift_bad_untimed.log
	@echo "check-views-timing-shift-bad: PASS, the shift comparison failed on the functional model, on the fast shift model" \
	  "and on an untimed scan port"

# Each mode's constraints read back on the hand-off netlist and parasitics at the slow and fast corners
check-views-sdc: $(LAYOUT_VIEWS) checks/views/sdc_check.tcl checks/views/sdc_check.sh
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  libs="$(VIEW_LIBS_slow)"; [ $$corner = fast ] && libs="$(VIEW_LIBS_fast)"; \
	  VIEW_LIBS="$$libs" TOOL_THREADS=$(TOOL_THREADS) bash checks/views/sdc_check.sh $(VIEWS)/$(DESIGN)_$$mode.sdc \
	    $$corner $(VIEWS) $(VIEW_CHECKS)/sdc_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# The read-back must fail on a constraint that names a pin the netlist lacks
check-views-sdc-bad: $(LAYOUT_VIEWS) checks/views/sdc_check.tcl checks/views/sdc_check.sh
	@mkdir -p $(VIEW_CHECKS)
	bash tests/cases/sdc_readback_bad/damage.sh $(VIEWS)/$(DESIGN)_func.sdc $(VIEW_CHECKS)/bad_func.sdc
	VIEW_LIBS="$(VIEW_LIBS_slow)" TOOL_THREADS=$(TOOL_THREADS) bash checks/views/sdc_check.sh $(VIEW_CHECKS)/bad_func.sdc \
	  slow $(VIEWS) $(VIEW_CHECKS)/sdc_bad.log > $(VIEW_CHECKS)/sdc_check_bad.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/sdc_check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-views-sdc-bad: the read-back passed a bad constraint"; exit 1; fi
	grep -q "no_such_register" $(VIEW_CHECKS)/sdc_check_bad.log
	@echo "check-views-sdc-bad: PASS, the read-back failed on the missing pin"

# Tables of the integration notes, from the routed DEF, views, view checks and sign-off report of the run named
# The view checks run first, and a failed one is recorded in the tables rather than stopping them.
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)/report.json
integration-tables: $(BLOCK_BUILD)/final.def signoff/$(DESIGN).sources.toml $(VIEWS)/$(DESIGN).v \
  $(MODEL_VIEWS) $(SHIFT_MODEL_VIEWS) $(FUNC_TIMING) $(SHIFT_TIMING) doc/integration_tables.py
	@if [ -z "$(INTEGRATION_RUN)" ]; then echo "integration-tables: name the run, as INTEGRATION_RUN=NAME"; exit 1; fi
	-$(MAKE) --no-print-directory -k check-views-gds check-views-lef check-views-sdc TOOL_THREADS=$(TOOL_THREADS)
	tclsh checks/scan_shift/trace_chains.tcl $(VIEWS)/$(DESIGN).v $(VIEW_CHECKS)/chains.args | tee $(VIEW_CHECKS)/chains.log
	python3 -B doc/integration_tables.py --run "$(INTEGRATION_RUN)" --def $(BLOCK_BUILD)/final.def \
	  --sources signoff/$(DESIGN).sources.toml --chains $(VIEW_CHECKS)/chains.log \
	  --chain-clocks "$$(echo 'source $(FLOW_SETUP); puts $$scan_chains' | tclsh)" \
	  --timing $(FUNC_TIMING) --shift-timing $(SHIFT_TIMING) --tolerance $(VIEW_TOLERANCE) \
	  --netlist $(VIEWS)/$(DESIGN).v --models $(MODEL_VIEWS) --shift-models $(SHIFT_MODEL_VIEWS) \
	  --signoff $(INTEGRATION_SIGNOFF) \
	  --views $(VIEWS) --checks $(VIEW_CHECKS) --out doc/generated

.PHONY: check-views-lef check-views-lef-bad check-views-gds check-views-gds-bad check-views-timing check-views-timing-bad
.PHONY: check-views-timing-shift check-views-timing-shift-bad
.PHONY: check-views-sdc check-views-sdc-bad
.PHONY: integration-tables

# Supply feed points where the chip's straps cross the block's
signoff/$(DESIGN).sources.toml: $(BLOCK_BUILD)/final.def checks/power/feed_points.py
	python3 checks/power/feed_points.py $< $@

# Sign-off of the rebuilt block, then the project's own checks
OWN_CHECKS := check-floorplan check-scan check-reset-x check-reset-domains check-correlation check-margins check-hold-margins \
  check-current-density check-coupling

signoff: synth final signoff/$(DESIGN).sources.toml
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(TOOL_THREADS) --record || status=1; \
	$(MAKE) -k $(OWN_CHECKS) TOOL_THREADS=$(TOOL_THREADS) VIEW_SOURCE=$(BLOCK_BUILD)/final \
	  SCAN_NETLIST=$(BLOCK_BUILD)/views/$(DESIGN).v || status=1; \
	if [ -n "$(RELEASE_ECO)" ]; then \
	  $(MAKE) signoff-eco ECO=$(RELEASE_ECO) TOOL_THREADS=$(TOOL_THREADS) || status=1; \
	  $(MAKE) -k eco-checks ECO=$(RELEASE_ECO) TOOL_THREADS=$(TOOL_THREADS) || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "signoff: sign-off and own checks passed"; else echo "signoff: something failed, see above"; fi; \
	exit $$status

# Synthesis through placement, then the floorplan check
ci-flow: synth $(BLOCK_BUILD)/place.odb $(BLOCK_BUILD)/reports/modes.rpt
	$(MAKE) check-floorplan

clean:
	rm -rf $(BLOCK_BUILD) $(SYNTH_DIR) $(KIT_LISTS)

FORCE:

# Landing checks, the test command of the README
ci:
	bash checks/ci.sh

.PHONY: all ci floorplan place ci-flow clean check-floorplan check-floorplan-bad FORCE
.PHONY: check-slicer-bad
.PHONY: views check-scan check-scan-bad check-reset-x check-reset-x-rtl check-reset-x-bad
.PHONY: cts route final signoff check-ties check-ties-bad check-spares check-spares-bad

# Parasitic correlation and stage margins
include checks/correlation/correlation.mk

# Coupling noise on the quiet trees
include checks/coupling/coupling.mk

# Well rules of the kit's deck on the block's GDS with the kit's own SRAM layouts
check-wells: $(BLOCK_BUILD)/final.gds
	bash checks/wells/run.sh $< $(DESIGN) $(BUILD)/checks/wells $(TOOL_THREADS)

# The same check must fail on wells of different nets too close together
check-wells-bad:
	mkdir -p $(BUILD)/checks/wells_bad
	$(PYTHON_EXE) tests/cases/wells_bad/make_gds.py $(BUILD)/checks/wells_bad/wells_bad.gds
	@if bash checks/wells/run.sh $(BUILD)/checks/wells_bad/wells_bad.gds wells_bad $(BUILD)/checks/wells_bad 2 \
	  > $(BUILD)/checks/wells_bad/run.log 2>&1; then cat $(BUILD)/checks/wells_bad/run.log; \
	  echo "check-wells-bad: the check passed a bad layout"; exit 1; fi
	@cat $(BUILD)/checks/wells_bad/run.log
	@grep -q "NW.b1" $(BUILD)/checks/wells_bad/run.log && echo "check-wells-bad: PASS, the check failed on wells of different nets 1.0 um apart"

# Current density against the kit's DC limits
include checks/power/power.mk

# Clock tree and power baseline of a routed build
include checks/clock/clock.mk

# Engineering changes on the frozen layout
include flow/lib/eco.mk
