CHECKS_DIR := build/checks
CHECK_DEV_DIR := $(CHECKS_DIR)/dev
CHECK_FAULT_DIR := $(CHECKS_DIR)/faults
CHECK_THREADS := 2
CHECK_MODES := func shift
CHECK_SESSIONS := $(foreach corner,SS FF,$(foreach mode,$(CHECK_MODES),$(corner)_$(mode)))

# Inputs default to the final databases. CHECK_INPUTS=dev takes the lane
# after its clock tree and the placed top instead, with parasitics estimated
# from placement, while the final databases do not exist yet. Their figures
# say nothing about sign-off.
CHECK_LANE_DB ?= $(LANE_DIR)/6_final.odb
CHECK_TOP_DB ?= $(TOP_DIR)/6_final.odb
CHECK_LANE_NETLIST ?= $(LANE_DIR)/6_final.v
CHECK_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
CHECK_LANE_SPEF ?= $(LANE_DIR)/6_final.spef
CHECK_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
CHECK_LANE_VIEWS ?= $(LANE_VIEWS)
CHECK_TOP_VSRC ?= $(TOP_DIR)
CHECK_LANE_SOURCE ?= $(LANE_DIR)/4_cts.odb
CHECK_TOP_SOURCE ?= $(TOP_DIR)/3_place.odb

ifeq ($(CHECK_INPUTS),dev)
CHECK_LANE_DB := $(CHECK_LANE_SOURCE)
CHECK_TOP_DB := $(CHECK_TOP_SOURCE)
CHECK_LANE_NETLIST := $(CHECK_DEV_DIR)/$(LANE).v
CHECK_TOP_NETLIST := $(CHECK_DEV_DIR)/$(TOP).v
CHECK_LANE_SPEF := $(CHECK_DEV_DIR)/$(LANE).spef
CHECK_TOP_SPEF := $(CHECK_DEV_DIR)/$(TOP).spef
CHECK_LABEL := dev
else
CHECK_LABEL := final
endif

CHECK_ENV := THREADS=$(CHECK_THREADS) LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  LANE_SPEF=$(CHECK_LANE_SPEF) TOP_SPEF=$(CHECK_TOP_SPEF) SDC_FILES="$(TOP_SDC)"

# The checks read the flow's files but never name them as prerequisites, so
# that make does not rebuild a stage of the flow on the way.
need = @for file in $(1); do test -s $$file || { echo "$(2): FAIL $$file is missing"; exit 1; }; done

# fault target, judge's log, text of the expected miss, log of the same check
# on the good inputs: the target passes only when the check failed on the bad
# input and named the fault, which the good inputs did not show
define expect_failure
	@test -s $(4) || { echo "$(1): FAIL $(4) is missing, so run the check on the good inputs first"; exit 1; }
	@grep -q "^check exit [1-9]" $(2) || { echo "$(1): FAIL the check passed on a bad input"; exit 1; }
	@grep -qF "$(3)" $(2) || { echo "$(1): FAIL the check did not name the fault ($(3))"; tail -5 $(2); exit 1; }
	@! grep -qF "$(3)" $(4) || { echo "$(1): FAIL the good inputs show the same miss ($(3))"; exit 1; }
	@echo "$(1): PASS the check failed on the bad input: $$(grep -m1 -F "$(3)" $(2))"
endef

.PHONY: checks checks-faults checks-dev-inputs flat-timing flat-clock ir-maps targets
.PHONY: flat-timing-fault flat-clock-fault ir-maps-fault targets-fault targets-chain-fault

checks: flat-timing flat-clock ir-maps targets
checks-faults: flat-timing-fault flat-clock-fault ir-maps-fault targets-fault targets-chain-fault

# development stand-ins, rewritten whenever their database changes
checks-dev-inputs: $(CHECK_DEV_DIR)/$(LANE).spef $(CHECK_DEV_DIR)/$(TOP).spef

$(CHECK_DEV_DIR)/$(LANE).spef: FORCE
	$(call need,$(CHECK_LANE_SOURCE),checks-dev-inputs)
	@mkdir -p $(@D)
	@test $@ -nt $(CHECK_LANE_SOURCE) && [ "$$(cat $@.source 2>/dev/null)" = $(CHECK_LANE_SOURCE) ] || { \
	  CORNER=SS THREADS=$(CHECK_THREADS) DATABASE=$(CHECK_LANE_SOURCE) NETLIST=$(CHECK_DEV_DIR)/$(LANE).v SPEF=$@.part \
	    openroad -no_splash -exit scripts/checks/dev_inputs.tcl > $(CHECK_DEV_DIR)/$(LANE).log 2>&1 \
	    || { tail -5 $(CHECK_DEV_DIR)/$(LANE).log; exit 1; }; \
	  mv $@.part $@; echo $(CHECK_LANE_SOURCE) > $@.source; }

$(CHECK_DEV_DIR)/$(TOP).spef: FORCE
	$(call need,$(CHECK_TOP_SOURCE) $(CHECK_LANE_VIEWS)/$(LANE)_SS.lib,checks-dev-inputs)
	@mkdir -p $(@D)
	@test $@ -nt $(CHECK_TOP_SOURCE) && [ "$$(cat $@.source 2>/dev/null)" = $(CHECK_TOP_SOURCE) ] || { \
	  CORNER=SS THREADS=$(CHECK_THREADS) DATABASE=$(CHECK_TOP_SOURCE) NETLIST=$(CHECK_DEV_DIR)/$(TOP).v SPEF=$@.part \
	    LANE_LIB=$(CHECK_LANE_VIEWS)/$(LANE)_SS.lib \
	    openroad -no_splash -exit scripts/checks/dev_inputs.tcl > $(CHECK_DEV_DIR)/$(TOP).log 2>&1 \
	    || { tail -5 $(CHECK_DEV_DIR)/$(TOP).log; exit 1; }; \
	  mv $@.part $@; echo $(CHECK_TOP_SOURCE) > $@.source; }

ifeq ($(CHECK_INPUTS),dev)
CHECK_FLAT_INPUTS := checks-dev-inputs
endif

# flat sessions, one corner and one mode each
$(CHECKS_DIR)/flat/%.json: FORCE $(CHECK_FLAT_INPUTS)
	$(call need,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF),flat session $*)
	@mkdir -p $(@D)
	@rm -f $@
	$(CHECK_ENV) CORNER=$(firstword $(subst _, ,$*)) RRE_MODE=$(lastword $(subst _, ,$*)) OUT_DIR=$(@D) \
	  timeout 3600 sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; echo "flat session $*: FAIL the session stopped"; exit 1; }

flat-timing: $(foreach session,$(CHECK_SESSIONS),$(CHECKS_DIR)/flat/$(session).json)
	python3 scripts/checks/flat.py timing --sessions $(CHECKS_DIR)/flat --names $(CHECK_SESSIONS) \
	  --inputs $(CHECK_LABEL) --out $(CHECKS_DIR)/flat_timing.json | tee $(CHECKS_DIR)/flat_timing.log

flat-clock: $(CHECKS_DIR)/flat/SS_func.json
	python3 scripts/checks/flat.py clock --sessions $(CHECKS_DIR)/flat --names SS_func \
	  --inputs $(CHECK_LABEL) --out $(CHECKS_DIR)/flat_clock.json | tee $(CHECKS_DIR)/flat_clock.log

# faults in the first lane copy: one register derated twenty times, and every
# clock cell derated twice
$(CHECK_FAULT_DIR)/%/SS_func.json: FORCE $(CHECK_FLAT_INPUTS)
	$(call need,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF),fault $*)
	@mkdir -p $(@D)
	@rm -f $@
	$(CHECK_ENV) CORNER=SS RRE_MODE=func OUT_DIR=$(@D) FAULT_TCL=scripts/checks/$(subst -,_,$*).tcl \
	  timeout 3600 sta -no_init -no_splash -exit scripts/checks/flat_timing.tcl > $(@D)/SS_func.log 2>&1 \
	  || { tail -5 $(@D)/SS_func.log; echo "fault $*: FAIL the faulty session stopped"; exit 1; }

# The good inputs may already miss at the faulty lane, so the fault is judged
# by how far it moves that lane's figure: the derated register costs far
# more than this margin on any database that its stage delays fit.
FLAT_FAULT_SHIFT = --good $(CHECKS_DIR)/flat_timing.json --session SS_func --lane 'lanes[0].lane' \
  --figure setup_ps --margin 500

flat-timing-fault: $(CHECK_FAULT_DIR)/lane-slow-register/SS_func.json
	python3 scripts/checks/flat.py timing --sessions $(<D) --names SS_func --inputs fault \
	  --out $(<D)/flat_timing.json > $(<D)/judge.log 2>&1 || echo "check exit $$?" >> $(<D)/judge.log
	@cat $(<D)/judge.log
	@test -s $(CHECKS_DIR)/flat_timing.json || { echo "$@: FAIL run flat-timing on the good inputs first"; exit 1; }
	@grep -q "^check exit [1-9]" $(<D)/judge.log || { echo "$@: FAIL the check passed on a bad input"; exit 1; }
	@grep -qF "lanes[0].lane setup" $(<D)/judge.log || { echo "$@: FAIL the check did not name the fault"; exit 1; }
	@! python3 scripts/checks/fault_shift.py $(FLAT_FAULT_SHIFT) --fault $(CHECKS_DIR)/flat_timing.json \
	  > $(<D)/shift_self.log 2>&1 || { echo "$@: FAIL the comparison passed the good inputs against themselves"; exit 1; }
	python3 scripts/checks/fault_shift.py $(FLAT_FAULT_SHIFT) --fault $(<D)/flat_timing.json
	@echo "$@: PASS the check failed on the bad input and the fault shows apart from the good inputs"

flat-clock-fault: $(CHECK_FAULT_DIR)/lane-clock-offset/SS_func.json
	python3 scripts/checks/flat.py clock --sessions $(<D) --names SS_func --inputs fault \
	  --out $(<D)/flat_clock.json > $(<D)/judge.log 2>&1 || echo "check exit $$?" >> $(<D)/judge.log
	@cat $(<D)/judge.log
	$(call expect_failure,$@,$(<D)/judge.log,to lanes[0].lane,$(CHECKS_DIR)/flat_clock.log)

# floorplan, threshold voltage and layer targets on both levels
CHECK_SETTINGS := flow/config.mk flow/top/top.mk

targets:
	$(call need,$(CHECK_LANE_DB) $(CHECK_TOP_DB),targets)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for database in $(CHECK_LANE_DB) $(CHECK_TOP_DB); do \
	  log=$(CHECKS_DIR)/targets_$$(basename $$(dirname $$database)).log; \
	  timeout 1800 openroad -python -no_splash -exit scripts/check_targets.py $$database $(CHECK_SETTINGS) \
	    > $$log 2>&1 || status=1; \
	  grep -v "^swig/python\|ORD-0039" $$log; \
	  grep -q "every floorplan and scan target holds" $$log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "targets: FAIL on $(CHECK_LABEL) inputs"; exit 1; fi; \
	echo "targets: PASS on $(CHECK_LABEL) inputs"

# fault: a third of the lane's logic cells swapped to SLVT
targets-fault:
	$(call need,$(CHECK_LANE_DB),$@)
	@mkdir -p $(CHECK_FAULT_DIR)/targets
	openroad -python -no_splash -exit scripts/checks/targets_fault.py $(CHECK_LANE_DB) \
	  $(CHECK_FAULT_DIR)/targets/$(LANE).odb 2>&1 | grep -v "^swig/python\|ORD-0039"
	openroad -python -no_splash -exit scripts/check_targets.py $(CHECK_FAULT_DIR)/targets/$(LANE).odb \
	  $(CHECK_SETTINGS) > $(CHECK_FAULT_DIR)/targets/judge.log 2>&1 || echo "check exit $$?" >> $(CHECK_FAULT_DIR)/targets/judge.log
	@grep -v "^swig/python\|ORD-0039" $(CHECK_FAULT_DIR)/targets/judge.log
	$(call expect_failure,$@,$(CHECK_FAULT_DIR)/targets/judge.log,logic cells are SLVT,$(CHECKS_DIR)/targets_$(LANE).log)

# fault: the lane's routed chains cut from their scan inputs
targets-chain-fault:
	$(call need,$(CHECK_LANE_DB),$@)
	@mkdir -p $(CHECK_FAULT_DIR)/targets_chain
	openroad -python -no_splash -exit scripts/checks/targets_chain_fault.py $(CHECK_LANE_DB) \
	  $(CHECK_FAULT_DIR)/targets_chain/$(LANE).odb 2>&1 | grep -v "^swig/python\|ORD-0039"
	openroad -python -no_splash -exit scripts/check_targets.py $(CHECK_FAULT_DIR)/targets_chain/$(LANE).odb \
	  $(CHECK_SETTINGS) > $(CHECK_FAULT_DIR)/targets_chain/judge.log 2>&1 || echo "check exit $$?" >> $(CHECK_FAULT_DIR)/targets_chain/judge.log
	@grep -v "^swig/python\|ORD-0039" $(CHECK_FAULT_DIR)/targets_chain/judge.log
	$(call expect_failure,$@,$(CHECK_FAULT_DIR)/targets_chain/judge.log,none of its,$(CHECKS_DIR)/targets_$(LANE).log)

# static drop of each lane placement: the lane's own solver run, the top's
# under the bump array, and their sum at every lane node
CHECK_IR_DIR := $(CHECKS_DIR)/ir
LANE_IR_ENV = CORNER=TT THREADS=$(CHECK_THREADS) DATABASE=$(CHECK_LANE_DB) POWER_SCALE=$(IR_POWER_SCALE) \
  MACRO_MW=$(IR_MACRO_MW)
TOP_IR_ENV = CORNER=TT THREADS=$(CHECK_THREADS) DATABASE=$(CHECK_TOP_DB) TOP_SPEF=$(CHECK_TOP_SPEF) \
  LANE_LIB=$(CHECK_LANE_VIEWS)/$(LANE)_TT.lib SDC_FILES="$(TOP_SDC)" RRE_MODE=func VSRC_DIR=$(CHECK_TOP_VSRC) \
  POWER_SCALE=$(TOP_POWER_SCALE) LANE_POWER=$(TOP_LANE_POWER) INPUT_ACTIVITY=$(TOP_INPUT_ACTIVITY) SUPPLY=$(TOP_SUPPLY)

$(CHECK_IR_DIR)/lane_power.json: FORCE
	$(call need,$(CHECK_LANE_DB) $(CHECK_TOP_DB),ir-maps)
	@mkdir -p $(@D)
	@rm -f $@
	$(LANE_IR_ENV) LOGIC_MW=$(IR_LOGIC_MW) OUT_DIR=$(@D) \
	  timeout 3600 openroad -no_splash -exit scripts/checks/ir_lane.tcl > $(@D)/lane.log 2>&1 \
	  || { tail -5 $(@D)/lane.log; echo "ir-maps: FAIL the lane's solver run stopped"; exit 1; }

$(CHECK_IR_DIR)/top_power.json: FORCE $(if $(filter dev,$(CHECK_INPUTS)),$(CHECK_DEV_DIR)/$(TOP).spef)
	$(call need,$(CHECK_TOP_DB) $(CHECK_TOP_SPEF) $(CHECK_LANE_VIEWS)/$(LANE)_TT.lib \
	  $(CHECK_TOP_VSRC)/VDD.vsrc $(CHECK_TOP_VSRC)/VSS.vsrc,ir-maps)
	@mkdir -p $(@D)
	@rm -f $@
	$(TOP_IR_ENV) OUT_DIR=$(@D) \
	  timeout 3600 openroad -no_splash -exit scripts/checks/ir_top.tcl > $(@D)/top.log 2>&1 \
	  || { tail -5 $(@D)/top.log; echo "ir-maps: FAIL the top's solver run stopped"; exit 1; }

ir-maps: $(CHECK_IR_DIR)/lane_power.json $(CHECK_IR_DIR)/top_power.json
	python3 scripts/checks/ir_maps.py --ir $(CHECK_IR_DIR) --maps $(CHECK_IR_DIR)/maps \
	  --inputs $(CHECK_LABEL) --out $(CHECKS_DIR)/ir_maps.json | tee $(CHECKS_DIR)/ir_maps.log

# fault: the lane draws ten times its estimated logic power, against the top's
# results of the last ir-maps run
ir-maps-fault:
	$(call need,$(CHECK_LANE_DB) $(CHECK_IR_DIR)/top_power.json,$@)
	@mkdir -p $(CHECK_FAULT_DIR)/ir
	cp $(CHECK_IR_DIR)/top_power.json $(CHECK_IR_DIR)/top_VDD.csv $(CHECK_IR_DIR)/top_VSS.csv \
	  $(CHECK_IR_DIR)/lanes.csv $(CHECK_FAULT_DIR)/ir/
	$(LANE_IR_ENV) LOGIC_MW=$$(python3 -c "print(10 * $(IR_LOGIC_MW))") OUT_DIR=$(CHECK_FAULT_DIR)/ir \
	  timeout 3600 openroad -no_splash -exit scripts/checks/ir_lane.tcl > $(CHECK_FAULT_DIR)/ir/lane.log 2>&1
	python3 scripts/checks/ir_maps.py --ir $(CHECK_FAULT_DIR)/ir --maps $(CHECK_FAULT_DIR)/ir/maps \
	  --inputs fault --out $(CHECK_FAULT_DIR)/ir/ir_maps.json > $(CHECK_FAULT_DIR)/ir/judge.log 2>&1 \
	  || echo "check exit $$?" >> $(CHECK_FAULT_DIR)/ir/judge.log
	@cat $(CHECK_FAULT_DIR)/ir/judge.log
	$(call expect_failure,$@,$(CHECK_FAULT_DIR)/ir/judge.log,the lane's own drop is,$(CHECKS_DIR)/ir_maps.log)
