# own checks
# a check fails make on a miss and also when it cannot run. each bad input
# must be refused, and for the fault it carries.

CHECK_DIR = $(RUN_DIR)/checks
CELL_MODELS = $(CHECK_DIR)/cells.v
MACRO_MODELS = $(wildcard rtl/sim/*.sv)
RTL_TOP = $(filter %/$(DESIGN).sv,$(RTL_FILES))
FINAL_NETLIST ?= $(RUN_DIR)/6_final.v
FINAL_GDS ?= $(RUN_DIR)/6_final.gds

.PHONY: checks checks-cases check-4state check-4state-netlist check-4state-final check-4state-cases \
  check-scan check-scan-cases check-gds-layers check-gds-layers-cases \
  check-clock-tree check-clock-tree-cases check-floorplan-final check-floorplan-chain-case

checks: check-4state check-4state-netlist check-4state-final check-scan check-gds-layers check-clock-tree check-floorplan-final \
  check-views check-clock-tree-routed check-hold-cells check-spares
	@echo "checks: every own check passed"

checks-cases: check-4state-cases check-scan-cases check-gds-layers-cases check-clock-tree-cases check-floorplan-cases \
  check-floorplan-chain-case check-floorplan-spare-case check-views-cases check-hold-cells-cases check-wires-cases check-spares-cases
	@echo "checks-cases: every bad input was refused"

$(CELL_MODELS): tests/cell_models.sh
	bash tests/cell_models.sh $@ $(VT_LIST)

# four-state simulation
FOUR_STATE_NETLIST ?= $(RUN_DIR)/1_synth.v
four_state = mkdir -p $(REPORT_DIR) && bash tests/four_state/run.sh $(CHECK_DIR)/four_state_$(1) $(DESIGN) $(2) \
  $(MACRO_MODELS) $(CELL_MODELS) 2>&1 | tee $(REPORT_DIR)/check_4state_$(1).txt

check-4state: $(CELL_MODELS)
	$(call four_state,rtl,$(RTL_TOP) $(RTL_FILES))

check-4state-netlist: $(CELL_MODELS)
	$(call four_state,netlist,$(FOUR_STATE_NETLIST) $(FOUR_STATE_NETLIST))

check-4state-final: $(CELL_MODELS)
	$(call four_state,final,$(FINAL_NETLIST) $(FINAL_NETLIST))

# each bad input stands in for one RTL file
check-4state-cases: $(CELL_MODELS)
	@mkdir -p $(REPORT_DIR)
	@for case in $(wildcard tests/cases/four_state/*.sv); do \
	  name=$$(basename $$case .sv); report=$(REPORT_DIR)/check_4state_$$name.txt; \
	  replaced=$$(sed -n 's|^// replaces: ||p' $$case); expect=$$(sed -n 's|^// expect: ||p' $$case); \
	  files=$$(echo " $(RTL_FILES) " | sed "s| $$replaced | $$case |"); \
	  case "$$files" in *" $$case "*) ;; *) echo "$$case replaces $$replaced, which is not an RTL file"; exit 1;; esac; \
	  bash tests/four_state/run.sh $(CHECK_DIR)/four_state_$$name $(DESIGN) $(RTL_TOP) $$files \
	    $(MACRO_MODELS) $(CELL_MODELS) > $$report 2>&1 && { echo "$$case passed the four-state check"; exit 1; }; \
	  grep -q "^FAIL $$expect" $$report || { echo "$$case was not refused for $$expect"; exit 1; }; \
	  echo "$$case refused: $$(grep "^FAIL $$expect" $$report | head -1)"; \
	done

# scan shift
# the chains are simulated on the netlist that the flow writes, against the
# chain list of the scan stage.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_LIST ?= $(RUN_DIR)/4_cts_scan_chains.txt

check-scan: $(CELL_MODELS)
	@mkdir -p $(REPORT_DIR)
	bash tests/scan/run.sh $(CHECK_DIR)/scan $(DESIGN) $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(MACRO_MODELS) $(CELL_MODELS) \
	  2>&1 | tee $(REPORT_DIR)/check_scan.txt

# the generator ties one link of chain 3 low in a copy of the netlist
check-scan-cases: $(CELL_MODELS)
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)/scan_cases
	$(PYTHON_EXE) tests/cases/scan/break_link.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(CHECK_DIR)/scan_cases/broken_link.v
	@bash tests/scan/run.sh $(CHECK_DIR)/scan_broken_link $(DESIGN) $(CHECK_DIR)/scan_cases/broken_link.v $(SCAN_CHAIN_LIST) \
	  $(MACRO_MODELS) $(CELL_MODELS) > $(REPORT_DIR)/check_scan_broken_link.txt 2>&1 \
	  && { echo "broken_link.v passed the scan check"; exit 1; }; \
	  grep -q "^FAIL scan.chain_3:" $(REPORT_DIR)/check_scan_broken_link.txt || { echo "broken_link.v was not refused for chain 3"; exit 1; }; \
	  echo "broken_link.v refused: $$(grep "^FAIL scan.chain_3:" $(REPORT_DIR)/check_scan_broken_link.txt)"

# layers in the GDS
check-gds-layers:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON_EXE) tests/gds/check_layers.py $(FINAL_GDS) 2>&1 | tee $(REPORT_DIR)/check_gds_layers.txt

# the generator writes one GDS with a shape on M8, which must fail, and one
# that ends at M7, which must pass
check-gds-layers-cases:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)/gds_cases
	$(PYTHON_EXE) tests/cases/gds/make_gds.py $(CHECK_DIR)/gds_cases
	@$(PYTHON_EXE) tests/gds/check_layers.py $(CHECK_DIR)/gds_cases/m8_shape.gds > $(REPORT_DIR)/check_gds_m8_shape.txt 2>&1 \
	  && { echo "m8_shape.gds passed the layer check"; exit 1; }; \
	  grep -q "^FAIL gds.M8:" $(REPORT_DIR)/check_gds_m8_shape.txt || { echo "m8_shape.gds was not refused for M8"; exit 1; }; \
	  echo "m8_shape.gds refused: $$(grep "^FAIL gds.M8:" $(REPORT_DIR)/check_gds_m8_shape.txt)"
	@$(PYTHON_EXE) tests/gds/check_layers.py $(CHECK_DIR)/gds_cases/clean.gds > $(REPORT_DIR)/check_gds_clean.txt 2>&1 \
	  || { echo "clean.gds failed the layer check"; cat $(REPORT_DIR)/check_gds_clean.txt; exit 1; }; \
	  echo "clean.gds passed"

# clock tree
# limits in ps from the plan, with FF held to the SS figures
CLOCK_TREE_DB ?= $(RUN_DIR)/4_cts.odb
FINAL_DB ?= $(RUN_DIR)/6_final.odb
FINAL_SPEF ?= $(RUN_DIR)/6_final.spef
CLOCK_SKEW_LIMIT_SS ?= 60
CLOCK_INSERTION_LIMIT_SS ?= 450
CLOCK_SKEW_LIMIT_FF ?= $(CLOCK_SKEW_LIMIT_SS)
CLOCK_INSERTION_LIMIT_FF ?= $(CLOCK_INSERTION_LIMIT_SS)

# clock_tree NAME DATABASE CORNER OPTIONS
clock_tree = mkdir -p $(REPORT_DIR) && echo "set argv {-db $(2) -corner $(3) -skew $(CLOCK_SKEW_LIMIT_$(3)) \
  -insertion $(CLOCK_INSERTION_LIMIT_$(3)) $(4)}; source tests/clock/clock_tree.tcl" \
  | timeout 1200 $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin 2>&1 \
  | grep -v '^\[WARNING STA-1212\]' | tee $(REPORT_DIR)/check_clock_$(1)_$(3).txt

check-clock-tree:
	$(call clock_tree,cts,$(CLOCK_TREE_DB),SS,)
	$(call clock_tree,cts,$(CLOCK_TREE_DB),FF,)
	$(call clock_tree,final,$(FINAL_DB),SS,-spef $(FINAL_SPEF))
	$(call clock_tree,final,$(FINAL_DB),FF,-spef $(FINAL_SPEF))

# the generator hangs one flop's clock pin behind a chain of buffers
check-clock-tree-cases:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)/clock_cases
	echo "set argv {$(CLOCK_TREE_DB) $(CHECK_DIR)/clock_cases/long_branch.odb}; source tests/cases/clock/long_branch.tcl" \
	  | $(OPENROAD) -no_splash -no_init -exit /dev/stdin > $(CHECK_DIR)/clock_cases/long_branch.log 2>&1
	@$(call clock_tree,long_branch,$(CHECK_DIR)/clock_cases/long_branch.odb,SS,) > /dev/null \
	  && { echo "long_branch.odb passed the clock tree check"; exit 1; }; \
	  grep -q "^FAIL clock.clk.SS.skew:" $(REPORT_DIR)/check_clock_long_branch_SS.txt \
	    || { echo "long_branch.odb was not refused for the skew of clk"; exit 1; }; \
	  echo "long_branch.odb refused: $$(grep "^FAIL clock.clk.SS.skew:" $(REPORT_DIR)/check_clock_long_branch_SS.txt)"

# floorplan targets on the routed database
check-floorplan-final:
	@mkdir -p $(REPORT_DIR)
	$(call check_floorplan,-settings flow/config.mk -pins flow/pins -final $(FINAL_DB)) 2>&1 \
	  | tee $(REPORT_DIR)/check_floorplan_final.txt

# the generator opens one link of a chain in a copy of the placed database
check-floorplan-chain-case: $(RUN_DIR)/3_place.odb
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)/floorplan_cases
	echo "set argv {$(RUN_DIR)/3_place.odb $(CHECK_DIR)/floorplan_cases/broken_chain.odb}; source tests/cases/floorplan/broken_chain.tcl" \
	  | $(OPENROAD) -no_splash -no_init -exit /dev/stdin > $(CHECK_DIR)/floorplan_cases/broken_chain.log 2>&1
	@echo "set argv {-placed $(CHECK_DIR)/floorplan_cases/broken_chain.odb -floorplan $(RUN_DIR)/2_4_pins.odb \
	  -settings flow/config.mk -pins flow/pins}; source flow/check_floorplan.tcl" \
	  | $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin > $(REPORT_DIR)/check_floorplan_broken_chain.txt 2>&1 \
	  && { echo "broken_chain.odb passed the floorplan check"; exit 1; }; \
	  grep -q "^FAIL scan.chains:" $(REPORT_DIR)/check_floorplan_broken_chain.txt \
	    || { echo "broken_chain.odb was not refused for its chains"; exit 1; }; \
	  echo "broken_chain.odb refused: $$(grep "^FAIL scan.chains:" $(REPORT_DIR)/check_floorplan_broken_chain.txt)"

# a spare flop whose scan enable left its tie-low cell
check-floorplan-spare-case: $(RUN_DIR)/3_3_spares.odb
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)/floorplan_cases
	echo "set argv {$(RUN_DIR)/3_3_spares.odb $(CHECK_DIR)/floorplan_cases/untied_spare.odb}; source tests/cases/floorplan/untied_spare.tcl" \
	  | $(OPENROAD) -no_splash -no_init -exit /dev/stdin > $(CHECK_DIR)/floorplan_cases/untied_spare.log 2>&1
	@echo "set argv {-placed $(CHECK_DIR)/floorplan_cases/untied_spare.odb -floorplan $(RUN_DIR)/2_4_pins.odb \
	  -settings flow/config.mk -pins flow/pins}; source flow/check_floorplan.tcl" \
	  | $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin > $(REPORT_DIR)/check_floorplan_untied_spare.txt 2>&1 \
	  && { echo "untied_spare.odb passed the floorplan check"; exit 1; }; \
	  grep -q "^FAIL scan.spares:" $(REPORT_DIR)/check_floorplan_untied_spare.txt \
	    || { echo "untied_spare.odb was not refused for its spare flop"; exit 1; }; \
	  echo "untied_spare.odb refused: $$(grep "^FAIL scan.spares:" $(REPORT_DIR)/check_floorplan_untied_spare.txt)"

# hand-off views
# the block's own report at each corner comes from the delivered netlist and
# SPEF, for a sample of the ports of each interface of the RTL top
VIEW_CHECK_DIR = $(CHECK_DIR)/views
VIEW_SAMPLE = $(VIEW_CHECK_DIR)/sample.txt
VIEW_TIMING = $(foreach c,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/timing_$(c).txt)
PDK_ROOT ?= /opt/pdk

check_views = $(PYTHON_EXE) tests/views/check_views.py check --rtl $(RTL_TOP) --netlist $(HANDOFF_DIR)/$(DESIGN).v \
  --spef $(HANDOFF_DIR)/$(DESIGN).spef --gds $(HANDOFF_DIR)/$(DESIGN).gds \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --layermap $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap --sample $(VIEW_SAMPLE) \
  $(foreach c,$(VIEW_CORNERS),--timing $(c)=$(VIEW_CHECK_DIR)/timing_$(c).txt) $(1)

# the sample keeps its date while its ports stay the same, so that an edit of
# the script does not renew the reports
$(VIEW_SAMPLE): tests/views/check_views.py $(RTL_TOP) $(DESIGN_JSON)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) tests/views/check_views.py sample --rtl $(RTL_TOP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_CHECK_DIR)/timing_%.txt: $(VIEW_SAMPLE) tests/views/port_timing.tcl $(VIEW_SDC) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef
	echo "set argv {-corner $* -netlist $(HANDOFF_DIR)/$(DESIGN).v -spef $(HANDOFF_DIR)/$(DESIGN).spef -sdc $(VIEW_SDC) \
	  -ports $(VIEW_SAMPLE) -out $@.new}; source tests/views/port_timing.tcl" \
	  | timeout 1800 $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin > $(VIEW_CHECK_DIR)/timing_$*.log 2>&1
	mv $@.new $@

.PHONY: check-views check-views-cases

check-views: $(HANDOFF_FILES) $(VIEW_TIMING)
	@mkdir -p $(REPORT_DIR)
	$(call check_views,--lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(foreach c,$(VIEW_CORNERS),--liberty $(c)=$(HANDOFF_DIR)/$(DESIGN)_$(c).lib)) 2>&1 | tee $(REPORT_DIR)/check_views.txt

# the generator writes a slow model with one port's direction flipped, one
# with a pin renamed, one cut off halfway and a LEF with a shape on M8. the
# fast model handed in as the slow one must fail on its timing.
VIEW_CASE_DIR = $(CHECK_DIR)/view_cases
VIEW_CASES = flipped_direction renamed_pin truncated m8_shape wrong_corner
flipped_direction_VIEWS = --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty SS=$(VIEW_CASE_DIR)/flipped_direction.lib
flipped_direction_EXPECT = ports.liberty_SS: .*rn_ready is input
renamed_pin_VIEWS = --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty SS=$(VIEW_CASE_DIR)/renamed_pin.lib
renamed_pin_EXPECT = ports.liberty_SS: .*fb_valid missing
truncated_VIEWS = --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty SS=$(VIEW_CASE_DIR)/truncated.lib
truncated_EXPECT = views: cannot check: .*truncated.lib
m8_shape_VIEWS = --lef $(VIEW_CASE_DIR)/m8_shape.lef --liberty SS=$(HANDOFF_DIR)/$(DESIGN)_SS.lib
m8_shape_EXPECT = lef.layers: shapes on M8
wrong_corner_VIEWS = --lef $(HANDOFF_DIR)/$(DESIGN).lef --liberty SS=$(HANDOFF_DIR)/$(DESIGN)_FF.lib
wrong_corner_EXPECT = timing.SS.

check-views-cases: $(HANDOFF_FILES) $(VIEW_TIMING)
	@mkdir -p $(REPORT_DIR) $(VIEW_CASE_DIR)
	$(PYTHON_EXE) tests/cases/views/make_views.py $(HANDOFF_DIR) $(VIEW_CASE_DIR)
	@$(foreach case,$(VIEW_CASES),report=$(REPORT_DIR)/check_views_$(case).txt; \
	  $(call check_views,$($(case)_VIEWS)) > $$report 2>&1 && { echo "$(case) passed the views check"; exit 1; }; \
	  grep -q "^FAIL $($(case)_EXPECT)" $$report || { echo "$(case) was not refused for $($(case)_EXPECT)"; exit 1; }; \
	  echo "$(case) refused: $$(grep -m 1 "^FAIL $($(case)_EXPECT)" $$report)";)

# hold cells by class
# the plan's limit counts every cell named hold*, from every stage
HOLD_CELLS_DB ?= $(FINAL_DB)
HOLD_CELL_LIMIT ?= 4000

.PHONY: check-hold-cells check-hold-cells-cases

hold_cells = echo "set argv {-db $(1) -limit $(HOLD_CELL_LIMIT)}; source tests/hold/hold_cells.tcl" \
  | timeout 1200 $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin

check-hold-cells:
	@mkdir -p $(REPORT_DIR)
	$(call hold_cells,$(HOLD_CELLS_DB)) 2>&1 | tee $(REPORT_DIR)/check_hold_cells.txt

# each generator writes a copy of the database with one fault, and the line
# that the check must fail on is given in the generator
check-hold-cells-cases:
	@mkdir -p $(REPORT_DIR) $(CHECK_DIR)/hold_cases
	@for case in $(wildcard tests/cases/hold/*.tcl); do \
	  name=$$(basename $$case .tcl); database=$(CHECK_DIR)/hold_cases/$$name.odb; \
	  report=$(REPORT_DIR)/check_hold_$$name.txt; expect=$$(sed -n 's|^# expect: ||p' $$case); \
	  echo "set argv {$(HOLD_CELLS_DB) $$database}; source $$case" \
	    | $(OPENROAD) -no_splash -no_init -exit /dev/stdin > $(CHECK_DIR)/hold_cases/$$name.log 2>&1 \
	    || { echo "$$case did not write its database, see $(CHECK_DIR)/hold_cases/$$name.log"; exit 1; }; \
	  $(call hold_cells,$$database) > $$report 2>&1 && { echo "$$case passed the hold cell check"; exit 1; }; \
	  grep -q "^FAIL $$expect" $$report || { echo "$$case was not refused for $$expect"; exit 1; }; \
	  echo "$$case refused: $$(grep -m 1 "^FAIL $$expect" $$report)"; \
	done

# routed wires
# the signatures of the first session are compared with the wires that a
# second session reads, which must be equal net for net
WIRES_DB ?= $(FINAL_DB)
WIRE_SIGNATURES = $(CHECK_DIR)/wires/signatures.txt
WIRE_CASES = $(filter-out tests/cases/wires/compare.tcl,$(wildcard tests/cases/wires/*.tcl))

.PHONY: check-wires check-wires-cases

wires = echo "set argv {$(1)}; source tests/cases/wires/compare.tcl" \
  | timeout 1200 $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) /dev/stdin

# the database is not a prerequisite, since make would build it
write_wire_signatures = mkdir -p $(CHECK_DIR)/wires && $(call wires,-db $(WIRES_DB) -signatures $(WIRE_SIGNATURES) -write 1) \
  > $(CHECK_DIR)/wires/signatures.log 2>&1 || { cat $(CHECK_DIR)/wires/signatures.log; exit 1; }

check-wires:
	@mkdir -p $(REPORT_DIR)
	$(write_wire_signatures)
	$(call wires,-db $(WIRES_DB) -signatures $(WIRE_SIGNATURES)) 2>&1 | tee $(REPORT_DIR)/check_wires.txt

# each case edits one net in the second session and names it, and the check
# must fail on that net alone
check-wires-cases:
	@mkdir -p $(REPORT_DIR)
	$(write_wire_signatures)
	@for case in $(WIRE_CASES); do \
	  report=$(REPORT_DIR)/check_wires_$$(basename $$case .tcl).txt; \
	  $(call wires,-db $(WIRES_DB) -signatures $(WIRE_SIGNATURES) -edit $$case) > $$report 2>&1 \
	    && { echo "$$case passed the wire check"; exit 1; }; \
	  edited=$$(sed -n 's/^wires case: edited //p' $$report); \
	  test -n "$$edited" || { echo "$$case edited no net, see $$report"; exit 1; }; \
	  line=$$(grep -m 1 "^FAIL wires.changed:" $$report); \
	  case "$$line" in "FAIL wires.changed: 1 of "*" nets changed: $$edited") ;; \
	    *) echo "$$case edited $$edited, but the check read: $$line"; exit 1;; esac; \
	  echo "$$case refused: $$line"; \
	done

# clock tree before the eco stage's trim
# the routed database with the extraction that the trim reads, against the
# same limits as the tree and final databases. both corners are run before
# the target fails, so that the report has the figures of each.
ROUTED_DB ?= $(RUN_DIR)/5_2_route.odb
ROUTED_SPEF ?= $(RUN_DIR)/5_3_eco_input.spef

.PHONY: check-clock-tree-routed

check-clock-tree-routed:
	$(call clock_tree,routed,$(ROUTED_DB),SS,-spef $(ROUTED_SPEF)); slow=$$?; \
	$(call clock_tree,routed,$(ROUTED_DB),FF,-spef $(ROUTED_SPEF)); fast=$$?; \
	test $$slow -eq 0 -a $$fast -eq 0
