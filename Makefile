# Woodchuck-ATU build

# Four banks are the design; another bank count builds in its own folder.
BANKS ?= 4
THREADS ?= 8
BUILD ?= $(if $(filter 4,$(BANKS)),build/atu,build/atu$(BANKS))
LOGS := $(BUILD)/logs
export BANKS THREADS
export BUILD_DIR := $(BUILD)

DESIGN := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FUNC_SDC := constraints/atu_func.sdc
SHIFT_SDC := constraints/atu_shift.sdc
LAYOUT_SETTINGS := flow/settings.tcl flow/pin_places.txt
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)

include tools/tools.mk

.PHONY: synth floorplan place cts route final equivalence early bench model clean FORCE floorplan-check route-check pictures handoff signoff signoff-own bank-paths trial-signoff

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.def
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.gds

# stage inputs
# Each checkpoint has a .sha1 file beside it that holds the sums of its inputs
# and its settings. The file is rewritten only when that text changes, so a
# stage reruns on a change of content and never on a newer date alone.
define stage_inputs
$(BUILD)/$(1).sha1: $(2) FORCE
	@mkdir -p $(LOGS) $$(dir $$@)
	@{ sha1sum $(2); echo "settings $(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# synthesis
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
$(eval $(call stage_inputs,1_synth,$(SYNTH_INPUTS),BANKS=$(BANKS) VT_FLAVOURS=$(VT_FLAVOURS) $(SYNTH_VERSION)))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha1
	@echo "synth: $(words $(RTL_FILES)) RTL files, BANKS=$(BANKS), log in $(LOGS)/1_synth.log"
	@$(SYNTHESIZE) > $(LOGS)/1_synth.log 2>&1 || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }
	@grep -h -e '^synthesis:' -e 'FLOW-040' $(LOGS)/1_synth.log

# layout stages
# Each script of flow/ reads the checkpoint before it and writes its own,
# named by STAGE_INPUT and STAGE_OUTPUT.
define layout_stage
$(call stage_inputs,$(basename $(3)),$(BUILD)/$(2) flow/$(1).tcl $(LAYOUT_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS) $(LAYOUT_VERSION))

$(BUILD)/$(3): $(BUILD)/$(basename $(3)).sha1
	@echo "$(1): $(BUILD)/$(2) to $$@, log in $(LOGS)/$(basename $(3)).log"
	@STAGE_INPUT=$(BUILD)/$(2) STAGE_OUTPUT=$$@ $$(LAYOUT) -log $(LOGS)/$(basename $(3)).log flow/$(1).tcl \
	    > /dev/null || { tail -n 20 $(LOGS)/$(basename $(3)).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,1_synth.v,2_1_floorplan.odb))
$(eval $(call layout_stage,pdn,2_1_floorplan.odb,2_2_pdn.odb))
$(eval $(call layout_stage,scan_swap,2_2_pdn.odb,2_floorplan.odb))
$(eval $(call layout_stage,place,2_floorplan.odb,3_1_place.odb))
$(eval $(call layout_stage,scan_stitch,3_1_place.odb,3_2_scan_stitch.odb))
$(eval $(call layout_stage,spares,3_2_scan_stitch.odb,3_3_spares.odb))
$(eval $(call layout_stage,detail_place,3_3_spares.odb,3_place.odb))

# The detailed placement writes its DEF beside the database.
$(BUILD)/3_place.def: $(BUILD)/3_place.odb
	@test -f $@ || { echo "place: $@ was not written"; exit 1; }

$(eval $(call layout_stage,cts,3_place.odb,4_cts.odb))
$(eval $(call layout_stage,global_route,4_cts.odb,5_1_grt.odb))
$(eval $(call layout_stage,detail_route,5_1_grt.odb,5_2_route.odb))
$(eval $(call layout_stage,eco,5_2_route.odb,5_3_eco.odb))
$(eval $(call layout_stage,final,5_3_eco.odb,6_final.odb))

# The final stage writes its DEF and netlist beside the database, and the
# GDS is merged from the DEF with the cells' own GDS.
$(BUILD)/6_final.def: $(BUILD)/6_final.odb
	@test -f $@ || { echo "final: $@ was not written"; exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	@echo "gds: $< to $@, log in $(LOGS)/6_final_gds.log"
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
	    > $(LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_final_gds.log; exit 1; }

# checks of the layout
# The floorplan check must pass on the layout and fail on its kept bad
# settings, and the grid stage must fail on its kept bad feeds. The routed
# check reads the final layout at each corner.
floorplan-check: $(BUILD)/3_place.def
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/check_floorplan.tcl
	@if BUILD_DIR=$(BUILD) CHECK_SETTINGS=tests/cases/settings_wrong_aspect.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/floorplan_bad.log 2>&1; then \
	  echo "floorplan-check: the wrong-aspect settings were not caught"; exit 1; \
	elif ! grep -q 'FAIL aspect' $(LOGS)/floorplan_bad.log; then \
	  echo "floorplan-check: the wrong-aspect settings failed for another reason"; exit 1; \
	else echo "floorplan-check: the wrong-aspect settings fail as they must"; fi
	@if BUILD_DIR=$(BUILD) CHECK_INJECT=tests/cases/grid_m5_strap.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/floorplan_strap.log 2>&1; then \
	  echo "floorplan-check: the added M5 strap was not caught"; exit 1; \
	elif ! grep -q 'FAIL 1 grid shapes on signal layers' $(LOGS)/floorplan_strap.log; then \
	  echo "floorplan-check: the added M5 strap failed for another reason"; exit 1; \
	else echo "floorplan-check: the added M5 strap fails as it must"; fi
	@if BUILD_DIR=$(BUILD) CHECK_INJECT=tests/cases/grid_m9_edge.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/floorplan_edge.log 2>&1; then \
	  echo "floorplan-check: the M9 strap against the outline was not caught"; exit 1; \
	elif ! grep -q 'FAIL 1 mesh shapes closer than 1.0 um' $(LOGS)/floorplan_edge.log; then \
	  echo "floorplan-check: the M9 strap against the outline failed for another reason"; exit 1; \
	else echo "floorplan-check: the M9 strap against the outline fails as it must"; fi
	@if BUILD_DIR=$(BUILD) CHECK_SETTINGS=tests/cases/settings_low_die.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/floorplan_low.log 2>&1; then \
	  echo "floorplan-check: the four-bank die under 173 um was not caught"; exit 1; \
	elif ! grep -q 'FAIL die 170.640 um high, under the 172.96 um' $(LOGS)/floorplan_low.log; then \
	  echo "floorplan-check: the four-bank die under 173 um failed for another reason"; exit 1; \
	else echo "floorplan-check: the four-bank die under 173 um fails as it must"; fi
	@if STAGE_INPUT=$(BUILD)/2_1_floorplan.odb STAGE_OUTPUT=$(BUILD)/feed_case.odb PDN_INJECT=tests/cases/feed_stack_other_net.tcl \
	    $(LAYOUT) -log $(LOGS)/feed_other_net.log flow/pdn.tcl > /dev/null 2>&1; then \
	  rm -f $(BUILD)/feed_case.odb; echo "floorplan-check: the feed stack on the other net was not caught"; exit 1; \
	elif ! grep -Eq 'FAIL VSS feed at x [0-9.]+ um: 1 vias off its net' $(LOGS)/feed_other_net.log; then \
	  echo "floorplan-check: the feed stack on the other net failed for another reason"; exit 1; \
	else echo "floorplan-check: the feed stack on the other net fails as it must"; fi
	@if STAGE_INPUT=$(BUILD)/2_1_floorplan.odb STAGE_OUTPUT=$(BUILD)/feed_case.odb PDN_INJECT=tests/cases/feed_no_mesh_via.tcl \
	    $(LAYOUT) -log $(LOGS)/feed_no_mesh_via.log flow/pdn.tcl > /dev/null 2>&1; then \
	  rm -f $(BUILD)/feed_case.odb; echo "floorplan-check: the feed without an M8 via was not caught"; exit 1; \
	elif ! grep -Eq 'FAIL VSS feed at x [0-9.]+ um: no M8 via' $(LOGS)/feed_no_mesh_via.log; then \
	  echo "floorplan-check: the feed without an M8 via failed for another reason"; exit 1; \
	else echo "floorplan-check: the feed without an M8 via fails as it must"; fi
	@if BUILD_DIR=$(BUILD) CHECK_INJECT=tests/cases/spares_grid_only.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/floorplan_spares.log 2>&1; then \
	  echo "floorplan-check: the spares without channel clusters were not caught"; exit 1; \
	elif ! grep -q 'FAIL largest distance from a row to a spare cluster' $(LOGS)/floorplan_spares.log; then \
	  echo "floorplan-check: the spares without channel clusters failed for another reason"; exit 1; \
	else echo "floorplan-check: the spares without channel clusters fail as they must"; fi

# The outline check must pass on the merged GDS and fail on each kept shape.
# Another bank count takes the shapes moved to its own die.
OUTLINE_CHECK := klayout -zz -r scripts/check_outline.py -rd gds_file=$(BUILD)/6_final.gds -rd def_file=$(BUILD)/6_final.def
CASE_SUFFIX := $(if $(filter 4,$(BANKS)),,_banks$(BANKS))

route-check: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	BUILD_DIR=$(BUILD) ROUTED_CORNER=slow openroad -no_splash -exit scripts/check_routed.tcl
	BUILD_DIR=$(BUILD) ROUTED_CORNER=fast openroad -no_splash -exit scripts/check_routed.tcl
	@if BUILD_DIR=$(BUILD) ROUTED_GRT_LOG=tests/cases/route_overflow.log ROUTED_PENDING=/dev/null \
	    openroad -no_splash -exit scripts/check_routed.tcl > $(LOGS)/routed_overflow.log 2>&1; then \
	  echo "route-check: the unlisted overflow was not caught"; exit 1; \
	elif ! grep -q 'global routing ends with 23 tracks of overflow' $(LOGS)/routed_overflow.log; then \
	  echo "route-check: the unlisted overflow failed for another reason"; exit 1; \
	else echo "route-check: the unlisted overflow fails as it must"; fi
	@if BUILD_DIR=$(BUILD) ROUTED_INJECT=tests/cases/spare_lost.tcl \
	    openroad -no_splash -exit scripts/check_routed.tcl > $(LOGS)/routed_spare_lost.log 2>&1; then \
	  echo "route-check: the lost spare was not caught"; exit 1; \
	elif ! grep -q -E 'spares: [0-9]+ in the final layout, [0-9]+ before the clock tree \(spare_[a-z]+[0-9]+_nand is gone\)' \
	    $(LOGS)/routed_spare_lost.log; then \
	  echo "route-check: the lost spare failed for another reason"; exit 1; \
	else echo "route-check: the lost spare fails as it must"; fi
	$(OUTLINE_CHECK)
	@if $(OUTLINE_CHECK) -rd inject=tests/cases/outline_m7_overhang$(CASE_SUFFIX).txt > $(LOGS)/outline_m7_overhang.log 2>&1; then \
	  echo "route-check: the M7 strap past the north edge was not caught"; exit 1; \
	elif ! grep -q 'FAIL 70/0 (M7): 1 shapes past the die outline, worst 27.0 nm' $(LOGS)/outline_m7_overhang.log; then \
	  echo "route-check: the M7 strap past the north edge failed for another reason"; exit 1; \
	else echo "route-check: the M7 strap past the north edge fails as it must"; fi
	@if $(OUTLINE_CHECK) -rd inject=tests/cases/corridor_m5_wire$(CASE_SUFFIX).txt > $(LOGS)/corridor_m5_wire.log 2>&1; then \
	  echo "route-check: the M5 wire in the corridor was not caught"; exit 1; \
	elif ! grep -q 'FAIL 50/0 (M5): 1 shapes in the corridor of M5' $(LOGS)/corridor_m5_wire.log; then \
	  echo "route-check: the M5 wire in the corridor failed for another reason"; exit 1; \
	else echo "route-check: the M5 wire in the corridor fails as it must"; fi

# The release 1.0 layout reached past the die, and the outline check must
# catch it. The script rebuilds that release from the history unless a GDS
# and DEF are given (OUTLINE_CASE_GDS, OUTLINE_CASE_DEF).
.PHONY: outline-case
outline-case:
	tests/cases/outline_release_1_0.sh $(OUTLINE_CASE_GDS) $(OUTLINE_CASE_DEF)

pictures: $(BUILD)/6_final.def
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/layout_picture.tcl
	BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_FILE=$(BUILD)/final.png \
	    PICTURE_SPARES=$(BUILD)/final_spares.txt openroad -no_splash -exit scripts/layout_picture.tcl
	$${PYTHON_EXE:-python3} scripts/mark_spares.py $(BUILD)/final.png $(BUILD)/final_spares.txt

# hand-off views
# Each corner's timing model and parasitics come from a session of their own,
# and the abstract from the slow one. The constraints of each mode are written
# on the routed layout, so that they stand without the sign-off helper.
VIEW_DIR ?= $(BUILD)
VIEW_LOGS := $(VIEW_DIR)/logs
HANDOFF := $(VIEW_DIR)/handoff
HANDOFF_INPUTS := $(VIEW_DIR)/6_final.odb flow/handoff.tcl $(LAYOUT_SETTINGS)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,atu.gds atu.v atu.lef atu_slow.lib atu_fast.lib \
    atu_slow.spef atu_fast.spef atu_func.sdc atu_shift.sdc clock_report_slow.txt clock_report_fast.txt)

.PHONY: views abstract-check model-check pin-table

$(HANDOFF)/atu_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF) $(VIEW_LOGS)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/atu_slow.lib $(HANDOFF)/atu_slow.spef $(HANDOFF)/atu.lef &: $(HANDOFF_INPUTS) $(HANDOFF)/atu_func_model.sdc
	@echo "handoff: slow model, parasitics and abstract, log in $(VIEW_LOGS)/handoff_slow.log"
	@BUILD_DIR=$(VIEW_DIR) HANDOFF_VIEW=slow STAGE_INPUT=$(VIEW_DIR)/6_final.odb $(LAYOUT) -log $(VIEW_LOGS)/handoff_slow.log flow/handoff.tcl \
	    > /dev/null || { tail -n 20 $(VIEW_LOGS)/handoff_slow.log; exit 1; }

$(HANDOFF)/atu_fast.lib $(HANDOFF)/atu_fast.spef &: $(HANDOFF_INPUTS) $(HANDOFF)/atu_func_model.sdc
	@echo "handoff: fast model and parasitics, log in $(VIEW_LOGS)/handoff_fast.log"
	@BUILD_DIR=$(VIEW_DIR) HANDOFF_VIEW=fast STAGE_INPUT=$(VIEW_DIR)/6_final.odb $(LAYOUT) -log $(VIEW_LOGS)/handoff_fast.log flow/handoff.tcl \
	    > /dev/null || { tail -n 20 $(VIEW_LOGS)/handoff_fast.log; exit 1; }

$(HANDOFF)/atu_func.sdc $(HANDOFF)/atu_shift.sdc: $(HANDOFF)/atu_%.sdc: constraints/atu_%.sdc $(HANDOFF_INPUTS)
	@echo "handoff: $* constraints, log in $(VIEW_LOGS)/handoff_$*.log"
	@mkdir -p $(HANDOFF)
	@BUILD_DIR=$(VIEW_DIR) HANDOFF_VIEW=$* STAGE_INPUT=$(VIEW_DIR)/6_final.odb $(LAYOUT) -log $(VIEW_LOGS)/handoff_$*.log flow/handoff.tcl \
	    > /dev/null || { tail -n 20 $(VIEW_LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF)/atu.gds: $(VIEW_DIR)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/atu.v: $(VIEW_DIR)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# A report that misses a target is kept beside as .failed, so that the next
# run does not take it for a finished one.
$(HANDOFF)/clock_report_%.txt: $(VIEW_DIR)/6_final.def $(HANDOFF)/atu_%.spef scripts/clock_report.tcl $(FUNC_SDC)
	@echo "handoff: $* clock report, log in $(VIEW_LOGS)/clock_report_$*.log"
	@BUILD_DIR=$(VIEW_DIR) CLOCK_CORNER=$* CLOCK_SPEF=$(HANDOFF)/atu_$*.spef CLOCK_REPORT=$@ \
	    openroad -exit -no_splash scripts/clock_report.tcl > $(VIEW_LOGS)/clock_report_$*.log 2>&1 \
	    || { grep -e FAIL $(VIEW_LOGS)/clock_report_$*.log; mv -f $@ $@.failed 2>/dev/null; exit 1; }
	@grep -e '^FIGURE' $(VIEW_LOGS)/clock_report_$*.log

handoff: $(HANDOFF_VIEWS)
	BUILD_DIR=$(VIEW_DIR) openroad -exit -no_splash scripts/check_abstract.tcl
	@ls -l $(HANDOFF)

# The committed views are copies of the last hand-off. Sign-off holds them
# to the build.
views: $(HANDOFF)/atu.lef $(HANDOFF)/atu_slow.lib $(HANDOFF)/atu_fast.lib
	@mkdir -p views
	cp $^ views/

pin-table: views/atu.lef scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl views/atu.lef doc/pins.rst

# The abstract check must pass on the hand-off and fail on each kept fault.
abstract-check: $(HANDOFF)/atu.lef $(VIEW_DIR)/6_final.def
	BUILD_DIR=$(VIEW_DIR) openroad -exit -no_splash scripts/check_abstract.tcl
	ABSTRACT_WORK=$(VIEW_DIR)/abstract_faults tests/cases/abstract_faults.sh $(HANDOFF)/atu.lef $(VIEW_DIR)/6_final.def

# The model check times every port on the routed layout and on the model,
# and must fail when the slow model stands in at the fast corner.
model-check: $(HANDOFF)/atu_slow.lib $(HANDOFF)/atu_fast.lib $(HANDOFF)/atu_slow.spef $(HANDOFF)/atu_fast.spef
	@for corner in slow fast; do \
	  for side in routed model; do \
	    echo "model-check: $$corner corner, $$side side, log in $(VIEW_LOGS)/model_$${corner}_$$side.log"; \
	    BUILD_DIR=$(VIEW_DIR) MODEL_CORNER=$$corner MODEL_SIDE=$$side sta -no_splash -exit scripts/compare_model.tcl \
	        > $(VIEW_LOGS)/model_$${corner}_$$side.log 2>&1 || { grep -e FAIL $(VIEW_LOGS)/model_$${corner}_$$side.log; exit 1; }; \
	  done; \
	  grep -e '^FIGURE' $(VIEW_LOGS)/model_$${corner}_model.log; \
	done
	@if BUILD_DIR=$(VIEW_DIR) MODEL_CORNER=fast MODEL_SIDE=model MODEL_LIB=$(HANDOFF)/atu_slow.lib MODEL_REPORT=$(HANDOFF)/model_wrong_corner.txt \
	    sta -no_splash -exit scripts/compare_model.tcl > $(VIEW_LOGS)/model_wrong_corner.log 2>&1; then \
	  echo "model-check: the slow model passed at the fast corner"; exit 1; \
	else echo "model-check: the slow model fails at the fast corner as it must"; fi

# sign-off
# Another bank count reads its own build folder and a design description
# whose RTL copy has that default.
SIGNOFF_VARS := $(if $(filter 4,$(BANKS)),,-D banks=$(BANKS) -D build=$(BUILD) -D design=$(BUILD)/design.json)
SIGNOFF := signoff run signoff/atu.toml -j $(THREADS) $(SIGNOFF_VARS)
EARLY_INPUT ?= $(BUILD)/3_place.def

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT) --out build/signoff-early

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

# The project's own scripts for the targets that sign-off does not measure
signoff-own: $(BUILD)/6_final.def
	scripts/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
	scripts/xcheck.sh
	$(MAKE) xcheck-resets
	BUILD_DIR=$(BUILD) CLOCK_CORNER=slow CLOCK_SPEF=$(BUILD)/6_final.spef openroad -exit -no_splash scripts/clock_report.tcl
	BUILD_DIR=$(BUILD) CLOCK_CORNER=fast CLOCK_SPEF=$(BUILD)/6_final.spef openroad -exit -no_splash scripts/clock_report.tcl
	@if BUILD_DIR=$(BUILD) CLOCK_CORNER=slow CLOCK_SPEF=$(BUILD)/6_final.spef CLOCK_REPORT=$(BUILD)/clock_spare_gated.txt \
	    CLOCK_INJECT=tests/cases/clock_spare_gated.tcl openroad -exit -no_splash scripts/clock_report.tcl \
	    > $(LOGS)/clock_spare_gated.log 2>&1; then \
	  echo "signoff-own: the spare flop behind a clock gate was not caught"; exit 1; \
	elif ! grep -q -E 'FAIL: .*spare flop spare_[a-z]+[0-9]+_flop_[01]/CLK is behind a clock gate' $(LOGS)/clock_spare_gated.log; then \
	  echo "signoff-own: the spare flop behind a clock gate failed for another reason"; exit 1; \
	else echo "signoff-own: the spare flop behind a clock gate fails as it must"; fi
	BUILD_DIR=$(BUILD) openroad -exit -no_splash scripts/cell_shares.tcl
	@if BUILD_DIR=$(BUILD) SHARES_LIMITS=tests/cases/shares_spare_limit.tcl \
	    openroad -exit -no_splash scripts/cell_shares.tcl > $(LOGS)/shares_spare_limit.log 2>&1; then \
	  echo "signoff-own: the spares over a tight limit were not caught"; exit 1; \
	elif ! grep -q 'of the placed cells and .* of their area, limit under 0.1%' $(LOGS)/shares_spare_limit.log; then \
	  echo "signoff-own: the spares over a tight limit failed for another reason"; exit 1; \
	else echo "signoff-own: the spares over a tight limit fail as they must"; fi
	tests/cases/scan_spare_chained.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
	$(MAKE) floorplan-check route-check

# Everything from a clean checkout to GDS, then sign-off and the own scripts
# The run's main figures are written to runs/signoff.csv. It stops at its
# start when the build disk has too little room for the layout and a
# sign-off run.
SIGNOFF_FREE_GB ?= 30

.PHONY: disk-check
disk-check:
	@mkdir -p build
	@free=$$(df -P -BG $$(realpath build) | awk 'NR == 2 {print int($$4)}'); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then \
	  echo "signoff: $${free:-no} GB free on the build disk, under the $(SIGNOFF_FREE_GB) GB that a whole run needs"; exit 1; \
	else echo "signoff: $$free GB free on the build disk"; fi

signoff: disk-check
	$(MAKE) final handoff
	$(SIGNOFF) --record --out build/signoff
	$(MAKE) signoff-own

# Trial at another bank count
$(BUILD)/design.json: $(DESIGN) $(RTL_FILES) scripts/banks_design.py
	python3 scripts/banks_design.py $(BANKS) $(BUILD)

bank-paths: $(BUILD)/6_final.def
	BUILD_DIR=$(BUILD) PATHS_DB=$(BUILD)/6_final.odb PATHS_SPEF=$(BUILD)/6_final.spef $(LAYOUT) scripts/bank_paths.tcl

# Metal-only trial on a copy of the final layout
# One spare NAND and one spare flop join an existing net with every cell in
# place. Sign-off's frozen check, from a configuration of the trial's own,
# then holds the copy's base layers to the final layout. The final layout
# is left as it is.
TRIAL := $(BUILD)/spare_trial
.PHONY: spare-trial
spare-trial: $(BUILD)/6_final.odb $(BUILD)/6_final.def scripts/spare_trial.tcl
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)
	@echo "spare-trial: routing the change, log in $(TRIAL)/trial.log"
	@TRIAL_DIR=$(TRIAL) $(LAYOUT) -log $(TRIAL)/trial.log scripts/spare_trial.tcl > /dev/null \
	    || { grep -e 'spare_trial:' -e ERROR $(TRIAL)/trial.log; exit 1; }
	@grep -e '^spare_trial:' $(TRIAL)/trial.log
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(TRIAL)/6_final.def -rd gds_file=$(TRIAL)/6_final.gds \
	    > $(TRIAL)/gds.log 2>&1 || { tail -n 20 $(TRIAL)/gds.log; exit 1; }
	cp $(BUILD)/1_synth.v $(TRIAL)/1_synth.v
	@printf '%s\n' '# Written by make spare-trial; not a configuration of the design' \
	    'include = ["signoff/atu.toml"]' 'name = "atu-spare-trial"' '' '[frozen]' \
	    'start = "$(BUILD)/6_final.def"' 'keep = ["base_layers", "pins", "outline"]' \
	    'reason = "a metal-only change: a spare NAND and a spare flop join an existing net"' > $(TRIAL)/trial.toml
	signoff run $(TRIAL)/trial.toml -D build=$(TRIAL) --only frozen -v --out $(TRIAL)/frozen
	@if TRIAL_DIR=$(TRIAL)/moved TRIAL_MOVE=1 $(LAYOUT) -log $(TRIAL)/moved.log scripts/spare_trial.tcl > /dev/null; then \
	  echo "spare-trial: the moved spare flop was not caught"; exit 1; \
	elif ! grep -q 'spare_trial: 1 cells moved or changed' $(TRIAL)/moved.log; then \
	  echo "spare-trial: the moved spare flop failed for another reason"; exit 1; \
	else echo "spare-trial: the moved spare flop fails as it must"; fi

# The whole sign-off run of a trial, with its time and peak memory by check
TRIAL_OUT := build/signoff-banks$(BANKS)
trial-signoff: $(BUILD)/6_final.def $(BUILD)/design.json
	scripts/memory_by_check.py $(TRIAL_OUT) -- /usr/bin/time -v -o $(TRIAL_OUT).time $(SIGNOFF) --out $(TRIAL_OUT)

# The four-state check with each reset alone
# The cases are a patch to a copy of the four-state testbench: each reset
# alone, then an unmapped read and write, so that the response codes are
# seen known after each reset.
XCHECK_RESETS := $(BUILD)/xcheck_resets
.PHONY: xcheck-resets
xcheck-resets:
	@rm -rf $(XCHECK_RESETS)
	@mkdir -p $(XCHECK_RESETS)
	patch -F0 --quiet -o "$$(realpath $(XCHECK_RESETS))/atu_xcheck_tb.sv" tb/atu_xcheck_tb.sv tests/cases/xcheck_resets.patch
	XCHECK_WORK=$(XCHECK_RESETS) XCHECK_TB=$(XCHECK_RESETS)/atu_xcheck_tb.sv scripts/xcheck.sh

# Require each hand mutant of the register block to fail the register run
.PHONY: register-mutants
register-mutants:
	tests/cases/register_mutants.sh

# protocol models
ifneq ($(wildcard mk/model.mk),)
include mk/model.mk
else
model:
	@echo "model: mk/model.mk is missing"
	@exit 1
endif

clean:
	rm -rf $(BUILD) build/signoff-early build/signoff-bench

FORCE:
