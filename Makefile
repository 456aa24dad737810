# Gunnlod-SPB

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# LANES is left to the RTL unless given on the command line
LANES ?=

export BUILD RTL_FILES LANES
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads 8

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Stage runner: log, run time and the log's tail on failure
define run
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; exit $$status; fi
endef

# Stamps: each holds a hash of its stage's inputs and is rewritten only when
# that content changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE test rotation-latency synth floorplan pdn global_place place ci-flow ci-early check-floorplan check-constraints clean-flow

# Tests: the bench on the RTL with its mutants, and the rotation array's latency
test: rotation-latency
	signoff run signoff/gunnlod_spb.toml --only lock,design,bench,mutants --out build/signoff-test

rotation-latency:
	scripts/rotation_latency.sh

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global_place.odb
place: $(BUILD)/4_place.odb

# Synthesis
$(STAMPS)/1_synth: $(RTL_FILES) flow/1_synth.tcl flow/settings/design.tcl flow/settings/synth.tcl FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call run,1_synth,$(YOSYS) -c flow/1_synth.tcl)

# Floorplan, with scan replacement
$(STAMPS)/2_floorplan: $(BUILD)/1_synth.v flow/2_floorplan.tcl flow/load.tcl scripts/scan_replace.tcl \
		flow/settings/design.tcl flow/settings/floorplan.tcl FORCE
	$(call stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/2_floorplan.tcl)

# Power grid
$(STAMPS)/3_pdn: $(BUILD)/2_floorplan.odb flow/3_pdn.tcl flow/load.tcl flow/settings/design.tcl \
		flow/settings/pdn.tcl FORCE
	$(call stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call run,3_pdn,$(OPENROAD) flow/3_pdn.tcl)

# Global placement, with scan stitching
$(STAMPS)/4_1_global_place: $(BUILD)/3_pdn.odb flow/4_1_global_place.tcl flow/load.tcl \
		scripts/scan_stitch.tcl scripts/scan_trace.tcl constraints/func.sdc flow/settings/design.tcl \
		flow/settings/floorplan.tcl flow/settings/place.tcl FORCE
	$(call stamp)

$(BUILD)/4_1_global_place.odb: $(STAMPS)/4_1_global_place
	$(call run,4_1_global_place,$(OPENROAD) flow/4_1_global_place.tcl)

# Detailed placement and setup repair
$(STAMPS)/4_place: $(BUILD)/4_1_global_place.odb flow/4_2_detail_place.tcl flow/load.tcl flow/layout_image.py \
		constraints/func.sdc flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/place.tcl FORCE
	$(call stamp)

$(BUILD)/4_place.odb: $(STAMPS)/4_place
	$(call run,4_2_detail_place,$(OPENROAD) flow/4_2_detail_place.tcl)

# Checks on the placed design
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_1_global_place.odb
	$(call run,check_floorplan,FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/4_1_global_place.odb \
		$(OPENROAD) scripts/check_floorplan.tcl)

check-constraints: $(BUILD)/4_1_global_place.odb
	$(call run,check_constraints_func,CHECK_DB=$(BUILD)/4_1_global_place.odb CHECK_SDC=constraints/func.sdc \
		$(OPENROAD) scripts/check_constraints.tcl)
	$(call run,check_constraints_shift,CHECK_DB=$(BUILD)/4_1_global_place.odb CHECK_SDC=constraints/shift.sdc \
		$(OPENROAD) scripts/check_constraints.tcl)

# Early sign-off on the placed database: constraints in every mode and corner
ci-early: $(BUILD)/4_1_global_place.odb
	signoff run signoff/gunnlod_spb.toml --early $(BUILD)/4_1_global_place.odb

# CI runs the flow through global placement and holds it to the floorplan
# and constraint targets.
ci-flow: global_place check-floorplan check-constraints ci-early

clean-flow:
	rm -rf $(BUILD)
