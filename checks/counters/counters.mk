# Formal check of the event counters

# Set COUNTERS_RTL to check another folder holding the unit and its package.
COUNTERS_RTL ?= rtl
COUNTERS_WORK ?= $(CHECKS_BUILD)/counters
COUNTERS_RUN := bash checks/counters/run.sh
COUNTERS_FILES := checks/counters/run.sh checks/counters/counters.sby checks/counters/counters_check.sv

# Prove the counters and reach an event in the cycle of a clearing read
check-counters: $(COUNTERS_FILES)
	$(COUNTERS_RUN) prove $(COUNTERS_RTL) $(COUNTERS_WORK)/prove
	$(COUNTERS_RUN) cover $(COUNTERS_RTL) $(COUNTERS_WORK)/cover

# The check must refute a unit whose reads leave the counts, and one that loses the event in the cycle of a
# clearing access
check-counters-bad: $(COUNTERS_FILES) tests/cases/counters_bad/read_keeps.patch tests/cases/counters_bad/lost_event.patch
	$(COUNTERS_RUN) bad $(COUNTERS_RTL) $(COUNTERS_WORK)/read_keeps tests/cases/counters_bad/read_keeps.patch
	$(COUNTERS_RUN) bad $(COUNTERS_RTL) $(COUNTERS_WORK)/lost_event tests/cases/counters_bad/lost_event.patch

.PHONY: check-counters check-counters-bad
