# hand-off views of the top

VIEWS = build/views
VIEWS_TOP ?= build/tic_top
VIEWS_SIGNOFF ?= build/signoff/tic_top
VIEWS_QUAD_SIGNOFF ?= build/signoff/tic_quad

VIEWS_ENV = LEVEL=tic_top OUT_DIR=$(VIEWS_TOP) QUAD_DIR=$(QUAD) FLOW_DIR=flow VIEWS_DIR=$(VIEWS)
FUNC_LIBS = $(foreach corner,$(CORNERS),$(VIEWS)/tic_top_$(corner).lib)
SCAN_LIBS = $(foreach corner,$(CORNERS),$(VIEWS)/tic_top_scan_$(corner).lib)
QUAD_SCAN_LIBS = $(foreach corner,$(CORNERS),$(VIEWS)/tic_quad_scan_$(corner).lib)
SLEWS = $(foreach corner,$(CORNERS),$(VIEWS)/work/slews_$(corner).txt)
VIEW_COPIES = $(VIEWS)/tic_top.gds $(VIEWS)/tic_top.v $(VIEWS)/tic_top.func.sdc $(VIEWS)/tic_top.scan.sdc \
  $(foreach corner,$(CORNERS),$(VIEWS)/tic_top_$(corner).spef) \
  $(VIEWS)/tic_quad.lef $(VIEWS)/tic_quad.v \
  $(foreach corner,$(CORNERS),$(VIEWS)/tic_quad_$(corner).lib $(VIEWS)/tic_quad_$(corner).spef)
VIEW_FILES = $(VIEWS)/tic_top.lef $(FUNC_LIBS) $(SCAN_LIBS) $(QUAD_SCAN_LIBS) $(VIEW_COPIES)

# Inputs are hashed, never made from here, so that a stale flow stage is
# never rebuilt by this target.
VIEW_INPUTS = $(VIEWS_TOP)/9_final.odb $(VIEWS_TOP)/9_final.gds $(VIEWS_TOP)/9_final.v \
  $(QUAD)/9_final.odb $(QUAD)/9_final.v $(QUAD)/tic_quad.lef $(foreach corner,$(CORNERS),$(QUAD)/tic_quad_$(corner).lib) \
  $(VIEWS_SIGNOFF)/report.json $(VIEWS_QUAD_SIGNOFF)/report.json \
  $(VIEWS_SIGNOFF)/layout/final.v $(VIEWS_QUAD_SIGNOFF)/layout/final.v \
  $(foreach corner,$(CORNERS),$(VIEWS_SIGNOFF)/parasitics/$(corner).spef $(VIEWS_QUAD_SIGNOFF)/parasitics/$(corner).spef) \
  constraints/tic_top.func.sdc constraints/tic_top.scan.sdc constraints/tic_quad.scan.sdc \
  flow/views.mk flow/views_lef.tcl flow/views_lib.tcl flow/partition_exceptions.tcl flow/model.tcl flow/common.tcl flow/tic_top.tcl

.PHONY: views model-check model-check-selftest

views: $(VIEWS)/manifest.json

# The views must come from the databases that the sign-off runs judged,
# since the parasitics are theirs. The partition's views are held to its
# own run, because a top run limited to extraction does not read them.
$(VIEWS)/inputs.hash: FORCE
	@mkdir -p $(VIEWS)/work
	@sha256sum $(VIEW_INPUTS) > $@.new
	@check() { \
	  recorded=$$(jq -r --arg end "$$3" '[.inputs | to_entries[] | select(.key | endswith($$end)) | .value] | if length == 1 then .[0] else "" end' $$1); \
	  actual=$$(sha256sum $$2 | cut -d ' ' -f 1); \
	  if [ "$$recorded" != "$$actual" ]; then echo "views: $$2 is not the file that $$1 judged"; rm -f $@.new; exit 1; fi; \
	}; \
	check $(VIEWS_SIGNOFF)/report.json $(VIEWS_TOP)/9_final.odb tic_top/9_final.odb; \
	check $(VIEWS_QUAD_SIGNOFF)/report.json $(QUAD)/9_final.odb tic_quad/9_final.odb; \
	check $(VIEWS_QUAD_SIGNOFF)/report.json $(QUAD)/tic_quad.lef tic_quad/tic_quad.lef; \
	$(foreach corner,$(CORNERS),check $(VIEWS_QUAD_SIGNOFF)/report.json $(QUAD)/tic_quad_$(corner).lib tic_quad/tic_quad_$(corner).lib;)
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(VIEWS)/tic_top.lef: $(VIEWS)/inputs.hash
	@echo "views: abstract"
	@$(VIEWS_ENV) $(OPENROAD) flow/views_lef.tcl > $(VIEWS)/work/lef.log 2>&1 || { tail -20 $(VIEWS)/work/lef.log; exit 1; }
	@grep '^views' $(VIEWS)/work/lef.log

$(SLEWS): $(VIEWS)/work/slews_%.txt: $(VIEWS)/inputs.hash
	@echo "views: input slews at $*"
	@$(VIEWS_ENV) STEP=slews CORNER=$* SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef \
	  $(OPENROAD) flow/views_lib.tcl > $(VIEWS)/work/slews_$*.log 2>&1 || { tail -20 $(VIEWS)/work/slews_$*.log; exit 1; }

# One session for each mode and corner. The top's models are timed by sta
# through the partitions' netlists and parasitics, from the netlists that the
# sign-off runs wrote with them.
$(FUNC_LIBS): $(VIEWS)/tic_top_%.lib: $(VIEWS)/work/slews_%.txt
	@echo "views: timing model func $*"
	@$(VIEWS_ENV) STEP=model MODE=func CORNER=$* SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef \
	  NETLIST=$(VIEWS_SIGNOFF)/layout/final.v QUAD_NETLIST=$(VIEWS_QUAD_SIGNOFF)/layout/final.v \
	  QUAD_SPEF=$(VIEWS_QUAD_SIGNOFF)/parasitics/$*.spef \
	  sta -no_splash -threads 3 -exit flow/views_lib.tcl > $(VIEWS)/work/lib_func_$*.log 2>&1 || { tail -20 $(VIEWS)/work/lib_func_$*.log; exit 1; }
	@grep '^views' $(VIEWS)/work/lib_func_$*.log

# The partition's scan views come from its routed database and sign-off
# parasitics.
$(QUAD_SCAN_LIBS): $(VIEWS)/tic_quad_scan_%.lib: $(VIEWS)/inputs.hash
	@echo "views: partition timing model scan $*"
	@LEVEL=tic_quad OUT_DIR=$(QUAD) FLOW_DIR=flow VIEWS_DIR=$(VIEWS) STEP=partition MODE=scan CORNER=$* \
	  SPEF=$(VIEWS_QUAD_SIGNOFF)/parasitics/$*.spef \
	  $(OPENROAD) flow/views_lib.tcl > $(VIEWS)/work/quad_scan_$*.log 2>&1 || { tail -20 $(VIEWS)/work/quad_scan_$*.log; exit 1; }
	@grep '^views' $(VIEWS)/work/quad_scan_$*.log

$(SCAN_LIBS): $(VIEWS)/tic_top_scan_%.lib: $(VIEWS)/work/slews_%.txt
	@echo "views: timing model scan $*"
	@$(VIEWS_ENV) STEP=model MODE=scan CORNER=$* SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef \
	  NETLIST=$(VIEWS_SIGNOFF)/layout/final.v QUAD_NETLIST=$(VIEWS_QUAD_SIGNOFF)/layout/final.v \
	  QUAD_SPEF=$(VIEWS_QUAD_SIGNOFF)/parasitics/$*.spef \
	  sta -no_splash -threads 3 -exit flow/views_lib.tcl > $(VIEWS)/work/lib_scan_$*.log 2>&1 || { tail -20 $(VIEWS)/work/lib_scan_$*.log; exit 1; }
	@grep '^views' $(VIEWS)/work/lib_scan_$*.log

# copies
$(VIEW_COPIES): $(VIEWS)/inputs.hash
	@case $(@F) in \
	  tic_top.gds) source=$(VIEWS_TOP)/9_final.gds ;; \
	  tic_top.v) source=$(VIEWS_TOP)/9_final.v ;; \
	  tic_top.func.sdc | tic_top.scan.sdc) source=constraints/$(@F) ;; \
	  tic_top_*.spef) source=$(VIEWS_SIGNOFF)/parasitics/$(patsubst tic_top_%,%,$(@F)) ;; \
	  tic_quad.v) source=$(QUAD)/9_final.v ;; \
	  tic_quad_*.spef) source=$(VIEWS_QUAD_SIGNOFF)/parasitics/$(patsubst tic_quad_%,%,$(@F)) ;; \
	  *) source=$(QUAD)/$(@F) ;; \
	esac; \
	cp $$source $@

# Each file with its size and hash, the commit of the scripts and the
# sign-off runs. VIEWS_RUN names the run where it has a name. Untracked files
# are not counted as changes, since the flow reads only tracked ones and
# OpenROAD's incremental global route can leave a congestion report under a
# garbled name in the working folder (run F12's functional ECO). Nor are the
# records under runs/, which sign-off's --record writes before the views are
# built in make signoff.
$(VIEWS)/manifest.json: $(VIEW_FILES)
	@commit=$$(git rev-parse HEAD) || { echo "views: no git commit"; exit 1; }; \
	changes=$$(git --no-optional-locks status --porcelain --untracked-files=no -- . ':!runs') || { echo "views: no git status"; exit 1; }; \
	files=$$(for file in $(sort $(VIEW_FILES)); do \
	  jq -n --arg name $$(basename $$file) --argjson bytes $$(stat -c %s $$file) --arg sha256 $$(sha256sum $$file | cut -d ' ' -f 1) \
	    '{name: $$name, bytes: $$bytes, sha256: $$sha256}'; \
	done | jq -s .); \
	run() { jq --arg path $$1 --arg sha256 $$(sha256sum $$1 | cut -d ' ' -f 1) --arg run "$(VIEWS_RUN)" \
	  '{report: $$path, report_sha256: $$sha256, run: (if $$run == "" then null else $$run end), verdict: .verdict, signoff_version: .version}' $$1; }; \
	jq -n --arg commit $$commit --argjson dirty $$([ -n "$$changes" ] && echo true || echo false) \
	  --arg database $(VIEWS_TOP)/9_final.odb --arg database_sha256 $$(sha256sum $(VIEWS_TOP)/9_final.odb | cut -d ' ' -f 1) \
	  --argjson top "$$(run $(VIEWS_SIGNOFF)/report.json)" --argjson quad "$$(run $(VIEWS_QUAD_SIGNOFF)/report.json)" \
	  --argjson files "$$files" \
	  '{generator: "make views (flow/views.mk)", commit: $$commit, dirty: $$dirty, database: $$database, database_sha256: $$database_sha256, signoff: {tic_top: $$top, tic_quad: $$quad}, files: $$files}' > $@
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS), manifest written"

# the top's timing models against flat timing, and the check's failure on a damaged model
model-check:
	bash scripts/model_check.sh

model-check-selftest:
	bash scripts/model_check.sh --selftest
