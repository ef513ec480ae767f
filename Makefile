SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

include flow/config.mk

export TMPDIR := /tmp

LANE := rre_lane
TOP := rre_top
LANE_DIR := build/$(LANE)
TOP_DIR := build/$(TOP)
CORNERS := SS TT FF

RTL_FILES_$(LANE) ?= $(shell python3 flow/rtl_files.py $(LANE))
RTL_FILES_$(TOP) ?= $(shell python3 flow/rtl_files.py $(TOP))
BLACK_BOXES_$(LANE) :=
BLACK_BOXES_$(TOP) := $(LANE)
LANE_SDC ?= constraints/$(LANE).sdc constraints/$(LANE)_scan.sdc
RUNS_TABLE ?= runs/runs.csv

SYNTH_VARS := SYNTH_LIBS SYNTH_CLOCK_PS SYNTH_FLOP SYNTH_FLOP_LIB SYNTH_TIE_HIGH SYNTH_TIE_LOW \
  SYNTH_BUFFER ABC_DRIVER ABC_LOAD_FF DONT_USE MACRO_LIBS
FLOORPLAN_VARS := CELL_LEFS MACRO_LEFS SCAN_ENABLE_PORT SYNTH_TIE_LOW CORE_UTILIZATION CORE_MARGIN MACRO_HALO \
  MIN_ROW_WIDTH TAP_CELL TAP_DISTANCE CLOCK_PORT PIN_LAYER
PLACE_VARS := LIBS_SS MACRO_LIBS DONT_USE SYNTH_TIE_LOW SYNTH_TIE_HIGH PLACE_DENSITY SLVT_MAX_SHARE
IR_VARS := LIBS_TT MACRO_LIBS IR_LOGIC_MW IR_MACRO_MW IR_POWER_SCALE IR_LIMIT_PCT
SCAN_VARS := LIBS_SS MACRO_LIBS DONT_USE SYNTH_BUFFER SCAN_ENABLE_PORT SCAN_MAX_LENGTH SCAN_SYNC_FIRST_STAGE
CTS_VARS := LIBS_SS LIBS_FF MACRO_LIBS DONT_USE SCAN_ENABLE_PORT CTS_GATE CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER \
  CTS_ARGS CTS_BALANCE_PS CTS_MEMORY_BUFFER \
  CTS_MAX_INSERTION_PS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS MAX_BUFFER_PERCENT
GRT_VARS := LIBS_SS LIBS_FF MACRO_LIBS DONT_USE SCAN_ENABLE_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_LAYER ROUTING_ADJUSTMENTS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS MAX_BUFFER_PERCENT \
  GRT_WNS_LIMIT_PS GRT_SLEW_MARGIN GRT_HOLD_FLOOR_PS SLEW_LIMIT_PS CLOCK_SINK_SLEW_PS CTS_MEMORY_BUFFER ECO_BUFFER
ROUTE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_THREADS
ECO_VARS := LIBS_SS LIBS_FF MACRO_LIBS DONT_USE SCAN_ENABLE_PORT RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENTS \
  MIN_CLOCK_LAYER ROUTE_THREADS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_CELLS MAX_BUFFER_PERCENT ECO_BUFFER SLEW_LIMIT_PS \
  CLOCK_SINK_SLEW_PS CTS_MEMORY_BUFFER
TOUCH_VARS := LIBS_SS LIBS_FF MACRO_LIBS DONT_USE SCAN_ENABLE_PORT RCX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  ROUTING_ADJUSTMENTS MIN_CLOCK_LAYER ROUTE_THREADS SETUP_MARGIN_PS HOLD_CELLS TOUCH_HOLD_MARGIN_PS TOUCH_CELL_SS_PS TOUCH_NEIGHBOUR_UM
FINAL_VARS := LIBS_SS LIBS_FF MACRO_LIBS SCAN_ENABLE_PORT FILL_CELLS RCX_RULES

settings = $(foreach name,$(1),$(name)=$($(name)))

# stamp TARGET, input files, settings
stamp = python3 flow/stamp.py $(1) $(2) --settings "$(3)"

# run_stage LEVEL, STAGE, metrics file, command
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@start=$$(date +%s); status=0; \
	{ $(4); } 2>&1 | tee build/$(1)/logs/$(2).log || status=$$?; \
	python3 flow/record_run.py --level $(1) --stage $(2) --status $$status \
	  --seconds $$(( $$(date +%s) - start )) --metrics $(3) --table $(RUNS_TABLE); \
	exit $$status
endef

.PHONY: synth floorplan place views ir model bench ci images signoff handoff FORCE
.PHONY: lane-synth lane-floorplan lane-place lane-views lane-ir top-synth
.PHONY: lane-scan lane-cts lane-grt lane-route lane-eco lane-touch lane-final

synth: lane-synth top-synth
floorplan: lane-floorplan
place: lane-place
views: lane-views
ir: lane-ir

lane-synth: $(LANE_DIR)/1_synth.v
top-synth: $(TOP_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
images: runs/$(LANE)_place.png runs/$(LANE)_route.png
lane-views: $(LANE_DIR)/views/$(LANE).lef $(foreach corner,$(CORNERS),$(LANE_DIR)/views/$(LANE)_$(corner).lib)
lane-ir: $(LANE_DIR)/reports/ir.json
lane-scan: $(LANE_DIR)/3_scan.odb
lane-cts: $(LANE_DIR)/4_cts.odb
lane-grt: $(LANE_DIR)/5_1_grt.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-eco: $(LANE_DIR)/5_2_eco.odb
lane-touch: $(LANE_DIR)/5_3_touch.odb
lane-final: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds

# synthesis, both levels
build/%/stamps/synth: FORCE
	@$(call stamp,$@,$(RTL_FILES_$*) flow/synth.tcl,$(call settings,$(SYNTH_VARS)) $(BLACK_BOXES_$*))

build/%/1_synth.v: build/%/stamps/synth
	$(call run_stage,$*,synth,build/$*/reports/synth_stat.json,\
	  LEVEL=$* LEVEL_DIR=build/$* RTL_FILES="$(RTL_FILES_$*)" BLACK_BOXES="$(BLACK_BOXES_$*)" \
	  yosys -c flow/synth.tcl -l build/$*/logs/synth.yosys.log -q)

# lane floorplan: scan flops, macros, taps, grid and pins
$(LANE_DIR)/stamps/floorplan: $(LANE_DIR)/1_synth.v FORCE
	@$(call stamp,$@,$< flow/lane/floorplan.py flow/lane/pdn.tcl flow/scan_replace.py,$(call settings,$(FLOORPLAN_VARS)))

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/stamps/floorplan
	$(call run_stage,$(LANE),floorplan,$(LANE_DIR)/reports/2_floorplan.json,\
	  LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) openroad -python -no_splash -exit flow/lane/floorplan.py)

# lane placement and its timing at the slow corner
$(LANE_DIR)/stamps/place: $(LANE_DIR)/2_floorplan.odb FORCE
	@$(call stamp,$@,$< $(LANE_SDC) flow/lane/place.tcl flow/liberty.tcl,$(call settings,$(PLACE_VARS)))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/stamps/place
	$(call run_stage,$(LANE),place,$(LANE_DIR)/reports/3_place.json,\
	  LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SDC)" RRE_MODE=func CORNER=SS \
	  openroad -no_splash -exit flow/lane/place.tcl)

$(LANE_DIR)/stamps/image: $(LANE_DIR)/3_place.odb FORCE
	@$(call stamp,$@,$< flow/lane/image.tcl)

$(LANE_DIR)/stamps/image_route: $(LANE_DIR)/6_final.odb FORCE
	@$(call stamp,$@,$< flow/lane/image.tcl)

# pictures for runs/, cut to a small palette image (ImageMagick)
runs/$(LANE)_place.png: $(LANE_DIR)/stamps/image
	IMAGE_DB=$(LANE_DIR)/3_place.odb IMAGE_ROUTED=0 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lane/image.tcl > $(LANE_DIR)/logs/image.log 2>&1
	convert $@ -resize 400x400 -colors 48 $@

runs/$(LANE)_route.png: $(LANE_DIR)/stamps/image_route
	IMAGE_DB=$(LANE_DIR)/6_final.odb IMAGE_ROUTED=1 IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lane/image.tcl > $(LANE_DIR)/logs/image_route.log 2>&1
	convert $@ -resize 400x400 -colors 48 $@

# lane scan chains, clock tree, routing and fill
LANE_STAGE_ENV = LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SDC)" RRE_MODE=func
LANE_COMMON := flow/lane/common.tcl $(LANE_SDC)

$(LANE_DIR)/stamps/scan: $(LANE_DIR)/3_place.odb FORCE
	@$(call stamp,$@,$< $(LANE_COMMON) flow/lane/scan.py flow/scan_stitch.py flow/lane/scan_repair.tcl,\
	  $(call settings,$(SCAN_VARS)))

$(LANE_DIR)/3_scan.odb: $(LANE_DIR)/stamps/scan
	$(call run_stage,$(LANE),scan,$(LANE_DIR)/reports/3_scan.json,\
	  $(LANE_STAGE_ENV) openroad -python -no_splash -exit flow/lane/scan.py)

$(LANE_DIR)/stamps/cts: $(LANE_DIR)/3_scan.odb FORCE
	@$(call stamp,$@,$< $(LANE_COMMON) flow/lane/cts.tcl,$(call settings,$(CTS_VARS)))

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/stamps/cts
	$(call run_stage,$(LANE),cts,$(LANE_DIR)/reports/4_cts.json,\
	  $(LANE_STAGE_ENV) openroad -no_splash -exit flow/lane/cts.tcl)

$(LANE_DIR)/stamps/grt: $(LANE_DIR)/4_cts.odb FORCE
	@$(call stamp,$@,$< $(LANE_COMMON) flow/lane/repair.tcl flow/lane/global_route.tcl,$(call settings,$(GRT_VARS)))

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/stamps/grt
	$(call run_stage,$(LANE),grt,$(LANE_DIR)/reports/5_1_grt.json,\
	  $(LANE_STAGE_ENV) openroad -no_splash -exit flow/lane/global_route.tcl)

$(LANE_DIR)/stamps/route: $(LANE_DIR)/5_1_grt.odb FORCE
	@$(call stamp,$@,$< flow/lane/detail_route.tcl,$(call settings,$(ROUTE_VARS)))

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/stamps/route
	$(call run_stage,$(LANE),route,$(LANE_DIR)/reports/5_route.json,\
	  $(LANE_STAGE_ENV) openroad -no_splash -exit flow/lane/detail_route.tcl)

# timing and slew repair on the routed database, from its extracted wires
$(LANE_DIR)/stamps/eco: $(LANE_DIR)/5_route.odb FORCE
	@$(call stamp,$@,$< $(LANE_COMMON) flow/lane/repair.tcl flow/lane/extract.tcl flow/lane/eco.tcl,$(call settings,$(ECO_VARS)))

$(LANE_DIR)/5_2_eco.odb: $(LANE_DIR)/stamps/eco
	$(call run_stage,$(LANE),eco,$(LANE_DIR)/reports/5_2_eco.json,\
	  mkdir -p $(LANE_DIR)/objects && \
	  EXTRACT_DB=$(LANE_DIR)/5_route.odb EXTRACT_SPEF=$(LANE_DIR)/objects/5_route.spef $(LANE_STAGE_ENV) \
	  openroad -no_splash -exit flow/lane/extract.tcl && \
	  $(LANE_STAGE_ENV) openroad -no_splash -exit flow/lane/eco.tcl)

# delay cells for the hold misses that the repair's own route leaves, and a
# route of their nets alone
$(LANE_DIR)/stamps/touch: $(LANE_DIR)/5_2_eco.odb FORCE
	@$(call stamp,$@,$< $(LANE_COMMON) flow/lane/extract.tcl flow/lane/touch.tcl,$(call settings,$(TOUCH_VARS)))

$(LANE_DIR)/5_3_touch.odb: $(LANE_DIR)/stamps/touch
	$(call run_stage,$(LANE),touch,$(LANE_DIR)/reports/5_3_touch.json,\
	  mkdir -p $(LANE_DIR)/objects && \
	  EXTRACT_DB=$(LANE_DIR)/5_2_eco.odb EXTRACT_SPEF=$(LANE_DIR)/objects/5_2_eco.spef $(LANE_STAGE_ENV) \
	  openroad -no_splash -exit flow/lane/extract.tcl && \
	  $(LANE_STAGE_ENV) openroad -no_splash -exit flow/lane/touch.tcl)

$(LANE_DIR)/stamps/final: $(LANE_DIR)/5_3_touch.odb FORCE
	@$(call stamp,$@,$< $(LANE_COMMON) flow/lane/final.tcl,$(call settings,$(FINAL_VARS)))

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/stamps/final
	$(call run_stage,$(LANE),final,$(LANE_DIR)/reports/6_final.json,\
	  $(LANE_STAGE_ENV) openroad -no_splash -exit flow/lane/final.tcl)

# The layer technology is a run-time copy whose LEF paths count from the
# DEF's folder, since KLayout drops the vias of LEFs it cannot find.
$(LANE_DIR)/stamps/gds: $(LANE_DIR)/6_final.odb FORCE
	@$(call stamp,$@,$(LANE_DIR)/6_final.def,$(call settings,KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY))

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/stamps/gds
	$(call run_stage,$(LANE),gds,none,\
	  mkdir -p $(LANE_DIR)/objects && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(LANE_DIR)/objects/klayout.lyt --reference-dir $(LANE_DIR) \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) && \
	  GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(LANE) \
	    -rd tech_file=$(LANE_DIR)/objects/klayout.lyt -rd layer_map= -rd seal_file= \
	    -rd in_def=$(LANE_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)

# lane views for the top: for each corner, the view's constraints in a session
# of their own, then one view for each input transition in a session of its
# own, merged into tables over the transition, with a max_transition on
# every data input that the top's slew repair then keeps
export VIEW_SLEWS_PS := 10 40 80 160 320
export VIEW_PIN_SLEW_PS := 80

$(LANE_DIR)/stamps/views_%: $(LANE_DIR)/6_final.odb FORCE
	@$(call stamp,$@,$< $(LANE_DIR)/6_final.spef $(LANE_SDC) flow/lane/view_sdc.tcl flow/lane/timing_model.tcl \
	  flow/lane/view_merge.py flow/liberty.tcl,$(call settings,LIBS_$* MACRO_LIBS CLOCK_PORT VIEW_SLEWS_PS VIEW_PIN_SLEW_PS))

$(LANE_DIR)/views/$(LANE)_%.lib: $(LANE_DIR)/stamps/views_%
	@mkdir -p $(@D)
	$(call run_stage,$(LANE),views_$*,none,\
	  LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SDC)" RRE_MODE=func CORNER=$* \
	  openroad -no_splash -exit flow/lane/view_sdc.tcl && \
	  for slew in $(VIEW_SLEWS_PS); do \
	    LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) CORNER=$* VIEW_SLEW_PS=$$slew \
	    openroad -no_splash -exit flow/lane/timing_model.tcl || exit 1; \
	  done && \
	  python3 flow/lane/view_merge.py --clock $(CLOCK_PORT) --limit $(VIEW_PIN_SLEW_PS) --slews $(VIEW_SLEWS_PS) \
	    --inputs $(foreach slew,$(VIEW_SLEWS_PS),$(LANE_DIR)/views/$(LANE)_$*_slew$(slew).lib) --output $@)

# fault: the merge is given one view twice, as if written at two input
# transitions, and must stop, since no constraint then depends on them
.PHONY: view-merge-fault
view-merge-fault: $(LANE_DIR)/views/$(LANE)_SS.lib
	@mkdir -p build/checks/faults/view_merge
	@python3 flow/lane/view_merge.py --clock $(CLOCK_PORT) --limit 40 --slews 10 40 \
	  --inputs $(LANE_DIR)/views/$(LANE)_SS_slew10.lib $(LANE_DIR)/views/$(LANE)_SS_slew10.lib \
	  --output build/checks/faults/view_merge/$(LANE)_SS.lib > build/checks/faults/view_merge/judge.log 2>&1 \
	  || echo "check exit $$?" >> build/checks/faults/view_merge/judge.log
	@cat build/checks/faults/view_merge/judge.log
	@grep -q "^check exit [1-9]" build/checks/faults/view_merge/judge.log || { echo "$@: FAIL the merge passed on a bad input"; exit 1; }
	@grep -q "no constraint differs" build/checks/faults/view_merge/judge.log || { echo "$@: FAIL the merge did not name the fault"; exit 1; }
	@echo "$@: PASS the merge stopped on one view given twice"

$(LANE_DIR)/stamps/abstract: $(LANE_DIR)/6_final.odb FORCE
	@$(call stamp,$@,$< flow/lane/abstract.tcl)

$(LANE_DIR)/views/$(LANE).lef: $(LANE_DIR)/stamps/abstract
	@mkdir -p $(@D)
	LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) openroad -no_splash -exit flow/lane/abstract.tcl \
	  > $(LANE_DIR)/logs/abstract.log 2>&1

# survey of the lane's clock arrivals on global-route parasitics (passes or
# fails nothing); SURVEY_DATABASE defaults to the database after the tree
SURVEY_DATABASE ?= $(LANE_DIR)/4_cts.odb
.PHONY: lane-clock-survey
lane-clock-survey:
	@mkdir -p $(LANE_DIR)/reports
	LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SDC)" RRE_MODE=func THREADS=2 \
	  SURVEY_DATABASE=$(SURVEY_DATABASE) SURVEY_OUT=$(LANE_DIR)/reports/clock_survey.csv \
	  openroad -no_splash -exit scripts/lane_clock_survey.tcl > $(LANE_DIR)/reports/clock_survey.log 2>&1 \
	  || { tail -5 $(LANE_DIR)/reports/clock_survey.log; exit 1; }
	@grep "^lane-clock-survey" $(LANE_DIR)/reports/clock_survey.log

# trial static IR drop on the placed lane
$(LANE_DIR)/stamps/ir: $(LANE_DIR)/3_place.odb FORCE
	@$(call stamp,$@,$< flow/lane/ir.tcl flow/liberty.tcl,$(call settings,$(IR_VARS)))

$(LANE_DIR)/reports/ir.json: $(LANE_DIR)/stamps/ir
	$(call run_stage,$(LANE),ir,$@,\
	  LEVEL=$(LANE) LEVEL_DIR=$(LANE_DIR) SDC_FILES="$(LANE_SDC)" RRE_MODE=func CORNER=TT \
	  openroad -no_splash -exit flow/lane/ir.tcl)

# the top's physical flow; its views and hand-off come from the ECO's final database
TOP_VIEW_SOURCE := build/$(TOP)_eco
include flow/top/top.mk

# the top's ECO on its routed database
include eco/eco.mk

# own checks across the hierarchy
-include scripts/sim.mk
-include scripts/checks.mk

model:
	$(MAKE) -C model

bench: eco-src
	signoff run signoff/$(TOP)_eco.toml --only design,bench --out build/signoff_runs/bench

# The full sign-off: every level to GDS, the command at both levels and the
# project's own checks. The lane's sign-off runs in the background beside the
# top's flow, from the moment the lane's GDS and views stand; the top's runs
# once its GDS stands. Both record their figures in runs/signoff.csv. A
# failure is counted and the rest still runs, so that one run lists every
# miss. The command exits 0 when all that fails stands in signoff/pending.
OWN_CHECKS := scan-shift four-state flat-timing flat-clock ir-maps targets eco-wires
SIGNOFF_DIR := build/signoff_runs
SIGNOFF_LANE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 10

signoff:
	@mkdir -p $(SIGNOFF_DIR); failed=""; rm -f $(SIGNOFF_DIR)/$(LANE).rc; \
	if $(MAKE) lane-views $(LANE_DIR)/6_final.gds; then \
	  { signoff run signoff/$(LANE).toml --record -j $(SIGNOFF_LANE_JOBS) --out $(SIGNOFF_DIR)/$(LANE) \
	      > $(SIGNOFF_DIR)/$(LANE).log 2>&1; echo $$? > $(SIGNOFF_DIR)/$(LANE).rc; } & \
	else \
	  failed="$$failed $(LANE)-flow"; echo 1 > $(SIGNOFF_DIR)/$(LANE).rc; \
	fi; \
	$(MAKE) top-gds eco-gds || failed="$$failed $(TOP)-flow"; \
	wait; tail -n 3 $(SIGNOFF_DIR)/$(LANE).log || true; \
	[ "$$(cat $(SIGNOFF_DIR)/$(LANE).rc)" = 0 ] || failed="$$failed $(LANE)"; \
	if [ -z "$$(echo $$failed | grep -o flow)" ]; then \
	  signoff run signoff/$(TOP)_eco.toml --record -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_DIR)/$(TOP) || failed="$$failed $(TOP)"; \
	else \
	  failed="$$failed $(TOP)"; \
	fi; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

# hand-off views of both levels, gathered from the build, and the static
# drop maps of every lane placement from the own check
HANDOFF_DIR := build/handoff
HANDOFF_FILES := $(LANE_DIR)/6_final.gds $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef \
  $(LANE_DIR)/views/$(LANE).lef $(foreach corner,$(CORNERS),$(LANE_DIR)/views/$(LANE)_$(corner).lib) \
  $(LANE_DIR)/views/$(LANE)_SS.sdc \
  $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef \
  $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
  $(TOP_VIEWS)/$(TOP)_SS.sdc

handoff: lane-views $(LANE_DIR)/6_final.gds eco-gds top-views
	$(MAKE) ir-maps
	@mkdir -p $(HANDOFF_DIR)/$(LANE) $(HANDOFF_DIR)/$(TOP)/ir_maps
	cp $(filter $(LANE_DIR)/%,$(HANDOFF_FILES)) $(HANDOFF_DIR)/$(LANE)/
	cp $(filter $(ECO_DIR)/%,$(HANDOFF_FILES)) $(HANDOFF_DIR)/$(TOP)/
	cp $(CHECK_IR_DIR)/maps/*.png $(CHECKS_DIR)/ir_maps.json $(HANDOFF_DIR)/$(TOP)/ir_maps/
	cp constraints/*.sdc $(HANDOFF_DIR)/

# continuous integration: function at both levels (the top as delivered, with its ECO, and the
# frozen top's bench), the lane through placement, early sign-off of both levels' constraints,
# and the floorplan and scan targets
ci:
	signoff run signoff/$(LANE).toml --only lock,design,bench,mutants,coverage --out build/signoff_runs/ci_$(LANE)
	$(MAKE) eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff_runs/ci_$(TOP)
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff_runs/ci_$(TOP)_frozen
	$(MAKE) lane-place top-synth eco-synth
	signoff run signoff/$(LANE).toml --early $(LANE_DIR)/3_place.odb --out build/signoff_runs/ci_$(LANE)_early
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/1_synth.v --out build/signoff_runs/ci_$(TOP)_early
	signoff run signoff/$(TOP)_eco.toml --early $(ECO_DIR)/1_synth.v --out build/signoff_runs/ci_$(TOP)_eco_early
	openroad -python -no_splash -exit scripts/check_targets.py $(LANE_DIR)/3_place.odb flow/config.mk
