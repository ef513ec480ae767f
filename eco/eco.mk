# The top's ECO. The frozen sources stay as they are, so that make rebuilds
# the top's database from them. The patches in eco/ go into a copy of rtl/,
# tb/ and designs/, whose synthesis is what sign-off proves the ECO's final
# netlist equal to, and eco/bist_status.tcl puts the same change into the
# routed top before fill. eco/route.tcl routes the new gates' nets alone,
# and the touch-up, fill, extraction and GDS run in the top's own scripts,
# each in the ECO's folder.
ECO_PATCHES := eco/bist_status.patch
ECO_SRC := build/eco_src
ECO_DIR := build/$(TOP)_eco
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES_$(TOP)))
ECO_DESIGN := $(ECO_DIR)/$(TOP).json
ECO_START_DB := $(TOP_DIR)/5_5_retouch.odb
ECO_ROUTE_VARS := LIBS_SS LIBS_FF MACRO_LIBS TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER \
  TOP_ROUTING_ADJUSTMENTS TOP_ROUTE_THREADS ECO_ROUTE_END_ITER
ECO_ENV := $(TOP_ENV) LEVEL_DIR=$(ECO_DIR)

.PHONY: eco eco-src eco-synth eco-route eco-touch eco-final eco-gds
eco: eco-gds
eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_DIR)/1_synth.v
eco-route: $(ECO_DIR)/5_4_patch.odb
eco-touch: $(ECO_DIR)/5_5_retouch.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

# patched copy of the sources
$(ECO_DIR)/stamps/src: FORCE
	@$(call stamp,$@,$(ECO_PATCHES) eco/design.py $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh)) designs/$(TOP).json)

$(ECO_DESIGN): $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py --source $(ECO_SRC) $(ECO_SRC)/designs/$(TOP).json > $@.new && mv $@.new $@

# synthesis of the patched RTL
$(ECO_DIR)/stamps/synth: $(ECO_DESIGN) FORCE
	@$(call stamp,$@,$(ECO_RTL_FILES) flow/synth.tcl,$(call settings,$(SYNTH_VARS)) $(BLACK_BOXES_$(TOP)))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	$(call run_stage,$(TOP)_eco,synth,$(ECO_DIR)/reports/synth_stat.json,\
	  LEVEL=$(TOP) LEVEL_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" BLACK_BOXES="$(BLACK_BOXES_$(TOP))" \
	  yosys -c flow/synth.tcl -l $(ECO_DIR)/logs/synth.yosys.log -q)

# The gates on the routed top, then the route of their nets alone
# (eco/route.tcl): every other net keeps the frozen top's wires, and a stop
# stops the stage. The route ends after iteration ECO_ROUTE_END_ITER; the
# frozen top's own violations, which lie between other nets and the
# supplies, stay whatever the count.
export ECO_ROUTE_END_ITER := 10
$(ECO_DIR)/stamps/route: $(ECO_START_DB) FORCE
	@$(call stamp,$@,$< eco/bist_status.tcl eco/route.tcl eco/wires.tcl flow/lane/common.tcl flow/top/common.tcl,\
	  $(call settings,$(ECO_ROUTE_VARS)))

$(ECO_DIR)/5_4_patch.odb: $(ECO_DIR)/stamps/route
	$(call run_stage,$(TOP)_eco,route,$(ECO_DIR)/reports/5_4_patch.json,\
	  mkdir -p $(ECO_DIR)/objects && rm -f $@ && \
	  $(ECO_ENV) ECO_START_DB=$(ECO_START_DB) openroad -no_splash -exit eco/bist_status.tcl && \
	  $(ECO_ENV) openroad -no_splash -exit eco/route.tcl && test -f $@)

# The threshold-voltage touch-up on the ECO's routed and extracted wires, as
# after the top's patch: the new gates' loads on the address registers and
# the gate in front of each record bit left one record bit at -31.6 ps of
# setup at SS in the final stage without it. Its script runs unchanged in a
# folder of its own, where the ECO's database stands under the name that it
# reads.
ECO_TOUCH_DIR := $(ECO_DIR)/touch
$(ECO_DIR)/stamps/touch: $(ECO_DIR)/5_4_patch.odb FORCE
	@$(call stamp,$@,$< $(LANE_VIEWS)/$(LANE)_SS.lib $(LANE_VIEWS)/$(LANE)_FF.lib $(TOP_SDC) flow/lane/common.tcl \
	  flow/lane/extract.tcl flow/top/common.tcl flow/top/touch.tcl,$(call settings,$(TOP_TOUCH_VARS)))

$(ECO_DIR)/5_5_retouch.odb: $(ECO_DIR)/stamps/touch
	$(call run_stage,$(TOP)_eco,touch,$(ECO_TOUCH_DIR)/reports/5_3_touch.json,\
	  rm -rf $(ECO_TOUCH_DIR) $@ && mkdir -p $(ECO_TOUCH_DIR)/objects $(ECO_TOUCH_DIR)/reports && \
	  ln -s ../5_4_patch.odb $(ECO_TOUCH_DIR)/5_2_eco.odb && \
	  EXTRACT_DB=$(ECO_DIR)/5_4_patch.odb EXTRACT_SPEF=$(ECO_TOUCH_DIR)/objects/5_2_eco.spef \
	  $(TOP_ENV) openroad -no_splash -exit flow/lane/extract.tcl && \
	  $(TOP_ENV) LEVEL_DIR=$(ECO_TOUCH_DIR) openroad -no_splash -exit flow/top/touch.tcl && \
	  mv $(ECO_TOUCH_DIR)/5_3_touch.odb $@ && cp $(ECO_TOUCH_DIR)/reports/5_3_touch.json $(ECO_DIR)/reports/5_5_retouch.json)

# fill, extraction and timing
$(ECO_DIR)/stamps/final: $(ECO_DIR)/5_5_retouch.odb FORCE
	@$(call stamp,$@,$< $(LANE_VIEWS)/$(LANE)_SS.lib $(LANE_VIEWS)/$(LANE)_FF.lib $(TOP_SDC) flow/lane/common.tcl \
	  flow/top/common.tcl flow/top/final.tcl flow/top/clock_report.tcl,$(call settings,$(TOP_FINAL_VARS)))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/final
	$(call run_stage,$(TOP)_eco,final,$(ECO_DIR)/reports/6_final.json,\
	  $(ECO_ENV) openroad -no_splash -exit flow/top/final.tcl && \
	  $(ECO_ENV) STAGE=6_final CORNER=SS openroad -no_splash -exit flow/top/clock_report.tcl && \
	  $(ECO_ENV) STAGE=6_final CORNER=FF openroad -no_splash -exit flow/top/clock_report.tcl)

$(ECO_DIR)/stamps/gds: $(ECO_DIR)/6_final.odb $(TOP_LANE_GDS) FORCE
	@$(call stamp,$@,$(ECO_DIR)/6_final.def $(LANE_VIEWS)/$(LANE).lef $(TOP_LANE_GDS),\
	  $(call settings,KLAYOUT_TECH CELL_GDS TOP_GDS_ALLOW_EMPTY))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/gds
	$(call run_stage,$(TOP)_eco,gds,none,\
	  mkdir -p $(ECO_DIR)/objects && \
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(ECO_DIR)/objects/klayout.lyt --reference-dir $(ECO_DIR) \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(LANE_VIEWS)/$(LANE).lef && \
	  GDS_ALLOW_EMPTY="$(TOP_GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(TOP) \
	    -rd tech_file=$(ECO_DIR)/objects/klayout.lyt -rd layer_map= -rd seal_file= \
	    -rd in_def=$(ECO_DIR)/6_final.def -rd in_files="$(CELL_GDS) $(TOP_LANE_GDS)" -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py)

# the own checks judge the top as delivered
CHECK_TOP_DB ?= $(ECO_DIR)/6_final.odb
CHECK_TOP_NETLIST ?= $(ECO_DIR)/6_final.v
CHECK_TOP_SPEF ?= $(ECO_DIR)/6_final.spef
SIM_TOP_NETLIST ?= $(ECO_DIR)/6_final.v

# Own check: the wires of every net that the ECO does not change are the
# frozen top's (eco/check_wires.tcl), on the final databases; and its fault,
# the root net of the register clock tree without wires.
ECO_WIRES_DIR = $(CHECKS_DIR)/eco_wires
ECO_WIRES_ENV = FROZEN_DB=$(TOP_DIR)/6_final.odb ECO_PREFIX=eco_bist_status_
.PHONY: eco-wires eco-wires-fault
eco-wires:
	$(call need,$(ECO_DIR)/6_final.odb $(TOP_DIR)/6_final.odb,$@)
	@mkdir -p $(ECO_WIRES_DIR)
	@$(ECO_WIRES_ENV) ECO_DB=$(ECO_DIR)/6_final.odb timeout 1800 openroad -no_splash -exit eco/check_wires.tcl \
	  > $(ECO_WIRES_DIR)/check.log 2>&1; status=$$?; \
	grep "^check_wires" $(ECO_WIRES_DIR)/check.log; \
	if [ $$status -ne 0 ] || ! grep -q "^check_wires: PASS" $(ECO_WIRES_DIR)/check.log; then \
	  tail -3 $(ECO_WIRES_DIR)/check.log; echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS"

eco-wires-fault:
	$(call need,$(ECO_DIR)/6_final.odb $(TOP_DIR)/6_final.odb,$@)
	@mkdir -p $(CHECK_FAULT_DIR)/eco_wires
	ECO_DB=$(ECO_DIR)/6_final.odb FAULT_DB=$(CHECK_FAULT_DIR)/eco_wires/6_final.odb \
	  openroad -no_splash -exit eco/faults/cut_wire.tcl > $(CHECK_FAULT_DIR)/eco_wires/fault.log 2>&1 \
	  || { tail -3 $(CHECK_FAULT_DIR)/eco_wires/fault.log; exit 1; }
	$(ECO_WIRES_ENV) ECO_DB=$(CHECK_FAULT_DIR)/eco_wires/6_final.odb timeout 1800 openroad -no_splash -exit \
	  eco/check_wires.tcl > $(CHECK_FAULT_DIR)/eco_wires/judge.log 2>&1 || echo "check exit $$?" >> $(CHECK_FAULT_DIR)/eco_wires/judge.log
	@grep "^check_wires" $(CHECK_FAULT_DIR)/eco_wires/judge.log
	$(call expect_failure,$@,$(CHECK_FAULT_DIR)/eco_wires/judge.log,net clknet_0_clk_regs differs,$(ECO_WIRES_DIR)/check.log)
