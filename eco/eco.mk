# revision 0x02: the level hold, made in metal alone on the mended base (eco/mend.mk)
ECO_DIR = $(BUILD)/eco
ECO_SOURCE_DIR = $(ECO_DIR)/source
ECO_PATCH = eco/level_hold.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(RTL_FILES))

# the released RTL and testbench, copied and patched with the mend and then the change
ECO_SOURCE_KEY := $(call content_key,$(MEND_PATCH) $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v))
ECO_SOURCE_STAMP = $(ECO_SOURCE_DIR)/stamp.$(ECO_SOURCE_KEY)

.PHONY: eco-source
eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < $(MEND_PATCH)
	patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# the patched RTL through the base's synthesis script and settings, following the base's record of
# choices so that its operators are built as the base's were; the reference of the change's netlist
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_KEY := $(call content_key,$(ECO_SOURCE_STAMP) $(LAYOUT_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(MACROS_STAMP) $(SYNTH_STAMP))
ECO_SYNTH_STAMP = $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_KEY)
ECO_BASE_CHOICES = $(ECO_SYNTH_DIR)/base_$(SYNTH_CHOICES)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): $(ECO_SOURCE_STAMP) $(MACROS_STAMP) $(SYNTH_STAMP)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cp $(SYNTH_DIR)/$(SYNTH_CHOICES) $(ECO_BASE_CHOICES)
	$(call SYNTH_FOLLOW_RUN,$(ECO_BASE_CHOICES)) $(ECO_SYNTH_DIR)/ldim.v $(ECO_SYNTH_DIR)/stages $(LAYOUT_SDC) $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log
	$(SYNTH_FOLLOW_SUMMARY) $(ECO_SYNTH_DIR)/synth.log || (echo "the record of choices was not followed"; false)
	touch $@

# the change on the mended final DEF: spares wired in, the touched nets routed with every other net held
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_LAYOUT_KEY := $(call content_key,eco/level_hold.tcl eco/route_touched.tcl eco/splice_nets.py $(MEND_FINISH_STAMP))
ECO_LAYOUT_STAMP = $(ECO_LAYOUT_DIR)/stamp.$(ECO_LAYOUT_KEY)
ECO_LAYOUT_ENV = MACRO_LEFS="$(MACRO_LEFS)" WORK_DIR=$(abspath $(ECO_LAYOUT_DIR))

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT_STAMP)

$(ECO_LAYOUT_STAMP): $(MEND_FINISH_STAMP)
	rm -rf $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_LAYOUT_DIR)
	$(ECO_LAYOUT_ENV) BASE_DEF=$(MEND_FINAL_DIR)/ldim.def $(PNR_RUN) eco/level_hold.tcl > $(ECO_LAYOUT_DIR)/edit.log 2>&1 || \
	    (tail -20 $(ECO_LAYOUT_DIR)/edit.log; false)
	grep -E "^spare|touched" $(ECO_LAYOUT_DIR)/edit.log
	$(ECO_LAYOUT_ENV) DEF=$(ECO_LAYOUT_DIR)/edited.def NETS=$(ECO_LAYOUT_DIR)/touched_nets.txt \
	    SPARES=$(ECO_LAYOUT_DIR)/spares_used.txt $(PNR_RUN) eco/route_touched.tcl > $(ECO_LAYOUT_DIR)/route.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/route.log; false)
	$(ECO_ROUTE_SUMMARY) $(ECO_LAYOUT_DIR)/route.log
	$(ECO_ANTENNA_CLEAN) $(ECO_LAYOUT_DIR)/route.log || (echo "antenna violations on the routed nets"; false)
	test ! -s $(ECO_LAYOUT_DIR)/route_drc.rpt || (echo "the router left violations"; head $(ECO_LAYOUT_DIR)/route_drc.rpt; false)
	python3 eco/splice_nets.py $(MEND_FINAL_DIR)/ldim.def $(ECO_LAYOUT_DIR)/routed.def $(ECO_LAYOUT_DIR)/touched_nets.txt \
	    $(ECO_LAYOUT_DIR)/ldim.def
	touch $@

# the change's database, final DEF, netlist, extraction and GDS, through the flow's last steps
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_DIR)/results/sky130hd/ldim/$(ECO_VARIANT)
ECO_FINAL_DIR = $(ECO_DIR)/final
ECO_FINISH_KEY := $(call content_key,eco/read_layout.tcl eco/gds_fixed_time.py flow/gds_pins.py $(ECO_LAYOUT_STAMP))
ECO_FINISH_STAMP = $(ECO_FINAL_DIR)/stamp.$(ECO_FINISH_KEY)

.PHONY: eco-finish
eco-finish: $(ECO_FINISH_STAMP)

$(ECO_FINISH_STAMP): $(ECO_LAYOUT_STAMP)
	rm -rf $(ECO_FINAL_DIR) $(ECO_RESULTS) $(FLOW_DIR)/logs/sky130hd/ldim/$(ECO_VARIANT) \
	    $(FLOW_DIR)/reports/sky130hd/ldim/$(ECO_VARIANT) $(FLOW_DIR)/objects/sky130hd/ldim/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	DEF_FILE=$(ECO_LAYOUT_DIR)/ldim.def ODB_FILE=$(ECO_RESULTS)/6_1_fill.odb MACRO_LEFS="$(MACRO_LEFS)" \
	    $(PNR_RUN) eco/read_layout.tcl > $(ECO_LAYOUT_DIR)/read.log 2>&1 || (tail -20 $(ECO_LAYOUT_DIR)/read.log; false)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DIR)/ldim.def
	python3 flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_DIR)/pins.gds
	$(PYTHON_EXE) eco/gds_fixed_time.py $(ECO_FINAL_DIR)/pins.gds $(ECO_FINAL_DIR)/ldim.gds
	rm $(ECO_FINAL_DIR)/pins.gds
	touch $@

# the patched netlist timed before routing: the base sign-off's extraction of each corner for the nets
# that the change leaves alone, estimated wires for the rest, both modes (func at the 90 MHz grade)
ECO_TRIAL_DIR = $(ECO_DIR)/trial
ECO_TRIAL_CORNERS = ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95

.PHONY: eco-timing-estimate
eco-timing-estimate: $(ECO_LAYOUT_STAMP)
	rm -rf $(ECO_TRIAL_DIR)
	mkdir -p $(ECO_TRIAL_DIR)
	for entry in $(ECO_TRIAL_CORNERS); do \
	    corner=$${entry%%:*}; \
	    test -f $(SIGNOFF_PARASITICS)/$${entry#*:}.spef || { echo "no base extraction, run the base's sign-off"; exit 1; }; \
	    python3 eco/strip_spef.py $(SIGNOFF_PARASITICS)/$${entry#*:}.spef $(ECO_LAYOUT_DIR)/touched_nets.txt \
	        $(ECO_TRIAL_DIR)/$$corner.spef || exit 1; \
	done
	status=0; \
	for mode in func shift; do \
	    sdc=constraints/ldim_shift.sdc; test $$mode = shift || sdc=$(LAYOUT_SDC); \
	    for entry in $(ECO_TRIAL_CORNERS); do \
	        corner=$${entry%%:*}; \
	        DEF=$(ECO_LAYOUT_DIR)/edited.def SPEF=$(ECO_TRIAL_DIR)/$$corner.spef CORNER=$$corner MODE=$$mode SDC=$$sdc \
	            SPARES=$(ECO_LAYOUT_DIR)/spares_used.txt MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
	            $(PNR_RUN) eco/timing_estimate.tcl > $(ECO_TRIAL_DIR)/$${mode}_$$corner.log 2>&1 & \
	    done; \
	    wait; \
	done; \
	for mode in func shift; do \
	    for entry in $(ECO_TRIAL_CORNERS); do \
	        log=$(ECO_TRIAL_DIR)/$${mode}_$${entry%%:*}.log; \
	        grep -E "^(change .* worst|design)" $$log || { echo "$$log: no result"; status=1; }; \
	        ! grep -qE "^change .* worst -" $$log || status=1; \
	    done; \
	done; \
	exit $$status

# the registers whose next state the patch changes, between the base's and the patched RTL's netlists
.PHONY: eco-difference
eco-difference: $(ECO_SYNTH_STAMP) $(SYNTH_STAMP)
	python3 eco/netlist_compare.py $(SLOW_CELL_LIB) $(SYNTH_DIR)/ldim.v $(ECO_SYNTH_DIR)/ldim.v | tee $(ECO_DIR)/difference.txt

# trial: the patched RTL synthesized again, following the base's record with the keys of the operators
# that the change of text renamed; a report only, whose netlist is not the reference
ECO_REKEY_DIR = $(ECO_DIR)/rekey
.PHONY: eco-rekey-trial
eco-rekey-trial: $(ECO_SYNTH_STAMP)
	rm -rf $(ECO_REKEY_DIR)
	mkdir -p $(ECO_REKEY_DIR)
	$(SYNTH_REKEY) $(ECO_BASE_CHOICES) $(ECO_SYNTH_DIR)/$(SYNTH_CHOICES) $(ECO_REKEY_DIR)/rekeyed_$(SYNTH_CHOICES)
	$(call SYNTH_FOLLOW_RUN,$(ECO_REKEY_DIR)/rekeyed_$(SYNTH_CHOICES)) $(ECO_REKEY_DIR)/ldim.v $(ECO_REKEY_DIR)/stages \
	    $(LAYOUT_SDC) $(ECO_RTL_FILES) > $(ECO_REKEY_DIR)/synth.log 2>&1 || (tail -20 $(ECO_REKEY_DIR)/synth.log; false)
	$(SYNTH_FOLLOW_SUMMARY) $(ECO_REKEY_DIR)/synth.log
	$(SYNTH_PRODUCT_FORMS) $(ECO_REKEY_DIR)/synth.log

# the partial-product registers of the six spread-engine lanes, their cells and the logic in front of them
# in the patched RTL's netlist against the base's; a report, for the reference's record
.PHONY: eco-cones
eco-cones: $(ECO_SYNTH_STAMP) $(SYNTH_STAMP)
	@echo "products of the base's synthesis:"
	@$(SYNTH_PRODUCT_FORMS) $(SYNTH_DIR)/synth.log
	@echo "products of the patched RTL's synthesis:"
	@$(SYNTH_PRODUCT_FORMS) $(ECO_SYNTH_DIR)/synth.log
	python3 eco/cone_compare.py $(SYNTH_DIR)/ldim.v $(ECO_SYNTH_DIR)/ldim.v \
	    $(foreach lane,0 1 2 3 4 5,'g_lane\[$(lane)\]\.u_lane\.partial_') | tee $(ECO_DIR)/cones.txt

# the change's final netlist against the patched RTL's, every register and macro input by simulation, the
# spare flip-flops of the mend and the change matched to the registers that they stand for; the sign-off's
# equivalence check is the proof
.PHONY: eco-compare
eco-compare: $(ECO_FINISH_STAMP) $(ECO_SYNTH_STAMP)
	cat $(MEND_LAYOUT_DIR)/registers.txt $(ECO_LAYOUT_DIR)/registers.txt > $(ECO_DIR)/registers.txt
	python3 eco/netlist_compare.py $(SLOW_CELL_LIB) $(ECO_SYNTH_DIR)/ldim.v $(ECO_RESULTS)/6_final.v \
	    $(ECO_DIR)/registers.txt | tee $(ECO_DIR)/compare.txt
	tail -1 $(ECO_DIR)/compare.txt | grep -q "^0 added, 0 removed, 0 differ"

# hand-off views of revision 0x02, built and read back as the base's are, in folders of their own
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_VIEWS = HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR)) RESULTS=$(ECO_RESULTS) FINAL_DIR=$(ECO_FINAL_DIR)

.PHONY: eco-handoff eco-check-handoff
eco-handoff: $(ECO_FINISH_STAMP)
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS) FINISH_STAMP=$(ECO_FINISH_STAMP)

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff $(ECO_VIEWS) HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff-check

# picture of the change: the spares that it uses and the nets that it routed
.PHONY: eco-image
eco-image: $(ECO_FINISH_STAMP)
	$(PYTHON_EXE) eco/change_image.py $(ECO_FINAL_DIR)/ldim.def $(ECO_LAYOUT_DIR)/spares_used.txt \
	    $(ECO_LAYOUT_DIR)/touched_nets.txt runs/change.png $(CELL_LEF) $(MACRO_LEFS)

# the change's final netlist against the patched RTL, by the equivalence checker, in functional mode
.PHONY: eco-equiv
eco-equiv: $(ECO_FINISH_STAMP) $(ECO_SYNTH_STAMP)
	$(EQUIV_SCRIPT) $(ECO_DIR)/equiv $(ECO_RESULTS)/6_final.v $(ECO_SYNTH_DIR)/stages $(ECO_RTL_FILES)

# the scan shift on the change's routed netlist, and the four-state reset simulation on the patched RTL and
# that netlist, as on the base's
.PHONY: eco-scan-sim eco-reset-sim
eco-scan-sim: $(ECO_FINISH_STAMP)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DEF=$(ECO_FINAL_DIR)/ldim.def \
	    SCAN_DIR=$(ECO_DIR)/scan-sim

eco-reset-sim: $(ECO_FINISH_STAMP) $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN="$(ECO_RTL_FILES)" RESET_DIR=$(ECO_DIR)/reset
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(ECO_RESULTS)/6_final.v RESET_DIR=$(ECO_DIR)/reset-netlist
