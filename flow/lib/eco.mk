# Engineering changes on the frozen layout

ECO ?= main
ECO_BASE ?= $(BLOCK_BUILD)/final
ECO_DIR := $(BLOCK_BUILD)/eco/$(ECO)
ECO_SPARES ?= $(dir $(ECO_BASE))spares.tsv
ECO_FILES := $(STAGE_FILES) flow/lib/eco.tcl flow/lib/eco_spares.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/route.tcl
ECO_KIND = $(shell echo 'source flow/$(DESIGN)/eco.tcl; puts [dict get $$eco_sets($(ECO)) kind]' | tclsh 2>/dev/null)
ECO_SIGNOFF = signoff/$(DESIGN)_eco$(if $(filter metal_only,$(ECO_KIND)),_metal).toml

# Resynthesized netlist of the changed RTL, the reference of the equivalence check
# Without a patch in eco/ the change keeps the function, and the release's netlist stands.
ECO_PATCH := eco/$(ECO).patch
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH ?= $(if $(wildcard $(ECO_PATCH)),$(ECO_SOURCE)/build/synth/$(DESIGN).v,$(SYNTH_NETLIST))
ECO_DESIGN := $(if $(wildcard $(ECO_PATCH)),$(ECO_SOURCE)/design.signoff.json,design.json)

$(ECO_DIR)/settings.txt: FORCE
	@mkdir -p $(ECO_DIR)
	@echo "eco $(ECO) base $(abspath $(ECO_BASE))" | cmp -s - $@ || echo "eco $(ECO) base $(abspath $(ECO_BASE))" > $@

# Stamp the change set, the frozen layout and the stage's files
# The frozen layout is hashed, not made, so that a change never rebuilds the
# layout that it starts from.
$(ECO_DIR)/eco.stamp: $(ECO_DIR)/settings.txt FORCE
	@for file in $(ECO_BASE).odb $(ECO_BASE).def $(ECO_BASE).gds $(ECO_SPARES); do \
	  [ -f $$file ] || { echo "eco: no frozen layout $$file, run make final or set ECO_BASE"; exit 1; }; done
	$(call stamp,$(ECO_BASE).odb $(ECO_BASE).def $(ECO_BASE).gds $(ECO_SPARES) $(ECO_FILES) $(ECO_DIR)/settings.txt)

# Copy the frozen layout as the start and apply the change set
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	cp $(ECO_BASE).odb $(ECO_DIR)/start.odb
	cp $(ECO_BASE).def $(ECO_DIR)/start.def
	cp $(ECO_BASE).gds $(ECO_DIR)/start.gds
	cp $(ECO_SPARES) $(ECO_DIR)/start_spares.tsv
	FLOW_BUILD=$(ECO_DIR) FLOW_ECO=$(ECO) $(PNR) flow/lib/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log

# GDS of the change, filled as the release's is
$(ECO_DIR)/merged.gds: $(ECO_DIR)/eco.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd design=$(ECO_DIR)/eco.def -rd output=$@ \
	  -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd layouts="$(LAYOUT_GDS)" 2>&1 | tee $(ECO_DIR)/logs/gds.log

$(ECO_DIR)/eco.gds: $(ECO_DIR)/merged.gds flow/lib/fill.py flow/$(DESIGN)/fill.tcl
	$(PYTHON_EXE) flow/lib/fill.py --input $< --design $(ECO_DIR)/eco.def --output $@ \
	  --settings flow/$(DESIGN)/fill.tcl --macros "$(MACROS)" \
	  --layers $(word 1,$(FILL_KIT_FILES)) --rules $(word 2,$(FILL_KIT_FILES)) 2>&1 | tee $(ECO_DIR)/logs/fill.log

$(ECO_DIR)/eco.png: $(ECO_DIR)/eco.odb flow/lib/picture.tcl
	FLOW_DEF=$(ECO_DIR)/eco.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -gui -exit flow/lib/picture.tcl \
	  2>&1 | tee $(ECO_DIR)/logs/picture.log

eco: $(ECO_DIR)/eco.gds $(ECO_DIR)/eco.png

# Project copy with the change's RTL and test patch, and its synthesis
$(ECO_SOURCE)/patched: $(ECO_PATCH)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --batch < $(ECO_PATCH)
	touch $@

# The copy's design description, naming its files from the project's root
$(ECO_SOURCE)/design.signoff.json: $(ECO_SOURCE)/patched flow/lib/eco_design.py
	python3 -B flow/lib/eco_design.py $(ECO_SOURCE) $@

$(ECO_SOURCE)/build/synth/$(DESIGN).v: $(ECO_SOURCE)/patched
	$(MAKE) -C $(ECO_SOURCE) synth TOOL_THREADS=$(TOOL_THREADS)

# The release's netlist is only named, never made again, since the release was signed off against it
eco-synth: $(if $(wildcard $(ECO_PATCH)),$(ECO_SYNTH) $(ECO_DESIGN))
	@[ -f $(ECO_SYNTH) ] || { echo "eco-synth: no netlist $(ECO_SYNTH)"; exit 1; }
	@echo "eco-synth: the reference of change $(ECO) is $(ECO_SYNTH)"

# Sign-off of the change, with the configuration of its kind
# The run records the change's figures in runs/signoff.csv, as make signoff records the release's;
# without that row a later run's record check has nothing to compare.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_$(ECO)
signoff-eco: eco eco-synth
	@[ -n "$(ECO_KIND)" ] || { echo "signoff-eco: flow/$(DESIGN)/eco.tcl has no change set $(ECO)"; exit 1; }
	signoff run $(ECO_SIGNOFF) -D eco=$(ECO) -D synth=$(ECO_SYNTH) -D design=$(ECO_DESIGN) \
	  -j $(TOOL_THREADS) --out $(ECO_SIGNOFF_OUT) --record

# Cells and front-end layers of a metal-only change against its start
check-metal-only: $(ECO_DIR)/eco.gds checks/eco/metal_only.py
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(ECO_DIR)/start --result $(ECO_DIR)/eco \
	  --map $(PLATFORM)/sg13g2.map --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --threads $(TOOL_THREADS) 2>&1 | tee $(ECO_DIR)/logs/metal_only.log

# The check must fail on the all-layer rehearsal, made first where it is not current, and on a start with one cell moved
METAL_ONLY_BAD := $(BUILD)/checks/metal_only_bad
METAL_ONLY_RESIZED := $(BLOCK_BUILD)/eco/resize
check-metal-only-bad: checks/eco/metal_only.py tests/cases/metal_only_bad/damage.py
	$(MAKE) --no-print-directory eco ECO=resize TOOL_THREADS=$(TOOL_THREADS)
	@mkdir -p $(METAL_ONLY_BAD)
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(METAL_ONLY_RESIZED)/start --result $(METAL_ONLY_RESIZED)/eco \
	  --map $(PLATFORM)/sg13g2.map --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --threads $(TOOL_THREADS) > $(METAL_ONLY_BAD)/resize.log 2>&1; \
	  status=$$?; cat $(METAL_ONLY_BAD)/resize.log; \
	  if [ $$status -eq 0 ]; then echo "check-metal-only-bad: the check passed the resized layout"; exit 1; fi
	grep -q "^FAIL metal-only: .* changed master" $(METAL_ONLY_BAD)/resize.log
	grep -q "^FAIL metal-only: layer .* differs" $(METAL_ONLY_BAD)/resize.log
	$(PYTHON_EXE) -B tests/cases/metal_only_bad/damage.py $(METAL_ONLY_RESIZED)/start.def $(METAL_ONLY_BAD)/moved.def
	klayout -zz -r flow/lib/gds.py -rd design=$(METAL_ONLY_BAD)/moved.def -rd output=$(METAL_ONLY_BAD)/moved.gds \
	  -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd layouts="$(LAYOUT_GDS)" > $(METAL_ONLY_BAD)/gds.log 2>&1
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(METAL_ONLY_RESIZED)/start --result $(METAL_ONLY_BAD)/moved \
	  --map $(PLATFORM)/sg13g2.map --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --threads $(TOOL_THREADS) > $(METAL_ONLY_BAD)/moved.log 2>&1; \
	  status=$$?; cat $(METAL_ONLY_BAD)/moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-metal-only-bad: the check passed a moved cell"; exit 1; fi
	grep -q "^FAIL metal-only: .* moved" $(METAL_ONLY_BAD)/moved.log
	grep -q "^FAIL metal-only: layer .* differs" $(METAL_ONLY_BAD)/moved.log
	@echo "check-metal-only-bad: PASS, the check failed on the resized cell and on the moved cell"

.PHONY: eco eco-synth signoff-eco check-metal-only check-metal-only-bad

# Own checks and hand-off views of a change
include checks/eco/checks.mk
