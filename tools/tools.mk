# Tool commands and rules

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS ?= RVT LVT SLVT
export PLATFORM_DIR VT_FLAVOURS

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach flavour,$(VT_FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeram_256x64.lib

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version)
SYNTHESIZE = RTL_FILES="$(RTL_FILES)" gatesyn $(SYNTH_SCRIPT)

# layout
LAYOUT_VERSION := $(shell laypnr --version)
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# simulation
SIMULATE = poppy sim

# equivalence
# eqcheck refuses inputs reached through a link and inputs in its own folder,
# so the job runs in the real build folder with its inputs one level down.
# The reference, its boxes and the synthesis stages come from EQ_SOURCE.
EQ_SOURCE = $(BUILD)
EQ_DIR = $(shell realpath -m $(EQ_SOURCE)/eqcheck)
EQ_JOB_TEMPLATE := tools/eqcheck/atu.yaml
EQ_NETLIST ?= $(BUILD)/6_final.v
EQ_SPARES_USED =
EQ_CASE_LOG = $(LOGS)/count_spares_lost.log
EQ_DROPPED_PORTS := scan_out
SPARE_PREFIX := spare_
WRITE_REFERENCE = gatesyn ref --top atu $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G BANKS=$(BANKS) \
    $(addprefix --remove-port ,$(EQ_DROPPED_PORTS)) --findings $@.findings -o $@

$(BUILD)/reference.v: $(BUILD)/1_synth.sha1
	@echo "reference: writing $@"
	@$(WRITE_REFERENCE) $(RTL_FILES) \
	    > $(LOGS)/reference.log 2>&1 || { tail -n 20 $(LOGS)/reference.log; exit 1; }

$(BUILD)/%.v: $(BUILD)/%.odb
	@echo "netlist: writing $@ from $<"
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $< $@ \
	    | $(LAYOUT) -log $(LOGS)/$*_netlist.log /dev/stdin > /dev/null

comma := ,
EQ_LIBERTY := $(subst ' ','$(comma) ',$(strip $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)')))

define EQ_PROVE
@echo "eqcheck: proving $(EQ_NETLIST) against the RTL of $(EQ_SOURCE)/reference.v"
rm -rf $(EQ_DIR)
mkdir -p $(EQ_DIR)/in
cp $(EQ_SOURCE)/reference.v $(EQ_SOURCE)/reference.v.boxes $(EQ_DIR)/in/
cp -rl $(EQ_SOURCE)/synth_stages $(EQ_DIR)/in/stages
tclsh tools/eqcheck/drop_ports.tcl $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(EQ_DROPPED_PORTS)
@tclsh tools/eqcheck/count_spares.tcl $(EQ_DIR)/in/netlist.v $(SPARE_PREFIX) $(BUILD)/spares_before_cts.txt $(EQ_SPARES_USED)
@awk '!done && /^ *[A-Za-z0-9_]+ $(SPARE_PREFIX)[a-z]+[0-9]+_nand \(/ { skip = 1; done = 1 } !skip { print } skip && /;/ { skip = 0 }' \
    $(EQ_DIR)/in/netlist.v > $(EQ_SOURCE)/spare_lost_netlist.v
@if tclsh tools/eqcheck/count_spares.tcl $(EQ_SOURCE)/spare_lost_netlist.v $(SPARE_PREFIX) $(BUILD)/spares_before_cts.txt \
    > $(EQ_CASE_LOG) 2>&1; then \
  echo "count_spares: a netlist without one spare NAND was not caught"; exit 1; \
elif ! grep -q -E 'holds [0-9]+ spare cells, .* lists [0-9]+' $(EQ_CASE_LOG); then \
  echo "count_spares: a netlist without one spare NAND failed for another reason"; exit 1; \
else echo "count_spares: a netlist without one spare NAND fails as it must"; fi
@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" $(EQ_JOB_TEMPLATE) > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && eqcheck --config job.yaml
@echo "eqcheck: $(EQ_NETLIST) is equal to the RTL of $(EQ_SOURCE)/reference.v"
endef

equivalence: $(BUILD)/reference.v $(EQ_NETLIST)
	$(EQ_PROVE)
