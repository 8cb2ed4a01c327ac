# Engineering changes on the frozen layout

ECO ?= $(if $(RELEASE_ECO),$(RELEASE_ECO),main)

# A change set that follows another starts from that change's result
ECO_AFTER := $(shell echo 'source flow/$(DESIGN)/eco.tcl; if {[info exists eco_sets($(ECO))] && [dict exists $$eco_sets($(ECO)) after]} {puts [dict get $$eco_sets($(ECO)) after]}' | tclsh 2>/dev/null)
ECO_BASE ?= $(if $(ECO_AFTER),$(BLOCK_BUILD)/eco/$(ECO_AFTER)/eco,$(BLOCK_BUILD)/final)
ECO_DIR := $(BLOCK_BUILD)/eco/$(ECO)
ECO_SPARES ?= $(dir $(ECO_BASE))spares.tsv
ECO_FILES := $(STAGE_FILES) flow/lib/eco.tcl flow/lib/eco_spares.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/route.tcl
ECO_KIND = $(shell echo 'source flow/$(DESIGN)/eco.tcl; puts [dict get $$eco_sets($(ECO)) kind]' | tclsh 2>/dev/null)
ECO_SIGNOFF = signoff/$(DESIGN)_eco$(if $(filter metal_only,$(ECO_KIND)),_metal).toml

# Resynthesized netlist of the changed RTL, the reference of the equivalence check
# Without a patch in eco/ the change keeps the function, and the release's netlist stands.
# A change that follows another applies that change's patch first.
ECO_PATCHES := $(wildcard $(foreach name,$(ECO_AFTER) $(ECO),eco/$(name).patch))
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH ?= $(if $(ECO_PATCHES),$(ECO_SOURCE)/build/synth/$(DESIGN).v,$(SYNTH_NETLIST))
ECO_DESIGN := $(if $(ECO_PATCHES),$(ECO_SOURCE)/design.signoff.json,design.json)
# The root whose model and bench classes the extra benches take
ECO_BENCH_ROOT := $(if $(ECO_PATCHES),$(ECO_SOURCE),.)

$(ECO_DIR)/settings.txt: FORCE
	@mkdir -p $(ECO_DIR)
	@echo "eco $(ECO) base $(abspath $(ECO_BASE))" | cmp -s - $@ || echo "eco $(ECO) base $(abspath $(ECO_BASE))" > $@

# Stamp the change set, the frozen layout and the stage's files
# The frozen layout is hashed, not made, so that a change never rebuilds the
# layout that it starts from.
$(ECO_DIR)/eco.stamp: $(ECO_DIR)/settings.txt $(if $(ECO_AFTER),eco-after) FORCE
	@for file in $(ECO_BASE).odb $(ECO_BASE).def $(ECO_BASE).gds $(ECO_SPARES); do \
	  [ -f $$file ] || { echo "eco: no frozen layout $$file, run make final or set ECO_BASE"; exit 1; }; done
	$(call stamp,$(ECO_BASE).odb $(ECO_BASE).def $(ECO_BASE).gds $(ECO_SPARES) $(ECO_FILES) $(ECO_DIR)/settings.txt)

# Make the change that this one follows
eco-after:
	$(MAKE) --no-print-directory eco ECO=$(ECO_AFTER) TOOL_THREADS=$(TOOL_THREADS)

# Copy the frozen layout as the start and apply the change set
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	cp $(ECO_BASE).odb $(ECO_DIR)/start.odb
	cp $(ECO_BASE).def $(ECO_DIR)/start.def
	cp $(ECO_BASE).gds $(ECO_DIR)/start.gds
	cp $(ECO_SPARES) $(ECO_DIR)/start_spares.tsv
	FLOW_BUILD=$(ECO_DIR) FLOW_ECO=$(ECO) $(PNR) flow/lib/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log

# GDS of the change
$(ECO_DIR)/merged.gds: $(ECO_DIR)/eco.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd design=$(ECO_DIR)/eco.def -rd output=$@ \
	  -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd layouts="$(LAYOUT_GDS)" 2>&1 | tee $(ECO_DIR)/logs/gds.log

# Keep the start's fill, and draw the metal fill again only where the change moved metal
$(ECO_DIR)/eco.gds: $(ECO_DIR)/merged.gds flow/lib/fill.py flow/$(DESIGN)/fill.tcl
	$(PYTHON_EXE) flow/lib/fill.py --input $< --design $(ECO_DIR)/eco.def --output $@ \
	  --settings flow/$(DESIGN)/fill.tcl --macros "$(MACROS)" \
	  --layers $(word 1,$(FILL_KIT_FILES)) --rules $(word 2,$(FILL_KIT_FILES)) \
	  --start $(ECO_DIR)/start.gds --threads $(TOOL_THREADS) 2>&1 | tee $(ECO_DIR)/logs/fill.log

# The change's fill must refuse a start with Activ fill over the cells and one with metal fill off its grid
ECO_FILL_BAD := $(BUILD)/checks/eco_fill_bad
check-eco-fill-bad: $(ECO_DIR)/merged.gds tests/cases/eco_fill_bad/damage.py
	@mkdir -p $(ECO_FILL_BAD)
	$(PYTHON_EXE) -B tests/cases/eco_fill_bad/damage.py $(ECO_DIR)/start.gds \
	  $(ECO_FILL_BAD)/over_cells.gds $(ECO_FILL_BAD)/off_grid.gds
	for case in over_cells off_grid; do \
	  $(PYTHON_EXE) flow/lib/fill.py --input $(ECO_DIR)/merged.gds --design $(ECO_DIR)/eco.def \
	    --output $(ECO_FILL_BAD)/$$case.out.gds --settings flow/$(DESIGN)/fill.tcl --macros "$(MACROS)" \
	    --layers $(word 1,$(FILL_KIT_FILES)) --rules $(word 2,$(FILL_KIT_FILES)) \
	    --start $(ECO_FILL_BAD)/$$case.gds --threads $(TOOL_THREADS) > $(ECO_FILL_BAD)/$$case.log 2>&1; \
	  status=$$?; tail -1 $(ECO_FILL_BAD)/$$case.log; \
	  if [ $$status -eq 0 ]; then echo "check-eco-fill-bad: the fill took the start $$case"; exit 1; fi; done
	grep -q "^fill: FAIL, Activ: 1 pieces of the start's fill lie outside the free area" $(ECO_FILL_BAD)/over_cells.log
	grep -q "^fill: FAIL, Metal2: 1 pieces of the start's fill lie off the grid" $(ECO_FILL_BAD)/off_grid.log
	@echo "check-eco-fill-bad: PASS, the fill refused Activ fill over the cells and metal fill off its grid"

# Pictures of the die and of the change's area, with the taken spares and their nets
$(ECO_DIR)/eco.png: $(ECO_DIR)/eco.odb flow/lib/eco_picture.tcl
	FLOW_DEF=$(ECO_DIR)/eco.def FLOW_SPARES=$(ECO_DIR)/spares.tsv FLOW_IMAGE=$@ \
	  FLOW_DETAIL_IMAGE=$(ECO_DIR)/eco_detail.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(TOOL_THREADS) -gui -exit flow/lib/eco_picture.tcl \
	  2>&1 | tee $(ECO_DIR)/logs/picture.log

eco: $(ECO_DIR)/eco.gds $(ECO_DIR)/eco.png

# Project copy with the change's RTL and test patch, and its synthesis
$(ECO_SOURCE)/patched: $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SOURCE)
	for file in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --batch < $$file || exit 1; done
	touch $@

# The copy's design description, naming its files from the project's root
$(ECO_SOURCE)/design.signoff.json: $(ECO_SOURCE)/patched flow/lib/eco_design.py
	python3 -B flow/lib/eco_design.py $(ECO_SOURCE) $@

$(ECO_SOURCE)/build/synth/$(DESIGN).v: $(ECO_SOURCE)/patched
	$(MAKE) -C $(ECO_SOURCE) synth TOOL_THREADS=$(TOOL_THREADS)

# The release's netlist is only named, never made again, since the release was signed off against it
eco-synth: $(if $(ECO_PATCHES),$(ECO_SYNTH) $(ECO_DESIGN))
	@[ -f $(ECO_SYNTH) ] || { echo "eco-synth: no netlist $(ECO_SYNTH)"; exit 1; }
	@echo "eco-synth: the reference of change $(ECO) is $(ECO_SYNTH)"

# Sign-off of the change, with the configuration of its kind
# The run records the change's figures in runs/signoff.csv, as make signoff records the release's;
# without that row a later run's record check has nothing to compare.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco_$(ECO)
signoff-eco: eco eco-synth
	@[ -n "$(ECO_KIND)" ] || { echo "signoff-eco: flow/$(DESIGN)/eco.tcl has no change set $(ECO)"; exit 1; }
	signoff run $(ECO_SIGNOFF) -D eco=$(ECO) -D synth=$(ECO_SYNTH) -D design=$(ECO_DESIGN) -D source=$(ECO_BENCH_ROOT) \
	  -j $(TOOL_THREADS) --out $(ECO_SIGNOFF_OUT) --record

# The release bars on the change's configuration, nothing open, on the same change
signoff-eco-release: eco eco-synth
	@[ -n "$(ECO_KIND)" ] || { echo "signoff-eco-release: flow/$(DESIGN)/eco.tcl has no change set $(ECO)"; exit 1; }
	signoff run $(ECO_SIGNOFF) --release -D eco=$(ECO) -D synth=$(ECO_SYNTH) -D design=$(ECO_DESIGN) -D source=$(ECO_BENCH_ROOT) \
	  -j $(TOOL_THREADS) --out $(ECO_SIGNOFF_OUT)_release

# The kit's extra rule sets and density rules on the change's GDS, each in its own folder
eco-extra-rules: $(ECO_DIR)/eco.gds
	signoff run signoff/$(DESIGN)_extra.toml --only drc -D def=$(ECO_DIR)/eco.def -D gds=$(ECO_DIR)/eco.gds \
	  -j $(TOOL_THREADS) --out $(ECO_SIGNOFF_OUT)_extra_rules

eco-density: $(ECO_DIR)/eco.gds
	signoff run signoff/$(DESIGN)_density.toml --only drc -D def=$(ECO_DIR)/eco.def -D gds=$(ECO_DIR)/eco.gds \
	  -j $(TOOL_THREADS) --out $(ECO_SIGNOFF_OUT)_density

# Components and base layers of a layout, recorded in runs/ and compared with the record
# make digest-record DIGEST_STEM=build/ingoda_dfe/final DIGEST_NAME=release_1_3_start
# records a release. Every change starts from release 1.3 until a later release is recorded.
DIGEST_STEM ?= $(ECO_BASE)
DIGEST_NAME ?= start
ECO_START_DIGEST ?= runs/release_1_3_start.digest
DIGEST_ARGS = --map $(PLATFORM)/sg13g2.map --layers $(word 1,$(FILL_KIT_FILES)) --threads $(TOOL_THREADS)

digest-record: checks/eco/digest.py
	$(PYTHON_EXE) -B checks/eco/digest.py --stem $(DIGEST_STEM) $(DIGEST_ARGS) --write runs/$(DIGEST_NAME).digest

check-eco-start: $(ECO_DIR)/eco.odb checks/eco/digest.py $(ECO_START_DIGEST)
	$(PYTHON_EXE) -B checks/eco/digest.py --stem $(ECO_DIR)/start $(DIGEST_ARGS) --record $(ECO_START_DIGEST) \
	  2>&1 | tee $(ECO_DIR)/logs/start_digest.log

# The comparison must fail on a copy of the start with one cell moved and one Activ shape changed
DIGEST_BAD := $(BUILD)/checks/digest_bad
check-digest-bad: $(ECO_DIR)/eco.odb checks/eco/digest.py tests/cases/digest_bad/damage.py
	@mkdir -p $(DIGEST_BAD)
	$(PYTHON_EXE) -B tests/cases/metal_only_bad/damage.py $(ECO_DIR)/start.def $(DIGEST_BAD)/damaged.def
	$(PYTHON_EXE) -B tests/cases/digest_bad/damage.py $(ECO_DIR)/start.gds $(DIGEST_BAD)/damaged.gds
	$(PYTHON_EXE) -B checks/eco/digest.py --stem $(DIGEST_BAD)/damaged $(DIGEST_ARGS) --record $(ECO_START_DIGEST) \
	  > $(DIGEST_BAD)/compare.log 2>&1; \
	  status=$$?; cat $(DIGEST_BAD)/compare.log; \
	  if [ $$status -eq 0 ]; then echo "check-digest-bad: the damaged start matched the record"; exit 1; fi
	grep -q "^FAIL digest: component list differs" $(DIGEST_BAD)/compare.log
	grep -q "^FAIL digest: layer Activ.drawing (1/0) differs" $(DIGEST_BAD)/compare.log
	@echo "check-digest-bad: PASS, the comparison failed on the moved cell and the changed Activ shape"

# Cells, front-end layers and fill of a metal-only change against its start, which must be the recorded one
METAL_ONLY_ARGS = --map $(PLATFORM)/sg13g2.map --layers $(word 1,$(FILL_KIT_FILES)) \
  --fill-settings flow/$(DESIGN)/fill.tcl --fill-rules $(word 2,$(FILL_KIT_FILES)) --threads $(TOOL_THREADS)
check-metal-only: check-eco-start $(ECO_DIR)/eco.gds checks/eco/metal_only.py
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(ECO_DIR)/start --result $(ECO_DIR)/eco $(METAL_ONLY_ARGS) \
	  2>&1 | tee $(ECO_DIR)/logs/metal_only.log

# The check must fail on the all-layer rehearsal, made first where it is not current, on a start with one
# cell moved, and on that rehearsal with its base fill moved and drawn again and a metal fill piece moved
METAL_ONLY_BAD := $(BUILD)/checks/metal_only_bad
METAL_ONLY_RESIZED := $(BLOCK_BUILD)/eco/resize
check-metal-only-bad: checks/eco/metal_only.py tests/cases/metal_only_bad/damage.py tests/cases/metal_only_bad/fill_damage.py
	$(MAKE) --no-print-directory eco ECO=resize TOOL_THREADS=$(TOOL_THREADS)
	@mkdir -p $(METAL_ONLY_BAD)
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(METAL_ONLY_RESIZED)/start --result $(METAL_ONLY_RESIZED)/eco \
	  $(METAL_ONLY_ARGS) > $(METAL_ONLY_BAD)/resize.log 2>&1; \
	  status=$$?; cat $(METAL_ONLY_BAD)/resize.log; \
	  if [ $$status -eq 0 ]; then echo "check-metal-only-bad: the check passed the resized layout"; exit 1; fi
	grep -q "^FAIL metal-only: .* changed master" $(METAL_ONLY_BAD)/resize.log
	grep -q "^FAIL metal-only: layer .* differs" $(METAL_ONLY_BAD)/resize.log
	$(PYTHON_EXE) -B tests/cases/metal_only_bad/damage.py $(METAL_ONLY_RESIZED)/start.def $(METAL_ONLY_BAD)/moved.def
	klayout -zz -r flow/lib/gds.py -rd design=$(METAL_ONLY_BAD)/moved.def -rd output=$(METAL_ONLY_BAD)/moved.gds \
	  -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd layouts="$(LAYOUT_GDS)" > $(METAL_ONLY_BAD)/gds.log 2>&1
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(METAL_ONLY_RESIZED)/start --result $(METAL_ONLY_BAD)/moved \
	  $(METAL_ONLY_ARGS) > $(METAL_ONLY_BAD)/moved.log 2>&1; \
	  status=$$?; cat $(METAL_ONLY_BAD)/moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-metal-only-bad: the check passed a moved cell"; exit 1; fi
	grep -q "^FAIL metal-only: .* moved" $(METAL_ONLY_BAD)/moved.log
	grep -q "^FAIL metal-only: layer .* differs" $(METAL_ONLY_BAD)/moved.log
	cp $(METAL_ONLY_RESIZED)/eco.def $(METAL_ONLY_BAD)/fill.def
	$(PYTHON_EXE) -B tests/cases/metal_only_bad/fill_damage.py $(METAL_ONLY_RESIZED)/start.gds \
	  $(METAL_ONLY_RESIZED)/eco.gds $(METAL_ONLY_BAD)/fill.gds
	$(PYTHON_EXE) -B checks/eco/metal_only.py --start $(METAL_ONLY_RESIZED)/start --result $(METAL_ONLY_BAD)/fill \
	  $(METAL_ONLY_ARGS) > $(METAL_ONLY_BAD)/fill.log 2>&1; \
	  status=$$?; cat $(METAL_ONLY_BAD)/fill.log; \
	  if [ $$status -eq 0 ]; then echo "check-metal-only-bad: the check passed the damaged fill"; exit 1; fi
	grep -q "^FAIL metal-only: base fill Activ.filler (1/22) differs" $(METAL_ONLY_BAD)/fill.log
	grep -q "^FAIL metal-only: base fill GatPoly.filler (5/22) differs" $(METAL_ONLY_BAD)/fill.log
	grep -q "^FAIL metal-only: metal fill Metal2.filler (10/22): .* outside" $(METAL_ONLY_BAD)/fill.log
	@echo "check-metal-only-bad: PASS, the check failed on the resized cell, the moved cell and the damaged fill"

.PHONY: eco eco-after eco-synth signoff-eco signoff-eco-release eco-extra-rules eco-density check-eco-fill-bad digest-record \
  check-eco-start check-digest-bad check-metal-only check-metal-only-bad

# Own checks and hand-off views of a change
include checks/eco/checks.mk
