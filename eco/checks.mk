# the layout's own checks of revision 0x02, a metal-only change of the released base. They read the change's
# final files as they stand and never rebuild the base, whose final DEF and GDS are the reference.
ECO_FINAL_DIR ?= $(BUILD)/eco/final
ECO_DEF ?= $(ECO_FINAL_DIR)/ldim.def
ECO_GDS ?= $(ECO_FINAL_DIR)/ldim.gds
ECO_SIGNOFF_PARASITICS ?= $(BUILD)/signoff-eco/parasitics
# the four spare flip-flops that hold the hold bit (eco/level_hold.tcl), as the change's [frozen] table lists
# them, and the mend's (eco/skip_count.tcl)
ECO_FLOPS ?= spare_g17_dfr0 spare_g16_dfx0 spare_g16_dfr0 spare_g15_dfr0 spare_g23_dfr0
ECO_CHECK_DIR ?= $(BUILD)/eco-checks
ECO_CASES_DIR ?= $(ECO_CHECK_DIR)/cases
ECO_XOR_THREADS ?= 4

ECO_BASE_DEF = $(FINAL_DIR)/ldim.def
ECO_BASE_GDS = $(FINAL_DIR)/ldim.gds
# the latest sink of the change is held 50 ps under the specification's 3.5 ns
ECO_INSERTION_LIMIT = 3.45
ECO_CHECK_ENV = MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)"

.PHONY: eco-check-scan eco-check-floorplan eco-report-clocks eco-xor eco-checks-cases eco-bench-cases

# the chains of the change, which must be the base's, with the used spare flip-flops off them and apart
eco-check-scan:
	test -n "$(ECO_FLOPS)" || { echo "FAIL  ECO_FLOPS names none of the change's flip-flops"; exit 1; }
	test -f $(ECO_DEF) -a -f $(ECO_BASE_DEF) || { echo "FAIL  no $(ECO_DEF) or $(ECO_BASE_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	DEF=$(ECO_BASE_DEF) $(ECO_CHECK_ENV) $(PNR_RUN) scripts/check_scan.tcl > $(ECO_CHECK_DIR)/scan_base.log 2>&1 || \
	    { grep "^FAIL" $(ECO_CHECK_DIR)/scan_base.log; echo "FAIL  the base's own scan check"; exit 1; }
	chains=`sed -n 's/^PASS  chain [0-9]: \([0-9]*\) flops, \([0-9]*\) lockup.*/\1:\2/p' $(ECO_CHECK_DIR)/scan_base.log`; \
	test `echo $$chains | wc -w` -eq 8 || { echo "FAIL  chain lengths of the base not read"; exit 1; }; \
	DEF=$(ECO_DEF) USED_SPARE_FLOPS="$(ECO_FLOPS)" SCAN_BASE_CHAINS="$$chains" $(ECO_CHECK_ENV) \
	    $(PNR_RUN) scripts/check_scan.tcl > $(ECO_CHECK_DIR)/scan.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|^scan check" $(ECO_CHECK_DIR)/scan.log; \
	grep -q "^scan check: all passed" $(ECO_CHECK_DIR)/scan.log || status=1; \
	exit $$status

# spares used and left, every cell of the base kept, and the utilization of the change
eco-check-floorplan:
	test -f $(ECO_DEF) -a -f $(ECO_BASE_DEF) || { echo "FAIL  no $(ECO_DEF) or $(ECO_BASE_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	DEF=$(ECO_DEF) STAGE=eco BASE_DEF=$(ECO_BASE_DEF) $(ECO_CHECK_ENV) $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(ECO_CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	grep -E "^FAIL|^PASS  (spare_groups|spare_unchanged|function_area|cells_unchanged)|^(utilization|spares)|^floorplan check" \
	    $(ECO_CHECK_DIR)/floorplan.log; \
	grep -q "^floorplan check: all passed" $(ECO_CHECK_DIR)/floorplan.log || status=1; \
	exit $$status

# the trees of the change with its sign-off's extraction, every mode and corner, the used flip-flops among
# the sinks. An extraction that does not match the DEF fails, because the timer then leaves nets unannotated.
eco-report-clocks:
	test -n "$(ECO_FLOPS)" || { echo "FAIL  ECO_FLOPS names none of the change's flip-flops"; exit 1; }
	test -f $(ECO_DEF) || { echo "FAIL  no $(ECO_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	status=0; \
	for mode in func shift; do \
	    for entry in $(CLOCK_CORNERS); do \
	        corner=$${entry%%:*}; spef=$(ECO_SIGNOFF_PARASITICS)/$${entry#*:}.spef; log=$(ECO_CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	        test -f $$spef || { echo "FAIL  $$mode $$corner: no $$spef, run the change's sign-off first"; status=1; continue; }; \
	        sdc=$$(test $$mode = func && echo $(LAYOUT_SDC)); \
	        DEF=$(ECO_DEF) SPEF=$$spef CORNER=$$corner MODE=$$mode SDC=$$sdc INSERTION_LIMIT=$(ECO_INSERTION_LIMIT) \
	            USED_SPARE_FLOPS="$(ECO_FLOPS)" $(ECO_CHECK_ENV) $(PNR_RUN) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	        grep -E "^(PASS|FAIL)" $$log; \
	        grep -q "^clock report: all passed" $$log || status=1; \
	        if grep -q "WARNING.*$$spef" $$log; then \
	            echo "FAIL  $$mode $$corner: $$(grep -c "WARNING.*$$spef" $$log) warnings on reading the extraction, which does not match the DEF"; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# layer-by-layer XOR of the base's GDS and the change's; the layers that differ go to the integration notes
eco-xor:
	mkdir -p $(ECO_CHECK_DIR)
	$(PYTHON_EXE) scripts/gds_xor.py --threads $(ECO_XOR_THREADS) $(ECO_BASE_GDS) $(ECO_GDS) $(ECO_CHECK_DIR)/xor_layers.txt

# each check of the change must fail on its bad copy, and the XOR must pass a met2 shape
eco-checks-cases:
	PNR_RUN="$(PNR_RUN)" $(ECO_CHECK_ENV) tests/cases/eco_scan_used_on_chain.sh $(ECO_DEF) "$(ECO_FLOPS)" $(ECO_CASES_DIR)
	PNR_RUN="$(PNR_RUN)" $(ECO_CHECK_ENV) tests/cases/eco_floorplan_spare_moved.sh $(ECO_DEF) $(ECO_BASE_DEF) $(ECO_CASES_DIR)
	PNR_RUN="$(PNR_RUN)" $(ECO_CHECK_ENV) INSERTION_LIMIT=$(ECO_INSERTION_LIMIT) USED_SPARE_FLOPS="$(ECO_FLOPS)" \
	    tests/cases/eco_clock_leaf_weakened.sh $(ECO_DEF) $(ECO_SIGNOFF_PARASITICS)/ss_100C_1v60.spef $(ECO_CASES_DIR)
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/eco_xor_layers_added.sh $(ECO_BASE_GDS) $(ECO_GDS) $(ECO_CASES_DIR)

# each later hold case of the patched testbench must fail on its faulty copy of the patched RTL
eco-bench-cases: $(ECO_SOURCE_STAMP)
	BENCH_BUILD="$(BENCH_BUILD_RUN)" tests/cases/eco_hold_cases_mutants.sh $(BUILD)
