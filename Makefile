SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build

include flow/config.mk

RUN_DIR = $(BUILD_DIR)/$(DESIGN)
LOG_DIR = $(RUN_DIR)/logs
REPORT_DIR = $(RUN_DIR)/reports

# kit views
# flow/kit writes the reduced stack into build/kit, with the cell and macro
# views linked in the platform's own layout.
KIT_DIR ?= $(BUILD_DIR)/kit
include flow/kit/kit.mk
KIT_TARGET = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
TECH_LEF = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/lef/$(m).lef)
RC_TCL = $(KIT_DIR)/setRC.tcl
TRACKS_TCL = $(KIT_DIR)/openRoad/make_tracks.tcl
LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_VIEWS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(RC_TCL) $(TRACKS_TCL) flow/kit/setup_kit.py

vt_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIBS_SS = $(strip $(call vt_libs,SS))
LIBS_FF = $(strip $(call vt_libs,FF))
LIBS_TT = $(strip $(call vt_libs,TT))
DFF_LIB_SS = $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)VT_SS_nldm_220123.lib
# the macros have a typical view only, which serves both corners
MACRO_LIBS_SS = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
MACRO_LIBS_FF = $(MACRO_LIBS_SS)
CELL_GDS = $(foreach vt,$(VT_LIST),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

RTL_FILES := $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json,sys,glob; d=json.load(open(sys.argv[1])); print(" ".join(f for i in d.get("inc") or [] for f in sorted(glob.glob(i+"/*.svh"))))' $(DESIGN_JSON) 2>/dev/null)

export NUM_THREADS
export TECH_LEF CELL_LEFS MACRO_LEFS RC_TCL TRACKS_TCL LIBS_SS DFF_LIB_SS MACRO_LIBS_SS LIBS_FF LIBS_TT MACRO_LIBS_FF
export RCX_RULES = $(KIT_DIR)/rcx_patterns.rules
export SDC_FILE = $(SDC_FUNC)
export RESULTS_DIR = $(RUN_DIR)
export QT_QPA_PLATFORM = offscreen
export REPORTS_DIR = $(REPORT_DIR)

YOSYS ?= yosys
OPENROAD ?= openroad
STAGE_TIMEOUT ?= 3600

.PHONY: all synth floorplan scan place cts grt route eco final gds ci-flow check-floorplan check-floorplan-cases check-flow-cases pins openroad clean-flow FORCE
all: place

# content stamps
# a stage is redone when the hash of its inputs differs from the stamp beside
# its checkpoint. dates are not used, because the checkout is laid anew while
# build/ is kept.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') ; sha256sum $(1) ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# the settings that a stage's scripts read
stage_settings = $(filter-out RESULTS_DIR REPORTS_DIR,$(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z_0-9]*)' $(1)))))
FLOW_COMMON = flow/load.tcl $(KIT_VIEWS)

run_yosys = mkdir -p $(LOG_DIR) $(REPORT_DIR) && timeout $(STAGE_TIMEOUT) $(YOSYS) -c $(1) 2>&1 | tee $(LOG_DIR)/$(2).log > /dev/null
run_openroad = mkdir -p $(LOG_DIR) $(REPORT_DIR) && timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log > /dev/null

# synthesis
SYNTH_INPUTS = $(FLOW_COMMON) flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES)

$(RUN_DIR)/1_synth.sha256: $(KIT_TARGET) FORCE
	@test -n "$(RTL_FILES)" || { echo "no files in $(DESIGN_JSON)"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(call stage_settings,flow/synth.tcl))

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.sha256
	$(call run_yosys,flow/synth.tcl,1_synth)
	@tail -n 4 $(REPORT_DIR)/1_synth_cells.txt

$(REPORT_DIR)/1_synth_cells.txt: $(RUN_DIR)/1_synth.v

synth: $(RUN_DIR)/1_synth.v

# floorplan
# each step reads the checkpoint before it and writes its own.
2_1_floorplan_INPUTS = flow/floorplan.tcl $(SDC_FUNC) $(RUN_DIR)/1_synth.v
2_2_macros_INPUTS = flow/macros.tcl $(RUN_DIR)/2_1_floorplan.odb
2_3_pdn_INPUTS = flow/pdn.tcl $(RUN_DIR)/2_2_macros.odb
2_4_pins_INPUTS = flow/pins.tcl $(wildcard flow/pins/*.txt) $(RUN_DIR)/2_3_pdn.odb
3_1_global_place_INPUTS = flow/global_place.tcl $(SDC_FUNC) $(RUN_DIR)/2_4_pins.odb $(REPORT_DIR)/1_synth_cells.txt
3_2_scan_INPUTS = flow/scan.tcl $(RUN_DIR)/3_1_global_place.odb
3_place_INPUTS = flow/place.tcl $(SDC_FUNC) $(RUN_DIR)/3_2_scan.odb
4_cts_INPUTS = flow/cts.tcl flow/clock_balance.tcl flow/corners.tcl flow/hold.tcl flow/clock_wires.tcl flow/hold_ff.tcl $(SDC_FUNC) $(RUN_DIR)/3_3_spares.odb $(RUN_DIR)/scan_chains.txt
5_1_grt_INPUTS = flow/global_route.tcl flow/corners.tcl flow/hold.tcl flow/clock_wires.tcl flow/hold_ff.tcl $(SDC_FUNC) $(RUN_DIR)/4_cts.odb
5_2_route_INPUTS = flow/route.tcl $(RUN_DIR)/5_1_grt.odb
5_3_eco_INPUTS = flow/eco.tcl flow/extract.tcl flow/clock_trim.tcl flow/clock_balance.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/eco_slew.tcl flow/hold.tcl flow/eco_route.tcl flow/wires.tcl flow/corners.tcl $(SDC_FUNC) $(RCX_RULES) $(RUN_DIR)/5_2_route.odb
6_final_INPUTS = flow/final.tcl flow/corner_report.tcl flow/bumps.tcl flow/corners.tcl $(SDC_FUNC) $(RCX_RULES) $(RUN_DIR)/5_3_eco.odb

define openroad_stage
$(RUN_DIR)/$(1).sha256: $(filter $(RUN_DIR)/%,$($(1)_INPUTS)) FORCE
	$$(call stamp,$(FLOW_COMMON) $($(1)_INPUTS),$$(call stage_settings,flow/load.tcl flow/corners.tcl $(filter %.tcl,$($(1)_INPUTS))))

$(RUN_DIR)/$(1).odb: $(RUN_DIR)/$(1).sha256
	rm -f $$@
	$$(call run_openroad,flow/$(2).tcl,$(1))
	@test -f $$@
endef

# the scan stage also writes the chain list
$(RUN_DIR)/scan_chains.txt: $(RUN_DIR)/3_2_scan.odb

$(eval $(call openroad_stage,2_1_floorplan,floorplan))
$(eval $(call openroad_stage,2_2_macros,macros))
$(eval $(call openroad_stage,2_3_pdn,pdn))
$(eval $(call openroad_stage,2_4_pins,pins))
$(eval $(call openroad_stage,3_1_global_place,global_place))
$(eval $(call openroad_stage,3_2_scan,scan))
$(eval $(call openroad_stage,3_place,place))
$(eval $(call openroad_stage,4_cts,cts))
$(eval $(call openroad_stage,5_1_grt,global_route))
$(eval $(call openroad_stage,5_2_route,route))

# detailed routing of the full block takes over an hour on eight threads
$(RUN_DIR)/5_2_route.odb: private STAGE_TIMEOUT = 14400
$(eval $(call openroad_stage,5_3_eco,eco))
# the eco stage routes its buffers up to ECO_ROUTE_ATTEMPTS times
$(RUN_DIR)/5_3_eco.odb: private STAGE_TIMEOUT = 10800
$(eval $(call openroad_stage,6_final,final))

floorplan: $(RUN_DIR)/2_4_pins.odb
scan: $(RUN_DIR)/3_2_scan.odb
place: $(RUN_DIR)/3_place.odb
cts: $(RUN_DIR)/4_cts.odb
grt: $(RUN_DIR)/5_1_grt.odb
route: $(RUN_DIR)/5_2_route.odb
eco: $(RUN_DIR)/5_3_eco.odb
final: $(RUN_DIR)/6_final.odb
gds: $(RUN_DIR)/6_final.gds

# stream
# KLayout reads the final DEF with the reduced stack's layer map and LEFs, and
# replaces each cell by the kit's layout. the macros have no layout in the kit
# and stay as empty cells.
space := $(subst ,, )
GDS_INPUTS = $(RUN_DIR)/6_final.def $(CELL_GDS) $(KIT_DIR)/KLayout/asap7.lyt

$(RUN_DIR)/6_final.gds.sha256: $(RUN_DIR)/6_final.odb FORCE
	$(call stamp,$(GDS_INPUTS),)

$(RUN_DIR)/6_final.gds: $(RUN_DIR)/6_final.gds.sha256
	rm -f $@
	GDS_ALLOW_EMPTY='$(subst $(space),|,$(MACRO_NAMES))' timeout $(STAGE_TIMEOUT) klayout -zz \
	  -rd design_name=$(DESIGN) -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd layer_map= \
	  -rd in_def=$(RUN_DIR)/6_final.def -rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_gds.log > /dev/null
	@test -f $@

# hand-off views
# every view goes into one folder. flow/views.tcl writes the Liberty model of
# one corner a session, since a session with several corners gives the fast
# model the slow clock-to-output, and with the slow one the LEF abstract.
# flow/views_sdc.tcl writes the SDC of each mode with its references resolved.
HANDOFF_DIR = $(RUN_DIR)/handoff
VIEW_CORNERS = SS TT FF
VIEW_MODES = func scan_shift
SDC_func = $(SDC_FUNC)
SDC_scan_shift = constraints/$(DESIGN)_scan_shift.sdc
VIEW_SDC = $(RUN_DIR)/views/$(DESIGN)_views.sdc
VIEW_FILES = $(foreach c,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(c).lib) $(HANDOFF_DIR)/$(DESIGN).lef \
  $(foreach m,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(m).sdc)
HANDOFF_FILES = $(VIEW_FILES) $(foreach f,gds v spef,$(HANDOFF_DIR)/$(DESIGN).$(f))
export HANDOFF_DIR

# the models read the functional SDC without its port commands. the input
# driving cell would be counted into every arc, and write_timing_model sets
# the port delays and loads aside on its own.
VIEW_PORT_COMMANDS = set_driving_cell|set_load|set_input_delay|set_output_delay

$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(dir $@)
	@grep -q '^set_driving_cell ' $< || { echo "$< has no set_driving_cell to take out"; exit 1; }
	@! grep -E '^($(VIEW_PORT_COMMANDS)) .*\\$$' $< || { echo "$< continues a port command over lines"; exit 1; }
	grep -v -E '^($(VIEW_PORT_COMMANDS)) ' $< > $@

# the settings go on the command line, since a target's own variables would
# reach the flow stages that make checks on the way and change their stamps
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(RUN_DIR)/6_final.odb flow/views.tcl $(VIEW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	export VIEW_CORNER=$* SDC_FILE=$(VIEW_SDC); $(call run_openroad,flow/views.tcl,7_views_$*)
	@test -f $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DIR)/$(DESIGN)_SS.lib
$(foreach m,$(VIEW_MODES),$(eval $(HANDOFF_DIR)/$(DESIGN)_$(m).sdc: $(SDC_$(m))))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(RUN_DIR)/6_final.odb flow/views_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	export VIEW_MODE=$* SDC_FILE=$(SDC_$*); $(call run_openroad,flow/views_sdc.tcl,7_sdc_$*)
	@test -f $@

# the flow's own files, copied
$(HANDOFF_DIR)/$(DESIGN).gds: $(RUN_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DIR)/$(DESIGN).%: $(RUN_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(RUN_DIR)/6_final.$* $@

.PHONY: views handoff
views: $(VIEW_FILES)
handoff: $(HANDOFF_FILES)

# any script in the flow's environment, as in make openroad SCRIPT=look.tcl
openroad:
	$(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) $(SCRIPT)

# pin order
pins:
	tclsh flow/pins/make_pin_order.tcl rtl/shrimp_mrn.sv flow/pins

# floorplan targets
# openroad takes no script arguments, so argv is set ahead of the script.
# the eco's checks read release 1.0's floorplan and placed databases
FLOORPLAN_DB ?= $(RUN_DIR)/2_4_pins.odb
PLACED_DB ?= $(RUN_DIR)/3_place.odb
check_floorplan = echo "set argv {-placed $(PLACED_DB) -floorplan $(FLOORPLAN_DB) $(1)}; \
  source flow/check_floorplan.tcl" | $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin

check-floorplan: $(RUN_DIR)/3_place.odb
	$(call check_floorplan,-settings flow/config.mk -pins flow/pins) 2>&1 | tee $(REPORT_DIR)/check_floorplan.txt

# each bad input must be refused, and for the fault it carries. a case is a
# settings file or a folder of pin lists, and each runs as a target of its own.
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan/*.mk) $(wildcard tests/cases/floorplan/*/)
FLOORPLAN_CASE_NAMES = $(foreach case,$(FLOORPLAN_CASES),$(basename $(notdir $(case:/=))))

check-floorplan-cases: $(addprefix check-floorplan-case/,$(FLOORPLAN_CASE_NAMES))

check-floorplan-case/%: $(RUN_DIR)/3_place.odb
	@case=$(firstword $(wildcard tests/cases/floorplan/$*.mk tests/cases/floorplan/$*/)); \
	report=$(REPORT_DIR)/check_floorplan_$*.txt; \
	if [ -d $$case ]; then arguments="-settings flow/config.mk -pins $$case"; expect=$$(cat $$case/expect); \
	else arguments="-settings $$case -pins flow/pins"; expect=$$(sed -n 's/^# expect: //p' $$case); fi; \
	$(call check_floorplan,$$arguments) > $$report 2>&1 && { echo "$$case passed the floorplan check"; exit 1; }; \
	grep -q "^FAIL $$expect" $$report || { echo "$$case was not refused for $$expect"; exit 1; }; \
	echo "$$case refused: $$(grep "^FAIL $$expect" $$report | head -1)"

# each bad input must stop the flow before placement, with the message it is
# meant to cause. the cases start from the netlist already synthesized and read
# the kit in place: a kit of their own would change the synthesis stamp, and
# each case would synthesize again.
FLOW_CASES = $(wildcard tests/cases/flow/*.mk)

check-flow-cases: $(patsubst tests/cases/flow/%.mk,check-flow-case/%,$(FLOW_CASES))

check-flow-case/%: tests/cases/flow/%.mk $(RUN_DIR)/1_synth.v
	@case=$<; case_dir=$(BUILD_DIR)/cases/$*; \
	rm -rf $$case_dir; mkdir -p $$case_dir/$(DESIGN)/reports; \
	cp -p $(RUN_DIR)/1_synth.v $(RUN_DIR)/1_synth.sha256 $$case_dir/$(DESIGN)/; \
	cp -p $(REPORT_DIR)/1_synth_cells.txt $$case_dir/$(DESIGN)/reports/; \
	$(MAKE) -f Makefile -f $$case floorplan BUILD_DIR=$$case_dir KIT_DIR=$(KIT_DIR) -o $(KIT_TARGET) \
	  > $$case_dir/make.log 2>&1 \
	  && { echo "$$case passed the flow"; exit 1; }; \
	expect=$$(sed -n 's/^# expect: //p' $$case); \
	grep -q "$$expect" $$case_dir/$(DESIGN)/logs/*.log \
	  || { echo "$$case did not stop for: $$expect"; exit 1; }; \
	echo "$$case stopped: $$(grep -h "$$expect" $$case_dir/$(DESIGN)/logs/*.log | head -1)"

ci-flow: check-floorplan check-floorplan-cases check-flow-cases

clean-flow:
	rm -rf $(RUN_DIR)

include model/murphi/model.mk
include tests/checks.mk
include flow/spares.mk
include ci.mk
