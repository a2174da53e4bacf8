include tools/tools.mk
include flow/flow.mk

KIT_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
RESET_DIR = $(BUILD)/reset
RESET_DESIGN ?= $(RTL_FILES)

.PHONY: ci function reset-sim reset-sim-case signoff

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
