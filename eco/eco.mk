# release 1.1: functional eco on the release 1.0 database
# the frozen sources are copied under build/ and patched there, so that make
# still rebuilds release 1.0 from the checkout. the eco's own run folder has
# the release's file names, and the frozen targets for streaming, views and
# own checks run on it with RUN_DIR pointed there.

ECO_DIR = $(BUILD_DIR)/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_RUN = $(ECO_DIR)/$(DESIGN)
ECO_JSON = eco/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = $(sort $(wildcard rtl/*.sv rtl/sim/*.sv model/*.sv tb/*.sv))
ECO_SYNTH = $(ECO_DIR)/synth/$(DESIGN)/1_synth.v
ECO_RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON))
ECO_SIGNOFF_CONFIG = signoff/shrimp_mrn_eco1.toml
ECO_SIGNOFF_OUT = $(BUILD_DIR)/signoff/eco1

# settings
# new cells keep this far (um) from the axi_clk_en path, the clk root and the
# AXI gate. a new wire is cut by a repeater every ECO1_SEGMENT um, and an
# inverter that drives a gate further than ECO1_NEAR um away is an INVx2.
# hold on the new paths is repaired with the flow's hold cell.
export ECO1_KEEP_OUT = 3
export ECO1_SEGMENT = 100
export ECO1_NEAR = 30
export ECO1_REPEATER = BUFx4_ASAP7_75t_L
export ECO1_HOLD_BUFFER = BUFx2_ASAP7_75t_R

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-views eco1-handoff eco1-checks eco1-signoff

# the rules below stand only in the make of release 1.0's run folder, since
# the make that they call on the eco's folder has its own final stage
ifneq ($(RUN_DIR),$(ECO_RUN))

# patched sources
$(ECO_SRC)/applied.sha256: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_FROZEN),)

$(ECO_SRC)/applied: $(ECO_SRC)/applied.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $@
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO_SRC)/applied

# synthesis of the patched RTL, the reference of the eco's equivalence
eco1-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR)/synth KIT_DIR=$(KIT_DIR) DESIGN_JSON=$(ECO_JSON) synth

$(ECO_SYNTH): eco1-synth

# eco stage
# eco/eco1.tcl adds and places the cells, eco/eco1_hold.tcl repairs hold on
# the new paths and eco/eco1_route.tcl routes the touched nets, each in a
# session of its own, into the eco's 5_3_eco.odb. the frozen final stage
# then fills, extracts and reports on the eco's run folder.
ECO_INPUTS = eco/eco1.tcl eco/eco1_hold.tcl eco/eco1_route.tcl flow/corners.tcl $(SDC_FUNC) \
  $(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.spef $(RUN_DIR)/4_cts_scan_chains.txt

$(ECO_RUN)/5_3_eco.sha256: $(RUN_DIR)/6_final.odb FORCE
	$(call stamp,$(FLOW_COMMON) $(ECO_INPUTS),$(call stage_settings,flow/load.tcl flow/corners.tcl $(filter %.tcl,$(ECO_INPUTS))))

# the route reads every pin's access again, which takes most of an hour
$(ECO_RUN)/5_3_eco.odb: private STAGE_TIMEOUT = 14400
$(ECO_RUN)/5_3_eco.odb: $(ECO_RUN)/5_3_eco.sha256
	rm -f $@
	mkdir -p $(ECO_RUN)/logs $(ECO_RUN)/reports
	export RESULTS_DIR=$(ECO_RUN) REPORTS_DIR=$(ECO_RUN)/reports RELEASE_RESULTS_DIR=$(RUN_DIR); \
	  timeout $(STAGE_TIMEOUT) $(OPENROAD) -no_splash -no_init -exit -threads $(NUM_THREADS) eco/eco1.tcl 2>&1 \
	  | tee $(ECO_RUN)/logs/7_eco1.log > /dev/null
	@test -f $@

# the frozen targets on the eco's run folder
eco_make = $(MAKE) --no-print-directory RUN_DIR=$(ECO_RUN) DESIGN_JSON=$(ECO_JSON)

$(ECO_RUN)/6_final.odb: $(ECO_RUN)/5_3_eco.odb FORCE
	$(eco_make) -o $(ECO_RUN)/5_3_eco.odb final

eco1: $(ECO_RUN)/6_final.odb

eco1-gds: $(ECO_RUN)/6_final.odb
	$(eco_make) -o $(ECO_RUN)/5_3_eco.odb gds

eco1-views: $(ECO_RUN)/6_final.odb
	$(eco_make) -o $(ECO_RUN)/5_3_eco.odb views

eco1-handoff: $(ECO_RUN)/6_final.odb
	$(eco_make) -o $(ECO_RUN)/5_3_eco.odb handoff

# the clock tree is release 1.0's up to the eco, so its tree check before
# routing reads that database
eco1-checks: $(ECO_RUN)/6_final.odb eco1-gds eco1-views $(ECO_SYNTH) eco1-mutants
	$(eco_make) -o $(ECO_RUN)/5_3_eco.odb -k FOUR_STATE_NETLIST=$(ECO_SYNTH) SCAN_CHAIN_LIST=$(ECO_RUN)/scan_chains.txt \
	  CLOCK_TREE_DB=$(RUN_DIR)/4_cts.odb FLOORPLAN_DB=$(RUN_DIR)/2_4_pins.odb PLACED_DB=$(RUN_DIR)/3_place.odb checks

# sign-off of the eco, after release 1.0's own
eco1-signoff: eco1-gds eco1-views $(ECO_SYNTH)
	@mkdir -p $(BUILD_DIR)/signoff
	@$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) 2>&1 \
	  | tee $(BUILD_DIR)/signoff/eco1.log; \
	verdict=$$(tail -n 1 $(BUILD_DIR)/signoff/eco1.log); \
	checks=passed; $(MAKE) eco1-checks || checks=failed; \
	echo "make eco1-signoff: $$verdict; own checks $$checks"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1;; esac; [ $$checks = passed ]

endif

include eco/mutants.mk
