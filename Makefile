include tools/tools.mk
include flow/flow.mk

KIT_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
RESET_DIR = $(BUILD)/reset
RESET_DESIGN ?= $(RTL_FILES)

.PHONY: ci function reset-sim reset-sim-case reset-sim-netlist scan-sim scan-sim-case signoff

# the checks that run on every landing
ci:
	scripts/ci.sh

# testbench, design rules, lock and mutants
function:
	signoff run signoff/ldim.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function

# no control output is unknown after the resets are released
reset-sim:
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	for sram in $(SRAMS); do \
	    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_DIR)/verilog/$$sram.v > $(RESET_DIR)/$$sram.v; \
	done
	for file in $(abspath $(RESET_DESIGN)) $(abspath tests/reset/ldim_reset_tb.sv); do echo $$file; done > $(RESET_DIR)/files.f
	cd $(RESET_DIR) && $(RESET_SIM_RUN) -f files.f $(addsuffix .v,$(SRAMS)) $(KIT_CELL_MODELS) > reset.log 2>&1 || true
	grep -q "^RESET SIM PASS" $(RESET_DIR)/reset.log || (grep -i error $(RESET_DIR)/reset.log | head -20; false)
	@echo "reset simulation passed"

# the reset simulation must fail on a register that lacks its reset
reset-sim-case:
	tests/cases/reset_sim_unreset_flop.sh

# the routed netlist of make finish, taken as it stands
ROUTED_NETLIST = $(RESULTS)/6_final.v
ROUTED_DEF = $(FINAL_DIR)/ldim.def

# the reset simulation on the routed netlist
reset-sim-netlist:
	test -f $(ROUTED_NETLIST) || (echo "no routed netlist, run make finish"; false)
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(ROUTED_NETLIST) RESET_DIR=$(BUILD)/reset-netlist

# every chain of the routed netlist shifts a pattern, with its length checked against the layout, once
# with the reset pins held high and once with them low, where scan_mode alone must keep the resets off
SCAN_DIR = $(BUILD)/scan-sim
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_DEF ?= $(ROUTED_DEF)
SCAN_MODELS = $(foreach sram,$(SRAMS),tb/models/$(sram).v)
SCAN_RESETS ?= released asserted

scan-sim:
	test -f $(SCAN_NETLIST) -a -f $(SCAN_DEF) || (echo "no routed netlist, run make finish"; false)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	DEF=$(SCAN_DEF) MACRO_LEFS="$(MACRO_LEFS)" $(PNR_RUN) scripts/check_scan.tcl > $(SCAN_DIR)/layout.log 2>&1 || true
	sed -n 's/^[A-Z]*  chain \([0-9]\): \([0-9]*\) flops.*/+layout_length\1=\2/p' $(SCAN_DIR)/layout.log > $(SCAN_DIR)/lengths.f
	test `wc -l < $(SCAN_DIR)/lengths.f` -eq 8 || (tail -5 $(SCAN_DIR)/layout.log; false)
	status=0; \
	for resets in $(SCAN_RESETS); do \
	    (cd $(SCAN_DIR) && $(SCAN_SIM_RUN) -f lengths.f +resets=$$resets \
	        $(abspath $(SCAN_NETLIST) tests/scan/ldim_scan_tb.sv $(SCAN_MODELS)) $(KIT_CELL_MODELS) > $$resets.log 2>&1); \
	    grep "^chain" $(SCAN_DIR)/$$resets.log; \
	    grep -q "^SCAN SIM PASS" $(SCAN_DIR)/$$resets.log || { grep -i error $(SCAN_DIR)/$$resets.log | head -20; status=1; }; \
	done; \
	exit $$status
	@echo "scan simulation passed"

# the scan simulation must fail on a netlist with two chain inputs swapped
scan-sim-case:
	tests/cases/scan_sim_swapped_inputs.sh $(SCAN_NETLIST) $(SCAN_DEF)

# the level rebuilt from clean layout folders to GDS, the layout's own checks and the whole sign-off.
# Every step runs whatever an earlier one gave, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, the record of the main figures, for a commit.
signoff:
	rm -rf $(MACRO_DIR) $(SYNTH_DIR)/stamp.* $(SYNTH_DIR)/stages $(FINAL_DIR) $(FLOW_DIR)/results $(FLOW_DIR)/logs \
	    $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/floorplan.* $(FLOW_DIR)/place.* $(FLOW_DIR)/cts.* \
	    $(FLOW_DIR)/grt.* $(FLOW_DIR)/route.* $(FLOW_DIR)/eco.* $(BUILD)/signoff
	$(MAKE) --no-print-directory finish
	status=0; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	signoff run signoff/ldim.toml --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# feed points of the IR-drop analysis, from the final DEF; the result is committed
.PHONY: power-sources
power-sources: $(FINISH_STAMP)
	python3 scripts/power_sources.py $(FINAL_DIR)/ldim.def signoff/ldim.power.toml
	git diff --exit-code --stat signoff/ldim.power.toml || (echo "signoff/ldim.power.toml changed with the layout: commit it"; false)

# the chains of the placed design, as CI sees them
.PHONY: check-scan-placed
check-scan-placed: $(PLACE_STAMP)
	DEF=$(FLOW_DIR)/placed.def MACRO_LEFS="$(MACRO_LEFS)" $(PNR_RUN) scripts/check_scan.tcl > $(FLOW_DIR)/check_scan_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)|^scan check" $(FLOW_DIR)/check_scan_placed.log; exit $$status
