# Formal check of the event counters of a change

# The change's copy of the RTL, made by patching the project
# Set ECO_COUNTERS_RTL to check another folder holding the unit and its package.
ECO_COUNTERS_RTL ?= $(ECO_SOURCE)/rtl
ECO_COUNTERS_WORK := $(ECO_CHECKS)/counters
ECO_COUNTERS_RUN := bash checks/eco/counters/run.sh
ECO_COUNTERS_FILES := checks/eco/counters/run.sh checks/eco/counters/counters.sby checks/eco/counters/counters_check.sv

# Prove the change's counters and reach an event in the cycle of a clearing read
check-eco-counters: $(ECO_COUNTERS_FILES) $(if $(filter $(ECO_SOURCE)/rtl,$(ECO_COUNTERS_RTL)),$(ECO_SOURCE)/patched)
	$(ECO_COUNTERS_RUN) prove $(ECO_COUNTERS_RTL) $(ECO_COUNTERS_WORK)/prove
	$(ECO_COUNTERS_RUN) cover $(ECO_COUNTERS_RTL) $(ECO_COUNTERS_WORK)/cover

# The check must refute release 1.3's unit, whose reads leave the counts, and the change's unit with the event
# in the cycle of a clearing access lost
check-eco-counters-bad: $(ECO_COUNTERS_FILES) tests/cases/eco_counters_bad/lost_event.patch \
  $(if $(filter $(ECO_SOURCE)/rtl,$(ECO_COUNTERS_RTL)),$(ECO_SOURCE)/patched)
	$(ECO_COUNTERS_RUN) bad rtl $(ECO_COUNTERS_WORK)/release_1_3
	$(ECO_COUNTERS_RUN) bad $(ECO_COUNTERS_RTL) $(ECO_COUNTERS_WORK)/lost_event tests/cases/eco_counters_bad/lost_event.patch

.PHONY: check-eco-counters check-eco-counters-bad
