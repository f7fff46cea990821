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
export QUAD_DIR = $(QUAD)
export SDC

QUAD_VIEWS = $(QUAD)/tic_quad.lef $(foreach corner,$(CORNERS),$(QUAD)/tic_quad_$(corner).lib)
ifeq ($(LEVEL),tic_top)
VIEWS = $(QUAD_VIEWS)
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

.PHONY: cases pictures xcheck xcheck-selftest synth floorplan pdn global_place place abstract quad top ci ci-flow top-synth check-floorplan check-floorplan-quad check-floorplan-selftest clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
abstract: $(QUAD_VIEWS)

quad:
	$(MAKE) place abstract LEVEL=tic_quad

top: quad
	$(MAKE) place LEVEL=tic_top

# synthesis
$(BUILD)/1_synth.hash: flow/synth.tcl flow/abc.script flow/$(LEVEL).tcl $(JSON) $(RTL) FORCE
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

$(BUILD)/5_place.hash: $(BUILD)/4_global_place.odb flow/place.tcl $(SETTINGS) $(SDC) FORCE
	$(call hash,$(SDC))

$(BUILD)/5_place.odb: $(BUILD)/5_place.hash
	$(call run,place)
	@grep '^place' $(BUILD)/place.log

# partition views for the top, one session per corner
$(QUAD)/abstract.hash: $(QUAD)/5_place.odb flow/abstract.tcl flow/lib.tcl flow/common.tcl constraints/tic_quad.func.sdc FORCE
	$(call hash)

ifeq ($(LEVEL),tic_quad)
$(QUAD)/tic_quad.lef: $(QUAD)/abstract.hash
	$(call run,abstract)

$(QUAD)/tic_quad_%.lib: $(QUAD)/abstract.hash
	@echo "tic_quad: timing view $*"
	@CORNER=$* $(OPENROAD) flow/lib.tcl > $(QUAD)/lib_$*.log 2>&1 || { tail -20 $(QUAD)/lib_$*.log; exit 1; }
endif

ifeq ($(LEVEL),tic_top)
$(QUAD_VIEWS): quad-views
.PHONY: quad-views
quad-views:
	$(MAKE) abstract LEVEL=tic_quad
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
	@STAGE=5_place $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|rror' $(BUILD)/check_floorplan.log; exit $$status

check-floorplan-quad:
	@LEVEL=tic_quad OUT_DIR=$(QUAD) STAGE=4_global_place $(OPENROAD) scripts/check_floorplan.tcl > $(QUAD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|rror' $(QUAD)/check_floorplan.log; exit $$status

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

# placed pictures for runs/, scaled down from the flow's own
pictures:
	convert $(QUAD)/5_place.png -resize 400x runs/tic_quad_place.png
	convert build/tic_top/5_place.png -resize 900x runs/tic_top_place.png

# four-state simulation of the synthesized levels, and its failure without a reset
xcheck:
	bash scripts/xcheck.sh

xcheck-selftest:
	@if bash scripts/xcheck.sh +no_reset; then echo "xcheck passed without a reset"; exit 1; else echo "xcheck fails without a reset, as it must"; fi
