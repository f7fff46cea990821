include flow/config.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:

LEVEL ?= tic_quad
BUILD = build/$(LEVEL)
QUAD = build/tic_quad
JSON = $(design_json_$(LEVEL))
SDC = $(sdc_$(LEVEL))
RTL = $(shell jq -r '.files[]' $(JSON))
CLOCK_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(JSON))
SETTINGS = flow/common.tcl flow/$(LEVEL).tcl

OPENROAD = openroad -no_splash -exit
export LEVEL FLOW_HOME
export OUT_DIR = $(BUILD)
export FLOW_DIR = flow
export SDC

# The top is placed and routed against the partition's committed views,
# which the partition's sign-off holds equal to those rebuilt from its
# routed database ([[rebuilt]]), so that the top's stages need not wait for
# the partition's flow. Only the top's final stage, which merges the
# partition's layout, reads the partition's build (QUAD_BUILD). Placement-
# only runs (ci) give QUAD_VIEW_DIR=$(QUAD) and use the views of the
# partition's placed database.
QUAD_VIEWS = $(QUAD)/tic_quad.lef $(foreach corner,$(CORNERS),$(QUAD)/tic_quad_$(corner).lib)
QUAD_VIEW_DIR ?= views
export QUAD_BUILD = $(QUAD)
ifeq ($(LEVEL),tic_top)
export QUAD_DIR = $(QUAD_VIEW_DIR)
VIEWS = $(QUAD_VIEW_DIR)/tic_quad.lef $(foreach corner,$(CORNERS),$(QUAD_VIEW_DIR)/tic_quad_$(corner).lib)
else
export QUAD_DIR = $(QUAD)
endif

# A stage reruns when the hash of what it reads changes, never for a date alone.
define hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define run
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }; \
	echo "$(LEVEL): $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtime.txt
endef

.PHONY: eco eco_fix cases pictures xcheck xcheck-selftest synth floorplan pdn global_place place cts global_route route final abstract quad top top-place signoff scan-shift scan-shift-selftest flat-timing flat-timing-selftest gate-sim gate-sim-selftest gate-sim-kit-resets antenna-strict ci ci-flow top-synth check-floorplan check-floorplan-quad check-floorplan-selftest clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
eco_fix: $(BUILD)/8_eco_fix.odb
final: $(BUILD)/9_final.gds
abstract: $(QUAD_VIEWS)

# Partition views come from the routed partition. Placement-only runs (ci)
# take them from its placed database instead.
ABSTRACT_STAGE ?= 9_final
export ABSTRACT_STAGE

quad:
	$(MAKE) final abstract LEVEL=tic_quad

# the top's stages up to the fix stage side by side with the partition's
# flow, then the top's final stage on both
top:
	$(MAKE) quad & quad=$$!; \
	$(MAKE) eco_fix LEVEL=tic_top; top=$$?; \
	wait $$quad && [ $$top -eq 0 ]
	$(MAKE) final LEVEL=tic_top

top-place:
	$(MAKE) place abstract LEVEL=tic_quad ABSTRACT_STAGE=5_place
	$(MAKE) place LEVEL=tic_top ABSTRACT_STAGE=5_place QUAD_VIEW_DIR=$(QUAD)

signoff:
	bash scripts/signoff.sh

# synthesis
$(BUILD)/1_synth.hash: flow/synth.tcl flow/abc.script $(JSON) $(RTL) FORCE
	$(call hash,$(blackboxes_$(LEVEL)) $(CLOCK_PERIOD))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	@echo "$(LEVEL): synth"
	@start=$$(date +%s); \
	RTL_FILES="$(RTL)" BLACKBOXES="$(blackboxes_$(LEVEL))" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }; \
	echo "$(LEVEL): synth took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtime.txt
	@grep '^synth' $(BUILD)/synth.log

# floorplan, grid and placement
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl flow/tic_top.tcl $(SETTINGS) $(SDC) $(VIEWS) FORCE
	$(call hash,$(SDC))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(call run,floorplan)
	@grep '^floorplan' $(BUILD)/floorplan.log

$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call hash)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(call run,pdn)

$(BUILD)/4_global_place.hash: $(BUILD)/3_pdn.odb flow/global_place.tcl flow/scan.tcl $(SETTINGS) $(SDC) FORCE
	$(call hash,$(SDC))

$(BUILD)/4_global_place.odb: $(BUILD)/4_global_place.hash
	$(call run,global_place)
	@grep '^scan' $(BUILD)/global_place.log

$(BUILD)/5_place.hash: $(BUILD)/4_global_place.odb flow/place.tcl $(if $(filter tic_top,$(LEVEL)),flow/fanout.tcl) $(SETTINGS) $(SDC) FORCE
	$(call hash,$(SDC))

$(BUILD)/5_place.odb: $(BUILD)/5_place.hash
	$(call run,place)
	@grep '^place' $(BUILD)/place.log

$(BUILD)/6_cts.hash: $(BUILD)/5_place.odb flow/cts.tcl flow/clock_top.tcl $(SETTINGS) $(SDC) $(VIEWS) FORCE
	$(call hash,$(SDC))

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.hash
	$(call run,cts)
	@grep '^6_cts' $(BUILD)/cts.log

# The top's antenna diodes at the partitions' and memories' edges
# (flow/edge_diodes.tcl) are placed only with EDGE_DIODES=1: the committed
# views and sign-off records are those of a top built without them.
EDGE_DIODES ?= 0
export EDGE_DIODES
$(BUILD)/7_global_route.hash: $(BUILD)/6_cts.odb flow/global_route.tcl flow/antenna.tcl $(if $(filter tic_top,$(LEVEL)),flow/edge_diodes.tcl) $(SETTINGS) $(SDC) FORCE
	$(call hash,$(SDC)$(if $(filter tic_top,$(LEVEL)), edge_diodes=$(EDGE_DIODES)))

$(BUILD)/7_global_route.odb: $(BUILD)/7_global_route.hash
	$(call run,global_route)
	@grep '^7_global_route' $(BUILD)/global_route.log

$(BUILD)/8_route.hash: $(BUILD)/7_global_route.odb flow/route.tcl $(SETTINGS) $(SDC) FORCE
	$(call hash,$(SDC))

$(BUILD)/8_route.odb: $(BUILD)/8_route.hash
	$(call run,route)
	@grep '^8_route' $(BUILD)/route.log

# routed-database ECO, one session for each mode
SCAN_SDC = $(subst .func.,.scan.,$(SDC))

$(BUILD)/8_eco_func.hash: $(BUILD)/8_route.odb flow/eco.tcl flow/extract.tcl $(SETTINGS) $(SDC) FORCE
	$(call hash,$(SDC))

$(BUILD)/8_eco_func.odb: $(BUILD)/8_eco_func.hash
	@echo "$(LEVEL): eco func"
	@start=$$(date +%s); \
	MODE=func ECO_INPUT=8_route ECO_STAGE=8_eco_func $(OPENROAD) flow/eco.tcl > $(BUILD)/eco_func.log 2>&1 || { tail -20 $(BUILD)/eco_func.log; exit 1; }; \
	echo "$(LEVEL): eco func took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtime.txt
	@grep '^8_eco_func' $(BUILD)/eco_func.log

$(BUILD)/8_eco.hash: $(BUILD)/8_eco_func.odb flow/eco.tcl flow/extract.tcl $(SETTINGS) $(SCAN_SDC) FORCE
	$(call hash,$(SCAN_SDC))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.hash
	@echo "$(LEVEL): eco scan"
	@start=$$(date +%s); \
	MODE=scan MODE_SDC=$(SCAN_SDC) ECO_INPUT=8_eco_func ECO_STAGE=8_eco $(OPENROAD) flow/eco.tcl > $(BUILD)/eco_scan.log 2>&1 || { tail -20 $(BUILD)/eco_scan.log; exit 1; }; \
	echo "$(LEVEL): eco scan took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtime.txt
	@grep '^8_eco' $(BUILD)/eco_scan.log

# The top's last violations: a fix stage on the scan ECO's database, in func.
$(BUILD)/8_eco_fix.hash: $(BUILD)/8_eco.odb flow/eco_fix.tcl flow/extract.tcl $(SETTINGS) $(SDC) $(SCAN_SDC) FORCE
	$(call hash,$(SDC))

$(BUILD)/8_eco_fix.odb: $(BUILD)/8_eco_fix.hash
	$(call run,eco_fix)
	@grep '^8_eco_fix' $(BUILD)/eco_fix.log

FINAL_INPUT = $(if $(filter tic_top,$(LEVEL)),8_eco_fix,8_eco)

$(BUILD)/9_final.hash: $(BUILD)/$(FINAL_INPUT).odb flow/final.tcl flow/extract.tcl flow/gds.py $(SETTINGS) $(SDC) $(if $(filter tic_top,$(LEVEL)),$(QUAD)/9_final.gds) FORCE
	$(call hash,$(SDC))

$(BUILD)/9_final.gds: $(BUILD)/9_final.hash
	$(call run,final)
	@grep '^9_final' $(BUILD)/final.log

$(BUILD)/9_final.odb: $(BUILD)/9_final.gds
	@test -f $@

# partition views for the top, one session per corner
$(QUAD)/abstract.hash: $(QUAD)/$(ABSTRACT_STAGE).odb flow/abstract.tcl flow/lib.tcl flow/model.tcl flow/common.tcl constraints/tic_quad.func.sdc constraints/tic_quad.scan.sdc FORCE
	$(call hash,$(ABSTRACT_STAGE))

ifeq ($(LEVEL),tic_quad)
$(QUAD)/tic_quad.lef: $(QUAD)/abstract.hash
	$(call run,abstract)

$(QUAD)/tic_quad_%.lib: $(QUAD)/abstract.hash
	@echo "tic_quad: timing view $*"
	@CORNER=$* MODE=func $(OPENROAD) flow/lib.tcl > $(QUAD)/lib_func_$*.log 2>&1 || { tail -20 $(QUAD)/lib_func_$*.log; exit 1; }
	@CORNER=$* MODE=scan $(OPENROAD) flow/lib.tcl > $(QUAD)/lib_scan_$*.log 2>&1 || { tail -20 $(QUAD)/lib_scan_$*.log; exit 1; }
	@grep -h '^views\|^lib' $(QUAD)/lib_func_$*.log $(QUAD)/lib_scan_$*.log
endif

ifeq ($(LEVEL)$(QUAD_VIEW_DIR),tic_top$(QUAD))
$(QUAD_VIEWS): quad-views
.PHONY: quad-views
quad-views:
	$(MAKE) abstract LEVEL=tic_quad ABSTRACT_STAGE=$(ABSTRACT_STAGE)
endif

# checks
ci:
	bash scripts/ci.sh

top-synth:
	$(MAKE) synth LEVEL=tic_top

ci-flow:
	$(MAKE) global_place LEVEL=tic_quad
	@LEVEL=tic_quad OUT_DIR=$(QUAD) SDC=$(sdc_tic_quad) $(OPENROAD) flow/check_setup.tcl > $(QUAD)/check_setup.log 2>&1 || { grep -v ODB-0 $(QUAD)/check_setup.log | tail -30; exit 1; }
	@grep '^check_setup' $(QUAD)/check_setup.log

check-floorplan:
	@STAGE=$(or $(CHECK_STAGE),5_place) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN)|rror' $(BUILD)/check_floorplan.log; exit $$status

check-floorplan-quad:
	@LEVEL=tic_quad OUT_DIR=$(QUAD) STAGE=$(or $(CHECK_STAGE),4_global_place) $(OPENROAD) scripts/check_floorplan.tcl > $(QUAD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN)|rror' $(QUAD)/check_floorplan.log; exit $$status

# the check must fail on a partition whose converter pin was moved to the north edge
BAD = build/flow_scratch/bad_pin
check-floorplan-selftest: $(QUAD)/4_global_place.odb
	@mkdir -p $(BAD)
	@printf '%s\n' \
	  'read_lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef' \
	  'read_lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
	  'read_db $(QUAD)/4_global_place.odb' \
	  'set top [[[ord::get_db_block] getDieArea] yMax]' \
	  'place_pin -pin_name {adc_data[0]} -layer Metal2 -location [list 100 [expr {$$top / 1000.0}]] -pin_size {0.2 1.0} -force_to_die_boundary' \
	  'write_db $(BAD)/4_global_place.odb' > $(BAD)/move_pin.tcl
	@$(OPENROAD) $(BAD)/move_pin.tcl > $(BAD)/move_pin.log 2>&1
	@if LEVEL=tic_quad OUT_DIR=$(BAD) STAGE=4_global_place $(OPENROAD) scripts/check_floorplan.tcl > $(BAD)/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a database with a misplaced pin"; exit 1; fi
	@grep -q '^FAIL pins_south' $(BAD)/check_floorplan.log || { echo "check_floorplan failed for another reason"; tail -5 $(BAD)/check_floorplan.log; exit 1; }
	@grep '^FAIL' $(BAD)/check_floorplan.log
	@echo "check_floorplan rejects the moved pin, as it should"

clean:
	rm -rf $(BUILD)

# test vectors from the reference model
cases:
	python3 model/make_cases.py

# routed pictures for runs/, scaled down from the flow's own
pictures:
	convert $(QUAD)/9_final.png -resize 300x -colors 64 runs/tic_quad_final.png
	convert build/tic_top/9_final.png -resize 900x -colors 64 runs/tic_top_final.png

# scan shift through every chain of both levels, and its failure on a broken chain
scan-shift:
	bash scripts/scan_shift.sh

scan-shift-selftest:
	bash scripts/scan_shift.sh --selftest

# flat timing across the hierarchy from the sign-off views, and its failure on bad limits
flat-timing:
	bash scripts/flat_timing.sh

flat-timing-selftest:
	bash scripts/flat_timing.sh --selftest --placed 5_place --no-parasitics

# the testbench's twelve runs on the top's gate-level netlists from three random
# starts, and the calibration's failure with the data clock gate shut; four
# simulations side by side, one thread each
gate-sim:
	JOBS=$${JOBS:-4} bash scripts/gate_sim.sh

gate-sim-selftest:
	bash scripts/gate_sim.sh --selftest

# the listed miss of the kit's primitive models: resets on the synthesized netlists
gate-sim-kit-resets:
	MODELS=kit NETLISTS=synth TESTS=resets OUT=build/own_checks/gate_sim_kit bash scripts/gate_sim.sh

# the kit's antenna deck made stricter at partition and memory edges, on the top's merged layout
antenna-strict:
	bash scripts/antenna_strict.sh

# four-state simulation of the synthesized levels, and its failure without a reset
xcheck:
	bash scripts/xcheck.sh

xcheck-selftest:
	@if bash scripts/xcheck.sh +no_reset; then echo "xcheck passed without a reset"; exit 1; else echo "xcheck fails without a reset, as it must"; fi

# hand-off views and their check against flat timing
include flow/views.mk
