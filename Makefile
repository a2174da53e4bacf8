include tools/tools.mk
include flow/flow.mk
include eco/mend.mk
include eco/eco.mk
include eco/checks.mk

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

# the hand-off views read back: abstract and GDS against the DEF, the timing model against the layout at
# each corner, and the netlist with each mode's constraints. Every part runs, and the target fails if any did.
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff-check
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) CHECK_DIR=$(abspath $(HANDOFF_CHECK_DIR))

.PHONY: check-handoff check-handoff-case
check-handoff:
	for view in ldim.lef ldim.gds ldim.v $(foreach grade,$(HANDOFF_GRADES),$(firstword $(subst :, ,$(grade)))_func.sdc \
	        $(firstword $(subst :, ,$(grade)))_shift.sdc $(firstword $(subst :, ,$(grade)))_model.sdc); do \
	    test -f $(HANDOFF_DIR)/$$view || { echo "no $(HANDOFF_DIR)/$$view, run make handoff"; exit 1; }; \
	done
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	python3 scripts/check_handoff.py abstract $(HANDOFF_DIR)/ldim.lef $(ROUTED_DEF) signoff/ldim.power.toml || status=1; \
	$(PYTHON_EXE) scripts/check_handoff.py gds $(HANDOFF_DIR)/ldim.gds $(ROUTED_DEF) || status=1; \
	python3 scripts/check_handoff.py wrapper $(HANDOFF_DIR)/ldim.v $(HANDOFF_CHECK_DIR)/wrapper.v || status=1; \
	for grade in $(HANDOFF_GRADES); do \
	    view=$${grade%%:*}; \
	    for mode in func shift; do \
	        $(HANDOFF_CHECK_ENV) STEP=sdc VIEW=$$view MODE=$$mode CORNER_LIBS="$(SLOW_CELL_LIB) $(MACRO_LIBS)" \
	            $(PNR_RUN) scripts/check_handoff.tcl > $(HANDOFF_CHECK_DIR)/sdc_$${view}_$$mode.log 2>&1; \
	        python3 scripts/check_handoff.py sdc $(HANDOFF_CHECK_DIR)/sdc_$${view}_$$mode.log $$view/$$mode || status=1; \
	    done; \
	    python3 scripts/check_handoff.py constraints $(HANDOFF_DIR)/$${view}_model.sdc \
	        $(HANDOFF_CHECK_DIR)/ports_$$view.sdc || status=1; \
	    for entry in $(HANDOFF_CORNERS); do \
	        corner=$${entry%%:*}; rest=$${entry#*:}; lib=$${rest%%:*}; rc=$${rest#*:}; \
	        $(HANDOFF_CHECK_ENV) STEP=layout VIEW=$$view DATABASE=$(RESULTS)/6_final.odb RC_CORNER=$$rc \
	            CORNER_LIBS="$(CELL_LIB_DIR)/$$lib.lib $(MACRO_LIBS)" $(PNR_RUN) scripts/check_handoff.tcl \
	            > $(HANDOFF_CHECK_DIR)/layout_$${view}_$$corner.log 2>&1; \
	        $(HANDOFF_CHECK_ENV) STEP=model VIEW=$$view CORNER=$$corner $(PNR_RUN) scripts/check_handoff.tcl \
	            > $(HANDOFF_CHECK_DIR)/model_$${view}_$$corner.log 2>&1; \
	        python3 scripts/check_handoff.py ports $(HANDOFF_CHECK_DIR)/layout_$${view}_$$corner.log \
	            $(HANDOFF_CHECK_DIR)/model_$${view}_$$corner.log $$view/$$corner || status=1; \
	    done; \
	done; \
	exit $$status

# the check must fail on an abstract with one pin moved, on one with a pin's access channel closed,
# and on a model with one setup arc scaled
check-handoff-case:
	PNR_RUN="$(PNR_RUN)" tests/cases/handoff_views_altered.sh $(HANDOFF_DIR) $(ROUTED_DEF) \
	    $(RESULTS)/6_final.odb "$(SLOW_CELL_LIB) $(MACRO_LIBS)" $(HANDOFF_CHECK_DIR)/cases

# the testbench must fail with a link release moved before the level unit's start and with every STATUS
# clear moved after its event
.PHONY: bench-meetings-case
bench-meetings-case: $(MEND_SOURCE_STAMP)
	BENCH_BUILD="$(BENCH_BUILD_RUN)" tests/cases/bench_meetings_missed.sh $(BUILD)

# the mended testbench must fail on a copy of the mended RTL that counts a resent set as skipped
.PHONY: bench-resend-case
bench-resend-case: $(MEND_SOURCE_STAMP)
	BENCH_BUILD="$(BENCH_BUILD_RUN)" tests/cases/bench_resend_counted.sh $(BUILD)

# the level rebuilt from clean layout folders to GDS, revision 0x02 made on it, the layout's own checks of
# both, the whole sign-off of each grade of the base and of the change, the clock reports on the sign-offs'
# extraction, and the hand-off views of both revisions, read back. Every step runs whatever an earlier one
# gave, and the target fails if any of them failed. SIGNOFF_ARGS=--record renews runs/signoff.csv, the
# record of the main figures, for a commit. The four sign-offs run side by side, each on SIGNOFF_JOBS cores,
# except when they record, because each writes that file. The base's own checks judge the frozen database
# that both metal changes stand on; revision 0x01 is handed off from the mend, revision 0x02 from the change.
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS = signoff/ldim.toml::signoff signoff/ldim.toml:90:signoff-90 \
    signoff/eco/ldim.toml::signoff-eco signoff/eco/ldim.toml:90:signoff-eco-90

signoff:
	rm -rf $(MACRO_DIR) $(SYNTH_DIR)/stamp.* $(SYNTH_DIR)/stages $(FINAL_DIR) $(FLOW_DIR)/results $(FLOW_DIR)/logs \
	    $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/floorplan.* $(FLOW_DIR)/place.* $(FLOW_DIR)/cts.* \
	    $(FLOW_DIR)/grt.* $(FLOW_DIR)/route.* $(FLOW_DIR)/eco.* $(MEND_DIR) $(ECO_DIR) $(BUILD)/signoff $(BUILD)/signoff-90 \
	    $(BUILD)/signoff-eco $(BUILD)/signoff-eco-90
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory mend-synth mend-finish
	$(MAKE) --no-print-directory eco-synth eco-finish
	status=0; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory reset-sim-netlist || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	$(MAKE) --no-print-directory mend-compare || status=1; \
	$(MAKE) --no-print-directory mend-check-scan || status=1; \
	$(MAKE) --no-print-directory mend-check-hold || status=1; \
	$(MAKE) --no-print-directory mend-check-floorplan || status=1; \
	$(MAKE) --no-print-directory mend-xor || status=1; \
	$(MAKE) --no-print-directory mend-reset-sim || status=1; \
	$(MAKE) --no-print-directory mend-scan-sim || status=1; \
	$(MAKE) --no-print-directory bench-resend-case || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	$(MAKE) --no-print-directory eco-check-scan || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-xor || status=1; \
	$(MAKE) --no-print-directory eco-bench-cases || status=1; \
	pids=""; \
	for run in $(SIGNOFF_RUNS); do \
	    config=$${run%%:*}; rest=$${run#*:}; grade=$${rest%%:*}; out=$${rest#*:}; \
	    signoff run $$config $${grade:+-D grade=$$grade} -j $(SIGNOFF_JOBS) --out $(BUILD)/$$out $(SIGNOFF_ARGS) \
	        > $(BUILD)/$$out.log 2>&1 & pid=$$!; \
	    case "$(SIGNOFF_ARGS)" in *--record*) wait $$pid || status=1;; *) pids="$$pids $$pid";; esac; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SIGNOFF_RUNS); do tail -n 3 $(BUILD)/$${run##*:}.log; done; \
	$(MAKE) --no-print-directory mend-report-clocks || status=1; \
	$(MAKE) --no-print-directory eco-report-clocks || status=1; \
	$(MAKE) --no-print-directory mend-handoff || status=1; \
	$(MAKE) --no-print-directory mend-check-handoff || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	$(MAKE) --no-print-directory eco-check-handoff || status=1; \
	exit $$status

# feed points of the IR-drop analysis, from the final DEF; the result is committed
.PHONY: power-sources
power-sources: $(FINISH_STAMP)
	python3 scripts/power_sources.py $(FINAL_DIR)/ldim.def signoff/ldim.power.toml
	git diff --exit-code --stat signoff/ldim.power.toml || (echo "signoff/ldim.power.toml changed with the layout: commit it"; false)

# the scan check must fail on a copy of the placed design with a spare flip-flop on a chain
.PHONY: check-scan-case
check-scan-case: $(PLACE_STAMP)
	PNR_RUN="$(PNR_RUN)" MACRO_LEFS="$(MACRO_LEFS)" tests/cases/scan_spare_on_chain.sh $(abspath $(FLOW_DIR))/placed.def $(FLOW_DIR)/cases

# the chains of the placed design, as CI sees them
.PHONY: check-scan-placed
check-scan-placed: $(PLACE_STAMP)
	DEF=$(FLOW_DIR)/placed.def MACRO_LEFS="$(MACRO_LEFS)" $(PNR_RUN) scripts/check_scan.tcl > $(FLOW_DIR)/check_scan_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)|^scan check" $(FLOW_DIR)/check_scan_placed.log; exit $$status

# the project's SRAM models and the kit's own on the same traffic, every read compared. The kit's
# models are renamed in a run-time copy, because both sets define the same modules, and their
# warnings of a write and read of one word, several hundred thousand a run, are only counted.
.PHONY: sram-model sram-model-case
SRAM_MODEL_DIR = $(BUILD)/sram-model
SRAM_MODEL_FILES ?= $(SCAN_MODELS)
SRAM_MODEL_CYCLES ?= 1000000
SRAM_MODEL_SEED ?= 1

sram-model:
	rm -rf $(SRAM_MODEL_DIR)
	mkdir -p $(SRAM_MODEL_DIR)
	for sram in $(SRAMS); do \
	    sed 's/^module sky130_sram_/module kit_sky130_sram_/' $(SRAM_DIR)/verilog/$$sram.v > $(SRAM_MODEL_DIR)/kit_$$sram.v; \
	    grep -q "^module kit_$$sram" $(SRAM_MODEL_DIR)/kit_$$sram.v || exit 1; \
	done
	cd $(SRAM_MODEL_DIR) && $(SRAM_SIM_RUN) +cycles=$(SRAM_MODEL_CYCLES) +seed=$(SRAM_MODEL_SEED) \
	    $(addprefix kit_,$(addsuffix .v,$(SRAMS))) $(abspath $(SRAM_MODEL_FILES) tests/sram/sram_compare_tb.sv) 2>&1 | \
	    awk '/WARNING: Writing and reading/ {warnings++; next} {print} END {print "kit warnings", warnings + 0}' > compare.log
	grep -E "^(pair|TIE|MISMATCH|WRONG|kit warnings)" $(SRAM_MODEL_DIR)/compare.log | head -60
	grep -q "^SRAM MODEL PASS" $(SRAM_MODEL_DIR)/compare.log || (grep -iE "error|FAIL" $(SRAM_MODEL_DIR)/compare.log | head -20; false)
	@echo "SRAM models match"

# the comparison must fail on a copy of the project's models whose port 1 reads at the rising edge
sram-model-case:
	tests/cases/sram_model_early_read.sh $(BUILD)

# worst paths by class on the final layout, timed with the sign-off's extraction, one session a mode and corner.
# PATHS_RUN can name another timer that takes the same script, and PATHS_GRADE=90 times the 90 MHz grade
# against its own sign-off.
PATHS_GRADE ?= 75
PATHS_SIGNOFF = $(BUILD)/$(if $(filter 90,$(PATHS_GRADE)),signoff-90,signoff)
PATHS_FUNC_SDC = constraints/$(if $(filter 90,$(PATHS_GRADE)),ldim_func_90,ldim_func).sdc
PATHS_DIR ?= $(BUILD)/path-classes-$(PATHS_GRADE)
PATHS_RUN ?= $(PNR_RUN)
PATHS_CORNERS = ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95

.PHONY: path-classes
path-classes:
	test -f $(FINAL_DIR)/ldim.def || (echo "no final layout, run make finish"; false)
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	    sdc=constraints/ldim_shift.sdc; test $$mode = shift || sdc=$(PATHS_FUNC_SDC); \
	    for entry in $(PATHS_CORNERS); do \
	        corner=$${entry%%:*}; \
	        DEF=$(FINAL_DIR)/ldim.def SPEF=$(PATHS_SIGNOFF)/parasitics/$${entry#*:}.spef SDC=$$sdc MACRO_LEFS="$(MACRO_LEFS)" \
	            MACRO_LIBS="$(MACRO_LIBS)" CORNER=$$corner MODE=$$mode $(PATHS_RUN) scripts/path_classes.tcl \
	            > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 || echo "$$mode $$corner: the timer failed"; \
	    done; \
	done
	python3 scripts/path_classes.py $(PATHS_DIR) $(wildcard $(PATHS_SIGNOFF)/report.json)
