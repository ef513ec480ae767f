SIM_DIR := build/sim
SIM_LANE_NETLIST ?= build/rre_lane/6_final.v
SIM_TOP_NETLIST ?= build/rre_top/6_final.v
SIM_LANE_REPORT ?= build/rre_lane/reports/scan_chains.txt
SIM_TOP_REPORT ?= build/rre_top/reports/scan_chains.txt
SIM_CELLS := $(SIM_DIR)/cells/asap7_cells.v
SIM_RAM := scripts/sim/fakeram_256x128.v
SIM_FAULT_CHAIN ?= 3
SIM_TIMEOUT ?= 3600
SCAN_SHIFT = python3 scripts/sim/scan_shift.py --cells $(SIM_CELLS) --ram $(SIM_RAM) --max-length $(SCAN_MAX_LENGTH) \
  --timeout $(SIM_TIMEOUT)
FOUR_STATE = python3 scripts/sim/four_state.py --cells $(SIM_CELLS) --ram $(SIM_RAM) --timeout $(SIM_TIMEOUT)

.PHONY: scan-shift scan-shift-fault four-state four-state-fault four-state-scan-fault sim-netlists

# kit cell models for Icarus, at every threshold voltage
$(SIM_CELLS): scripts/sim/kit_cells.py
	python3 scripts/sim/kit_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --lefs $(CELL_LEFS) --out $@

# every chain of the lane alone and of the top with its lanes, in shift
scan-shift: $(SIM_CELLS)
	@status=0; \
	$(SCAN_SHIFT) --level rre_lane --netlists $(SIM_LANE_NETLIST) --report rre_lane=$(SIM_LANE_REPORT) \
	  --out $(SIM_DIR)/scan_shift_rre_lane || status=1; \
	$(SCAN_SHIFT) --level rre_top --netlists $(SIM_TOP_NETLIST) $(SIM_LANE_NETLIST) \
	  --report rre_top=$(SIM_TOP_REPORT) --report rre_lane=$(SIM_LANE_REPORT) \
	  --out $(SIM_DIR)/scan_shift_rre_top || status=1; \
	exit $$status

# the same check on a lane netlist with one chain cut, which must fail
scan-shift-fault: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/scan_shift_fault
	@python3 scripts/sim/break_chain.py --level rre_lane --netlist $(SIM_LANE_NETLIST) --chain $(SIM_FAULT_CHAIN) \
	  --out $(SIM_DIR)/scan_shift_fault/rre_lane_cut.v > $(SIM_DIR)/scan_shift_fault.log
	@status=0; \
	$(SCAN_SHIFT) --level rre_lane --netlists $(SIM_DIR)/scan_shift_fault/rre_lane_cut.v \
	  --report rre_lane=$(SIM_LANE_REPORT) --out $(SIM_DIR)/scan_shift_fault >> $(SIM_DIR)/scan_shift_fault.log || status=$$?; \
	cat $(SIM_DIR)/scan_shift_fault/chains.txt >> $(SIM_DIR)/scan_shift_fault.log 2>/dev/null || true; \
	if [ $$status -eq 1 ] && grep -q "^ *$(SIM_FAULT_CHAIN) .* 0 latencies match at scan_out\[$(SIM_FAULT_CHAIN)\]" $(SIM_DIR)/scan_shift_fault.log; then \
	  echo "scan-shift-fault: PASS, the cut chain fails the check ($(SIM_DIR)/scan_shift_fault.log)"; \
	else \
	  echo "scan-shift-fault: FAIL, the check did not fail on a cut chain ($(SIM_DIR)/scan_shift_fault.log)"; exit 1; \
	fi

# every flop unknown at start, then reset, on the top with its lanes
four-state: $(SIM_CELLS)
	@$(FOUR_STATE) --netlists $(SIM_TOP_NETLIST) $(SIM_LANE_NETLIST) --out $(SIM_DIR)/four_state

# the same without reset, which must fail
four-state-fault: $(SIM_CELLS)
	@status=0; \
	$(FOUR_STATE) --skip-reset --netlists $(SIM_TOP_NETLIST) $(SIM_LANE_NETLIST) --out $(SIM_DIR)/four_state_fault \
	  > $(SIM_DIR)/four_state_fault.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^four_state_tb: FAIL" $(SIM_DIR)/four_state_fault/simulation.log; then \
	  echo "four-state-fault: PASS, the run without reset fails the check ($(SIM_DIR)/four_state_fault.log)"; \
	else \
	  echo "four-state-fault: FAIL, the check did not fail without reset ($(SIM_DIR)/four_state_fault.log)"; exit 1; \
	fi

# the same on a netlist whose first scan port gate takes a constant 1 in place
# of scan_en, which must fail the mission-mode check of the scan outputs
four-state-scan-fault: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/four_state_scan_fault
	@sed '/ scan_out_gate_0 (/,/;/s/\.B([^)]*)/.B(1'"'"'b1)/' $(SIM_TOP_NETLIST) > $(SIM_DIR)/four_state_scan_fault/rre_top.v
	@if cmp -s $(SIM_TOP_NETLIST) $(SIM_DIR)/four_state_scan_fault/rre_top.v; then \
	  echo "four-state-scan-fault: FAIL, no scan port gate to break in $(SIM_TOP_NETLIST)"; exit 1; fi
	@status=0; \
	$(FOUR_STATE) --netlists $(SIM_DIR)/four_state_scan_fault/rre_top.v $(SIM_LANE_NETLIST) \
	  --out $(SIM_DIR)/four_state_scan_fault > $(SIM_DIR)/four_state_scan_fault.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "scan_out .* with scan_en low" $(SIM_DIR)/four_state_scan_fault/simulation.log; then \
	  echo "four-state-scan-fault: PASS, the broken gate fails the check ($(SIM_DIR)/four_state_scan_fault.log)"; \
	else \
	  echo "four-state-scan-fault: FAIL, the check did not fail on a broken gate ($(SIM_DIR)/four_state_scan_fault.log)"; exit 1; \
	fi

# netlists of earlier stages, for runs before the final ones exist
SIM_LANE_ODB ?= build/rre_lane/5_1_grt.odb
SIM_TOP_ODB ?= build/rre_top/3_scan.odb

sim-netlists:
	@mkdir -p $(SIM_DIR)/netlists
	SIM_ODB=$(SIM_LANE_ODB) SIM_NETLIST=$(SIM_DIR)/netlists/rre_lane.v \
	  openroad -no_splash -exit scripts/sim/write_netlist.tcl > $(SIM_DIR)/netlists/rre_lane.log 2>&1
	SIM_ODB=$(SIM_TOP_ODB) SIM_NETLIST=$(SIM_DIR)/netlists/rre_top.v \
	  openroad -no_splash -exit scripts/sim/write_netlist.tcl > $(SIM_DIR)/netlists/rre_top.log 2>&1

# rebuild time and throughput of the workload run over many seeds, each seed in a bench run of its own
WORKLOAD_SEEDS ?= 5000
.PHONY: workload-sweep
workload-sweep:
	python3 scripts/sim/workload_sweep.py --first 1 --count $(WORKLOAD_SEEDS) --out runs/workload_seeds.csv
