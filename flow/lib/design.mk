# Block facts

# Read the design description that the block's sign-off configuration names
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
DESIGN_FACTS := $(shell python3 flow/lib/design.py $(SIGNOFF_CONFIG))
design_fact = $(patsubst $(1):%,%,$(filter $(1):%,$(DESIGN_FACTS)))

ifeq ($(DESIGN_FACTS),)
$(error no design description for $(DESIGN), see the message above)
endif
ifneq ($(call design_fact,top),$(DESIGN))
$(error the design description names the top module '$(call design_fact,top)', not $(DESIGN))
endif

DESCRIPTION := $(call design_fact,description)
MACROS := $(call design_fact,macro)
CLOCK_PORTS := $(call design_fact,clock)
RESET_PORTS := $(call design_fact,reset)
RESET_LEVELS := $(call design_fact,asserted)

# Read the scan ports from the block settings
setup_word = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' flow/$(DESIGN)/setup.tcl)
SCAN_ENABLE := $(call setup_word,scan_enable)
SCAN_OUTPUTS := $(call setup_word,scan_outputs)
