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
# Threads, pinned: a run is expected to repeat exactly only at the same counts.
# Detailed routing, which every ECO round repeats, runs on all but one core of the machine.
THREADS ?= 8
ROUTE_THREADS ?= 14
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_ROUTE := THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS)
export THREADS
PYTHON_EXE ?= python3
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(KIT)/sg13g2_sram/lef/$(sram).lef)

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

# Stage runner: log, run time and the log's tail on failure; a third argument names a file
# that the command must write, since a tool given bad arguments may exit 0 having done nothing
define run
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; exit $$status; fi; \
	if [ -n "$(3)" ] && [ ! -s "$(3)" ]; then echo "$(1): $(3) was not written"; tail -30 $(LOGS)/$(1).log; exit 1; fi
endef

# Stamps: each holds a hash of its stage's inputs and is rewritten only when
# that content changes, so a stage reruns on new content, never on new dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE test rotation-latency synth floorplan pdn global_place place cts global_route route eco final clock-report \
	views signoff sources ci-flow ci-early check-floorplan check-constraints clean-flow

# Tests: the bench on the RTL with its mutants and coverage, and the rotation array's latency
test: rotation-latency
	signoff run signoff/gunnlod_spb.toml --only lock,design,bench,mutants,coverage --out build/signoff-test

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
	$(call run,1_synth,$(YOSYS) -c flow/1_synth.tcl,$@)

# Floorplan, with scan replacement
$(STAMPS)/2_floorplan: $(BUILD)/1_synth.v flow/2_floorplan.tcl flow/load.tcl flow/parasitics.tcl scripts/scan_replace.tcl \
		flow/settings/design.tcl flow/settings/floorplan.tcl FORCE
	$(call stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/2_floorplan.tcl,$@)

# Power grid
$(STAMPS)/3_pdn: $(BUILD)/2_floorplan.odb flow/3_pdn.tcl flow/load.tcl flow/parasitics.tcl flow/settings/design.tcl \
		flow/settings/pdn.tcl FORCE
	$(call stamp)

$(BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call run,3_pdn,$(OPENROAD) flow/3_pdn.tcl,$@)

# Global placement, with scan stitching
$(STAMPS)/4_1_global_place: $(BUILD)/3_pdn.odb flow/4_1_global_place.tcl flow/load.tcl flow/parasitics.tcl \
		scripts/scan_stitch.tcl scripts/scan_trace.tcl scripts/port_buffers.tcl scripts/sram_pin_buffers.tcl constraints/func.sdc flow/settings/design.tcl \
		flow/settings/floorplan.tcl flow/settings/place.tcl FORCE
	$(call stamp)

$(BUILD)/4_1_global_place.odb: $(STAMPS)/4_1_global_place
	$(call run,4_1_global_place,$(OPENROAD) flow/4_1_global_place.tcl,$@)

# Detailed placement and setup repair
$(STAMPS)/4_place: $(BUILD)/4_1_global_place.odb flow/4_2_detail_place.tcl scripts/share_ties.tcl scripts/spare_cells.tcl scripts/location_groups.tcl flow/load.tcl flow/parasitics.tcl flow/layout_image.py \
		constraints/func.sdc flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/place.tcl FORCE
	$(call stamp)

$(BUILD)/4_place.odb: $(STAMPS)/4_place
	$(call run,4_2_detail_place,$(OPENROAD) flow/4_2_detail_place.tcl,$@)

# Clock gate clones, clock tree, and repair with the tree built
$(STAMPS)/5_cts: $(BUILD)/4_place.odb flow/5_cts.tcl flow/load.tcl flow/parasitics.tcl scripts/clone_clock_gates.tcl scripts/location_groups.tcl \
		scripts/clock_sinks.tcl \
		constraints/func.sdc flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
		flow/settings/cts.tcl FORCE
	$(call stamp)

$(BUILD)/5_cts.odb: $(STAMPS)/5_cts
	$(call run,5_cts,$(OPENROAD) flow/5_cts.tcl,$@)

# Global routing, repair, antennas and fillers
$(STAMPS)/6_1_global_route: $(BUILD)/5_cts.odb flow/6_1_global_route.tcl flow/load.tcl flow/parasitics.tcl \
		constraints/func.sdc flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/place.tcl \
		flow/settings/route.tcl FORCE
	$(call stamp)

$(BUILD)/6_1_global_route.odb: $(STAMPS)/6_1_global_route
	$(call run,6_1_global_route,$(OPENROAD) flow/6_1_global_route.tcl,$@)

# Detailed routing
$(STAMPS)/6_2_route: $(BUILD)/6_1_global_route.odb flow/6_2_detail_route.tcl flow/route.tcl flow/load.tcl flow/parasitics.tcl \
		flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/route.tcl FORCE
	$(call stamp)

$(BUILD)/6_2_route.odb: $(STAMPS)/6_2_route
	$(call run,6_2_detail_route,$(OPENROAD_ROUTE) flow/6_2_detail_route.tcl,$@)

# Timing and electrical ECO on extracted parasitics (flow/6_3_eco.tcl), in two
# rounds: a repair round on the first extraction, and a check round on the repair
# round's extraction, which reroutes nothing and passes its input on when it finds
# nothing to mend.
eco_inputs := flow/route.tcl scripts/eco_steps.tcl scripts/balance_clock.tcl scripts/clock_sinks.tcl \
	scripts/port_buffers.tcl flow/extract.tcl flow/fill.tcl flow/load.tcl flow/parasitics.tcl constraints/func.sdc \
	flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/route.tcl flow/settings/fill.tcl flow/settings/fill.json

# eco_round: round number, input database, output database, script, role. A round with nothing
# to change copies its input, date and all (Tcl's file copy), so the copy is touched: on run
# 17 it stood older than its stamp, and make ran the seventh round again at each call.
define eco_round
$$(STAMPS)/$(3): $$(BUILD)/$(2).odb $(4) $$(eco_inputs) FORCE
	$$(call stamp,ECO_ROLE=$(5))

$$(BUILD)/$(3).odb: $$(STAMPS)/$(3)
	$$(call run,6_3_extract_$(1),FILL_CORNERS=1 EXTRACT_DB=$$(BUILD)/$(2).odb EXTRACT_NAME=$(2) $$(OPENROAD) flow/extract.tcl,$$(BUILD)/$(2)_slow_fill.spef)
	$$(call run,6_3_eco_$(1),FILL_CORNERS=1 ECO_IN=$(2) ECO_OUT=$(3) ECO_ROLE=$(5) $$(OPENROAD_ROUTE) $(4),$$@)
	@touch $$@
endef

$(eval $(call eco_round,1,6_2_route,6_3_eco,flow/6_3_eco.tcl,repair))
$(eval $(call eco_round,2,6_3_eco,6_3_eco_check,flow/6_3_eco.tcl,check))

# Metal fill in the database, after the last routing change
$(STAMPS)/6_4_fill: $(BUILD)/6_3_eco_check.odb flow/6_4_fill.tcl flow/fill.tcl flow/settings/fill.tcl flow/settings/fill.json flow/settings/fill_final.json flow/parasitics.tcl \
		flow/load.tcl flow/settings/design.tcl FORCE
	$(call stamp)

$(BUILD)/6_4_fill.odb: $(STAMPS)/6_4_fill
	$(call run,6_4_fill,$(OPENROAD) flow/6_4_fill.tcl,$@)

# Final database, netlist, DEF, picture and GDS
$(STAMPS)/6_final: $(BUILD)/6_4_fill.odb flow/6_4_finish.tcl flow/extract.tcl flow/stream_gds.py flow/layout_image.py flow/load.tcl flow/parasitics.tcl \
		flow/settings/design.tcl FORCE
	$(call stamp)

$(BUILD)/6_final.odb: $(STAMPS)/6_final
	$(call run,6_4_finish,$(OPENROAD) flow/6_4_finish.tcl,$@)
	$(call run,6_4_extract,EXTRACT_DB=$(BUILD)/6_final.odb EXTRACT_NAME=6_final $(OPENROAD) flow/extract.tcl,$(BUILD)/6_final_slow.spef)
	$(call run,6_4_stream_gds,$(PYTHON_EXE) flow/stream_gds.py $(BUILD)/6_final.def $(BUILD)/6_final.gds gunnlod_spb \
		$(KIT_LEFS),$(BUILD)/6_final.gds)

# The kit's fill, in the top cell of the streamed layout
$(STAMPS)/6_fill: $(BUILD)/6_final.gds flow/fill_gds.py FORCE
	$(call stamp)

$(BUILD)/6_filled.gds: $(STAMPS)/6_fill
	$(call run,6_5_fill,PDK=ihp-sg13g2 klayout -zz -r flow/fill_gds.py -rd output=$@ $(BUILD)/6_final.gds,$@)

cts: $(BUILD)/5_cts.odb
global_route: $(BUILD)/6_1_global_route.odb
route: $(BUILD)/6_2_route.odb
# Cells of the final database by origin, for the README's breakdown
$(STAMPS)/cell_breakdown: $(BUILD)/6_final.odb scripts/cell_breakdown.tcl FORCE
	$(call stamp)

$(BUILD)/reports/cell_breakdown.txt: $(STAMPS)/cell_breakdown
	$(call run,cell_breakdown,BREAKDOWN_DB=$(BUILD)/6_final.odb BREAKDOWN_REPORT=$@ $(OPENROAD) scripts/cell_breakdown.tcl,$@)

# Spare gates of the final database, for metal-only ECOs
$(STAMPS)/spare_cells: $(BUILD)/6_final.odb scripts/spare_report.tcl flow/settings/place.tcl FORCE
	$(call stamp)

$(BUILD)/reports/spare_cells.txt: $(STAMPS)/spare_cells
	$(call run,spare_report,SPARE_DB=$(BUILD)/6_final.odb SPARE_REPORT=$@ $(OPENROAD) scripts/spare_report.tcl,$@)

# Fill's effect on timing, with the fill extracted as drawn and as grounded metal
$(STAMPS)/fill_timing: $(BUILD)/6_final.odb scripts/fill_timing.tcl scripts/fill_timing.py flow/load.tcl flow/parasitics.tcl \
		flow/settings/design.tcl flow/settings/route.tcl constraints/func.sdc FORCE
	$(call stamp)

$(BUILD)/reports/fill_timing.txt: $(STAMPS)/fill_timing
	@rm -rf $(BUILD)/fill_timing
	$(call run,fill_timing_drawn,FILL_STEP=drawn FILL_DB=$(BUILD)/6_final.odb FILL_OUT=$(BUILD)/fill_timing \
		$(OPENROAD) scripts/fill_timing.tcl,$(BUILD)/fill_timing/drawn_min.tsv)
	$(call run,fill_timing_grounded,FILL_STEP=grounded FILL_DB=$(BUILD)/6_final.odb FILL_OUT=$(BUILD)/fill_timing \
		$(OPENROAD) scripts/fill_timing.tcl,$(BUILD)/fill_timing/grounded_min.tsv)
	$(call run,fill_timing_report,$(PYTHON_EXE) scripts/fill_timing.py $(BUILD)/fill_timing $@,$@)

eco: $(BUILD)/6_3_eco_check.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_filled.gds $(BUILD)/reports/cell_breakdown.txt $(BUILD)/reports/spare_cells.txt \
	$(BUILD)/reports/fill_timing.txt

# Clock insertion delay and skew at each corner, on the final extraction.
# Each corner runs even when another misses its budgets.
clock_spef_slow := 6_final_slow.spef
clock_spef_typ := 6_final.spef
clock_spef_fast := 6_final_fast.spef

clock-report:
	@status=0; for corner in slow typ fast; do $(MAKE) --no-print-directory clock-report-$$corner || status=1; done; \
	exit $$status

clock-report-%: $(BUILD)/6_final.odb
	$(call run,clock_report_$*,CLOCK_DB=$(BUILD)/6_final.odb CLOCK_CORNER=$* CLOCK_SPEF=$(BUILD)/$(clock_spef_$*) \
		CLOCK_REPORT=$(BUILD)/reports/clock_$*.txt $(OPENROAD) scripts/clock_report.tcl)

# Hand-off views
VIEWS ?= build/views
export VIEWS

views: $(VIEWS)/read_record.txt

VIEW_FILES := $(addprefix $(VIEWS)/gunnlod_spb,.gds .lef .v _power.v _slow.lib _fast.lib _slow.spef _fast.spef \
	_func.sdc _shift.sdc)

# Each view read once into a fresh tool session, for the release record
$(VIEWS)/read_record.txt: $(VIEW_FILES) scripts/read_views.sh
	$(call run,read_views,scripts/read_views.sh $(VIEWS),$@)

$(STAMPS)/9_views: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef flow/9_views.tcl \
		flow/settings/design.tcl constraints/func.sdc constraints/shift.sdc constraints/views.sdc FORCE
	$(call stamp)

# Abstract and netlists
$(VIEWS)/gunnlod_spb.lef $(VIEWS)/gunnlod_spb.v $(VIEWS)/gunnlod_spb_power.v &: $(STAMPS)/9_views
	$(call run,9_views,$(OPENROAD) flow/9_views.tcl)

# Timing model, in a session for each corner
$(VIEWS)/gunnlod_spb_%.lib: $(STAMPS)/9_views
	$(call run,9_views_$*,VIEWS_CORNER=$* $(OPENROAD) flow/9_views.tcl)

# Constraints of each mode, as read at the slow corner
$(VIEWS)/gunnlod_spb_%.sdc: $(STAMPS)/9_views
	$(call run,9_views_$*,VIEWS_MODE=$* $(OPENROAD) flow/9_views.tcl)

# Layout and parasitics as the flow wrote them
$(BUILD)/6_final.gds $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef: $(BUILD)/6_final.odb ;

$(VIEWS)/gunnlod_spb.gds: $(BUILD)/6_filled.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/gunnlod_spb_%.spef: $(BUILD)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# IR-drop feed points, generated from the final database's straps
sources: $(BUILD)/6_final.odb
	SOURCES_DB=$(BUILD)/6_final.odb SOURCES_OUT=signoff/gunnlod_spb.sources.toml $(OPENROAD) scripts/power_sources.tcl

# Whole sign-off: the command, then the project's own scripts. Every part runs,
# and the target fails if any part failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	@mkdir -p $(LOGS); status=0; \
	$(MAKE) clock-report || status=1; \
	signoff run signoff/gunnlod_spb.toml -D flow=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	scripts/rotation_latency.sh || status=1; \
	scripts/scan_shift.sh $(BUILD)/6_final.v || status=1; \
	scripts/four_state.sh || status=1; \
	scripts/four_state.sh --netlist $(BUILD)/6_final.v || status=1; \
	exit $$status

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
