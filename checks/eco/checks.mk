# Own checks and hand-off views of an engineering change

ECO_CHECKS := $(BUILD)/checks/eco_$(ECO)
ECO_VIEWS := $(ECO_DIR)/views
ECO_IR ?= $(BUILD)/signoff/eco_$(ECO)/ir

# Read the change's result and the frozen release as they stand
# Each check runs in a make of its own, which takes these files as made, so that no
# check reruns the change or a stage of the release. A missing file fails the check that reads it.
ECO_READ_ONLY := $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.gds $(foreach stage,place cts route final,$(BLOCK_BUILD)/$(stage).odb) \
  $(BLOCK_BUILD)/final.gds $(ESTIMATE_RULES) $(KIT_LISTS)/dont_use.txt
ECO_VIEW_SETTINGS := VIEW_SOURCE=$(ECO_DIR)/eco VIEWS=$(ECO_VIEWS) VIEW_CHECKS=$(ECO_CHECKS)/views
eco_make = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_READ_ONLY)) ECO=$(ECO) TOOL_THREADS=$(TOOL_THREADS)

# The release's own checks, each pointed at the change, and the check of a metal-only change
eco-check-metal-only:
	$(eco_make) check-metal-only

eco-check-counters:
	$(eco_make) check-eco-counters

eco-check-floorplan:
	@mkdir -p $(ECO_CHECKS)/logs
	$(eco_make) check-floorplan CHECK_LAYOUT=$(ECO_DIR)/eco CHECK_LOGS=$(ECO_CHECKS)/logs

eco-check-scan:
	$(eco_make) $(ECO_VIEW_SETTINGS) check-scan SCAN_NETLIST=$(ECO_VIEWS)/$(DESIGN).v SCAN_WORK=$(ECO_CHECKS)/scan_shift

eco-check-reset-x:
	$(eco_make) check-reset-x RESET_X_SOURCE=$(ECO_SOURCE) RESET_X_NETLIST=$(ECO_DIR)/eco.v \
	  RESET_X_WORK=$(ECO_CHECKS)/reset_xcheck

eco-check-reset-domains:
	@mkdir -p $(ECO_CHECKS)/logs
	$(eco_make) check-reset-domains CHECK_LAYOUT=$(ECO_DIR)/eco CHECK_LOGS=$(ECO_CHECKS)/logs

# The tie report goes to the work folder, which stands in for the stage's build folder
eco-check-ties:
	@mkdir -p $(ECO_CHECKS)/logs
	$(eco_make) check-ties CHECK_LAYOUT=$(ECO_DIR)/eco CHECK_LOGS=$(ECO_CHECKS)/logs FLOW_BUILD=$(ECO_CHECKS)/ties

eco-check-spares:
	@mkdir -p $(ECO_CHECKS)/logs
	@[ -f $(ECO_DIR)/eco.odb ] || { echo "eco-check-spares: no $(ECO_DIR)/eco.odb, run make eco ECO=$(ECO)"; exit 1; }
	FLOW_BUILD=$(ECO_DIR) FLOW_ODB=$(ECO_DIR)/eco.odb FLOW_CHECK_NAME=check $(PNR) checks/eco/spares.tcl \
	  2>&1 | tee $(ECO_CHECKS)/logs/spares_check.log

eco-check-current-density:
	$(eco_make) check-current-density CURRENT_DENSITY_DEF=$(ECO_DIR)/eco.def CURRENT_DENSITY_IR=$(ECO_IR) \
	  CURRENT_DENSITY_WORK=$(ECO_CHECKS)/current_density

eco-check-coupling:
	$(eco_make) check-coupling COUPLING_DEF=$(ECO_DIR)/eco.def COUPLING_WORK=$(ECO_CHECKS)/coupling

# The stages' estimates stay the release's, and the change's extraction replaces its final one
# Nets that the release's layout lacks, those of this change and of any change it follows, have no estimate.
ECO_CORRELATION_SETTINGS := CORRELATION_FINAL=$(ECO_DIR)/eco CORRELATION_START=$(BLOCK_BUILD)/final.def \
  CORRELATION_WORK=$(ECO_CHECKS)/correlation

eco-check-correlation:
	$(eco_make) check-correlation $(ECO_CORRELATION_SETTINGS)

eco-check-margins:
	$(eco_make) check-margins $(ECO_CORRELATION_SETTINGS)

# A change that ties pins removes their timing checks, which the release's stages still hold
eco-check-hold-margins:
	$(eco_make) check-hold-margins $(ECO_CORRELATION_SETTINGS) HOLD_MARGIN_OPTIONS=--skip-removed

# Run every check and judge them together
# The checks that signoff/pending lists may fail on their listed items alone, and are reported as such.
# Any other failure line in them fails the run. The memory inputs' margin is allowed only at the figure
# that release 1.3's layout carries.
ECO_CHECK_NAMES := metal-only counters floorplan scan reset-x reset-domains ties spares current-density coupling correlation margins hold-margins
ECO_PENDING := "correlation|correlation_capacitance|FAIL correlation: capacitance:" \
  "hold-margins|hold_margins|FAIL hold margins: cts carries" \
  "hold-margins|hold_margins_memory|FAIL hold margins: memory inputs at cts carry 0.090 ns, less than the stage's 0.140 ns" \
  "hold-margins|hold_margins_memory|FAIL hold margins: memory inputs at route carry 0.090 ns, less than the stage's 0.130 ns"

# The floorplan check's utilization judges the placed cells against the outline. On the routed layout it
# counts the fill, decap, clock tree and repair cells of the later stages too, and a metal-only change
# keeps every cell of the release, so the item is reported and not judged.
ECO_NOT_APPLICABLE := "floorplan|FAIL utilization:|it judges the placement, and the routed layout holds the later stages' cells"

# Run each named step in a make of its own, keeping its log and exit status in the work folder
# Each step's verdict is printed as it ends. The summary's last line is left for the verdict on all.
define eco_steps
	@mkdir -p $(1)
	@for step in $(2); do \
	  echo "$(3): $$step"; \
	  rm -f $(1)/$$step.status; \
	  $(MAKE) --no-print-directory $(4)$$step > $(1)/$$step.log 2>&1; \
	  echo $$? > $(1)/$$step.status; \
	  python3 -B checks/eco/summary.py --work $(1) --checks $$step --name $(3) $(5) | sed '$$d' || true; \
	done
endef

ECO_SUMMARY_SETTINGS := --pending signoff/pending --allow $(ECO_PENDING) --not-applicable $(ECO_NOT_APPLICABLE)

eco-checks:
	$(call eco_steps,$(ECO_CHECKS),$(ECO_CHECK_NAMES),eco-checks,eco-check-,$(ECO_SUMMARY_SETTINGS))
	@echo "eco-checks: change $(ECO), logs in $(ECO_CHECKS)"
	python3 -B checks/eco/summary.py --work $(ECO_CHECKS) --checks $(ECO_CHECK_NAMES) $(ECO_SUMMARY_SETTINGS)

# The summary must fail on a check that fails on another item beside a listed or unjudged one, and on a check
# that did not run
ECO_SUMMARY_BAD := tests/cases/eco_summary_bad
check-eco-summary-bad: checks/eco/summary.py
	@mkdir -p $(ECO_CHECKS)/summary_bad
	cp $(ECO_SUMMARY_BAD)/*.log $(ECO_SUMMARY_BAD)/*.status $(ECO_CHECKS)/summary_bad/
	python3 -B checks/eco/summary.py --work $(ECO_CHECKS)/summary_bad --checks floorplan correlation margins hold-margins \
	  $(ECO_SUMMARY_SETTINGS) > $(ECO_CHECKS)/summary_bad.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/summary_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-eco-summary-bad: the summary passed bad results"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl $(ECO_SUMMARY_BAD)/expected.txt $(ECO_CHECKS)/summary_bad.log

# The floorplan check must fail on the change's routed layout with a signal wire in the keep-out and one on
# TopMetal1, which only a routed layout can hold
FLOORPLAN_ROUTED_BAD := tests/cases/floorplan_routed_bad
check-eco-floorplan-bad:
	@mkdir -p $(ECO_CHECKS)/floorplan_bad
	python3 -B $(FLOORPLAN_ROUTED_BAD)/damage.py $(ECO_DIR)/eco.def $(ECO_CHECKS)/floorplan_bad/eco.def
	FLOW_DEF=$(ECO_CHECKS)/floorplan_bad/eco.def openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit \
	  checks/floorplan_check.tcl > $(ECO_CHECKS)/floorplan_bad/check.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^floorplan check" $(ECO_CHECKS)/floorplan_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-eco-floorplan-bad: the check passed a damaged layout"; exit 1; fi
	tclsh tests/cases/floorplan_bad/expect.tcl $(FLOORPLAN_ROUTED_BAD)/expected.txt $(ECO_CHECKS)/floorplan_bad/check.log

# The spare check must fail on a record that sets a taken spare free and a free one taken
check-eco-spares-bad:
	@mkdir -p $(ECO_CHECKS)/spares_bad
	python3 -B tests/cases/eco_spares_bad/damage.py $(ECO_DIR)/spares.tsv $(ECO_CHECKS)/spares_bad/spares.tsv
	FLOW_BUILD=$(ECO_CHECKS)/spares_bad FLOW_ODB=$(ECO_DIR)/eco.odb FLOW_CHECK_NAME=bad $(PNR) checks/eco/spares.tcl \
	  > $(ECO_CHECKS)/spares_bad/check.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/spares_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-eco-spares-bad: the check passed a wrong record"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl tests/cases/eco_spares_bad/expected.txt $(ECO_CHECKS)/spares_bad/check.log

# Hand-off views of the change, written from its database beside it, and their checks
eco-view-views:
	$(eco_make) $(ECO_VIEW_SETTINGS) views

eco-view-lef eco-view-gds eco-view-sdc eco-view-timing: eco-view-%:
	$(eco_make) $(ECO_VIEW_SETTINGS) check-views-$*

# The change's abstract must equal the release's, each written by the same step from its own database
# The release's is written into the work folder, so that the release's views stay as they were handed off.
ECO_RELEASE_VIEWS := $(ECO_CHECKS)/release_views
eco-view-lef-equal:
	@mkdir -p $(ECO_CHECKS)/logs
	$(eco_make) $(ECO_VIEW_SETTINGS) $(ECO_VIEWS)/$(DESIGN).lef
	$(eco_make) VIEWS=$(ECO_RELEASE_VIEWS) VIEW_LOGS=$(ECO_CHECKS)/logs $(ECO_RELEASE_VIEWS)/$(DESIGN).lef
	python3 -B checks/eco/lef_equal.py --reference $(ECO_RELEASE_VIEWS)/$(DESIGN).lef --result $(ECO_VIEWS)/$(DESIGN).lef \
	  --design $(DESIGN) 2>&1 | tee $(ECO_CHECKS)/logs/lef_equal.log

# The comparison must pass a banner of its own and fail on a pin moved by 0.01 um
check-eco-lef-equal-bad:
	@mkdir -p $(ECO_CHECKS)/lef_equal_bad
	python3 -B tests/cases/lef_equal_bad/damage.py $(ECO_VIEWS)/$(DESIGN).lef $(ECO_CHECKS)/lef_equal_bad/banner.lef \
	  $(ECO_CHECKS)/lef_equal_bad/moved.lef
	python3 -B checks/eco/lef_equal.py --reference $(ECO_VIEWS)/$(DESIGN).lef --result $(ECO_CHECKS)/lef_equal_bad/banner.lef \
	  --design $(DESIGN) | tail -n 2
	python3 -B checks/eco/lef_equal.py --reference $(ECO_VIEWS)/$(DESIGN).lef --result $(ECO_CHECKS)/lef_equal_bad/moved.lef \
	  --design $(DESIGN) > $(ECO_CHECKS)/lef_equal_bad/moved.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/lef_equal_bad/moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-eco-lef-equal-bad: the comparison passed a moved pin"; exit 1; fi
	tclsh tests/cases/reset_domains_bad/expect.tcl tests/cases/lef_equal_bad/expected.txt $(ECO_CHECKS)/lef_equal_bad/moved.log

ECO_VIEW_NAMES := views lef gds sdc timing lef-equal

eco-views:
	$(call eco_steps,$(ECO_CHECKS)/view_steps,$(ECO_VIEW_NAMES),eco-views,eco-view-)
	@echo "eco-views: change $(ECO), views in $(ECO_VIEWS), logs in $(ECO_CHECKS)/view_steps"
	python3 -B checks/eco/summary.py --work $(ECO_CHECKS)/view_steps --checks $(ECO_VIEW_NAMES) --name eco-views

.PHONY: eco-checks eco-views check-eco-summary-bad check-eco-floorplan-bad check-eco-spares-bad check-eco-lef-equal-bad
.PHONY: $(ECO_CHECK_NAMES:%=eco-check-%) $(ECO_VIEW_NAMES:%=eco-view-%)

# Formal check of the event counters
include checks/eco/counters/counters.mk
