# Woodchuck-ATU build

BANKS ?= 2
THREADS ?= 4
BUILD ?= build/atu
LOGS := $(BUILD)/logs
export BANKS THREADS
export BUILD_DIR := $(BUILD)

DESIGN := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FUNC_SDC := constraints/atu_func.sdc
SHIFT_SDC := constraints/atu_shift.sdc
LAYOUT_SETTINGS := flow/settings.tcl
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)

include tools/tools.mk

.PHONY: synth floorplan place cts route final equivalence early bench model clean FORCE floorplan-check route-check pictures handoff signoff signoff-own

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
	@mkdir -p $(LOGS)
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
$(eval $(call layout_stage,detail_place,3_2_scan_stitch.odb,3_place.odb))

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
# settings. The routed check reads the final layout at each corner.
floorplan-check: $(BUILD)/3_place.def
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/check_floorplan.tcl
	@if BUILD_DIR=$(BUILD) CHECK_SETTINGS=tests/cases/settings_wrong_aspect.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/floorplan_bad.log 2>&1; then \
	  echo "floorplan-check: the wrong-aspect settings were not caught"; exit 1; \
	else echo "floorplan-check: the wrong-aspect settings fail as they must"; fi

route-check: $(BUILD)/6_final.def
	BUILD_DIR=$(BUILD) ROUTED_CORNER=slow openroad -no_splash -exit scripts/check_routed.tcl
	BUILD_DIR=$(BUILD) ROUTED_CORNER=fast openroad -no_splash -exit scripts/check_routed.tcl

pictures: $(BUILD)/6_final.def
	BUILD_DIR=$(BUILD) openroad -no_splash -exit scripts/layout_picture.tcl
	BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_FILE=$(BUILD)/final.png \
	    openroad -no_splash -exit scripts/layout_picture.tcl

# hand-off views
HANDOFF := $(BUILD)/handoff

$(HANDOFF)/atu_func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

handoff: $(BUILD)/6_final.gds $(HANDOFF)/atu_func_model.sdc flow/handoff.tcl
	@for corner in slow fast; do \
	  echo "handoff: $$corner corner"; \
	  HANDOFF_CORNER=$$corner STAGE_INPUT=$(BUILD)/6_final.odb $(LAYOUT) \
	      -log $(LOGS)/handoff_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(BUILD)/6_final.gds $(HANDOFF)/atu.gds
	cp $(BUILD)/6_final.v $(HANDOFF)/atu.v
	cp $(BUILD)/6_final.spef $(HANDOFF)/atu.spef
	cp $(FUNC_SDC) $(HANDOFF)/atu_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF)/atu_shift.sdc
	@ls -l $(HANDOFF)

# sign-off
SIGNOFF := signoff run signoff/atu.toml -j $(THREADS)
EARLY_INPUT ?= $(BUILD)/3_place.def

early: $(EARLY_INPUT)
	$(SIGNOFF) --early $(EARLY_INPUT) --out build/signoff-early

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

# The project's own scripts for the targets that sign-off does not measure
signoff-own: $(BUILD)/6_final.def
	scripts/scan_shift.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
	BUILD_DIR=$(BUILD) CLOCK_CORNER=slow CLOCK_SPEF=$(BUILD)/6_final.spef openroad -exit -no_splash scripts/clock_report.tcl
	BUILD_DIR=$(BUILD) CLOCK_CORNER=fast CLOCK_SPEF=$(BUILD)/6_final.spef openroad -exit -no_splash scripts/clock_report.tcl
	BUILD_DIR=$(BUILD) openroad -exit -no_splash scripts/cell_shares.tcl
	scripts/bench_banks.sh 4

# Everything from a clean checkout to GDS, then sign-off and the own scripts
signoff: final handoff
	$(SIGNOFF) --out build/signoff
	$(MAKE) signoff-own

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
