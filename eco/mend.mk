# the skip count mend, made in metal alone on the released base: revision 0x01 as it is handed off, and the
# base on which revision 0x02 is made
MEND_DIR = $(BUILD)/mend
MEND_SOURCE_DIR = $(MEND_DIR)/source
MEND_PATCH = eco/skip_count.patch
MEND_RTL_FILES = $(patsubst rtl/%,$(MEND_SOURCE_DIR)/rtl/%,$(RTL_FILES))

# the released RTL and testbench, copied and patched
MEND_SOURCE_KEY := $(call content_key,$(MEND_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v))
MEND_SOURCE_STAMP = $(MEND_SOURCE_DIR)/stamp.$(MEND_SOURCE_KEY)

.PHONY: mend-source
mend-source: $(MEND_SOURCE_STAMP)

$(MEND_SOURCE_STAMP):
	rm -rf $(MEND_SOURCE_DIR)
	mkdir -p $(MEND_SOURCE_DIR)
	cp -r rtl tb $(MEND_SOURCE_DIR)/
	patch -d $(MEND_SOURCE_DIR) -p1 --no-backup-if-mismatch < $(MEND_PATCH)
	touch $@

# the patched RTL through the base's synthesis script and settings, following the base's record of
# choices; the reference of the mended netlist
MEND_SYNTH_DIR = $(MEND_DIR)/synth
MEND_SYNTH_KEY := $(call content_key,$(MEND_SOURCE_STAMP) $(LAYOUT_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(MACROS_STAMP) $(SYNTH_STAMP))
MEND_SYNTH_STAMP = $(MEND_SYNTH_DIR)/stamp.$(MEND_SYNTH_KEY)
MEND_BASE_CHOICES = $(MEND_SYNTH_DIR)/base_$(SYNTH_CHOICES)

.PHONY: mend-synth
mend-synth: $(MEND_SYNTH_STAMP)

$(MEND_SYNTH_STAMP): $(MEND_SOURCE_STAMP) $(MACROS_STAMP) $(SYNTH_STAMP)
	rm -rf $(MEND_SYNTH_DIR)
	mkdir -p $(MEND_SYNTH_DIR)
	cp $(SYNTH_DIR)/$(SYNTH_CHOICES) $(MEND_BASE_CHOICES)
	$(call SYNTH_FOLLOW_RUN,$(MEND_BASE_CHOICES)) $(MEND_SYNTH_DIR)/ldim.v $(MEND_SYNTH_DIR)/stages $(LAYOUT_SDC) $(MEND_RTL_FILES) \
	    > $(MEND_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(MEND_SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(MEND_SYNTH_DIR)/synth.log
	$(SYNTH_FOLLOW_SUMMARY) $(MEND_SYNTH_DIR)/synth.log || (echo "the record of choices was not followed"; false)
	touch $@

# the mend on the base's final DEF: spares wired in, the touched nets routed with every other net held
MEND_LAYOUT_DIR = $(MEND_DIR)/layout
MEND_LAYOUT_KEY := $(call content_key,eco/skip_count.tcl eco/route_touched.tcl eco/splice_nets.py $(FINISH_STAMP))
MEND_LAYOUT_STAMP = $(MEND_LAYOUT_DIR)/stamp.$(MEND_LAYOUT_KEY)
MEND_LAYOUT_ENV = MACRO_LEFS="$(MACRO_LEFS)" WORK_DIR=$(abspath $(MEND_LAYOUT_DIR))

.PHONY: mend-layout
mend-layout: $(MEND_LAYOUT_STAMP)

$(MEND_LAYOUT_STAMP): $(FINISH_STAMP)
	rm -rf $(MEND_LAYOUT_DIR)
	mkdir -p $(MEND_LAYOUT_DIR)
	$(MEND_LAYOUT_ENV) BASE_DEF=$(FINAL_DIR)/ldim.def $(PNR_RUN) eco/skip_count.tcl > $(MEND_LAYOUT_DIR)/edit.log 2>&1 || \
	    (tail -20 $(MEND_LAYOUT_DIR)/edit.log; false)
	grep -E "^spare|^reset|touched" $(MEND_LAYOUT_DIR)/edit.log
	$(MEND_LAYOUT_ENV) DEF=$(MEND_LAYOUT_DIR)/edited.def NETS=$(MEND_LAYOUT_DIR)/touched_nets.txt \
	    SPARES=$(MEND_LAYOUT_DIR)/spares_used.txt $(PNR_RUN) eco/route_touched.tcl > $(MEND_LAYOUT_DIR)/route.log 2>&1 || (tail -20 $(MEND_LAYOUT_DIR)/route.log; false)
	$(ECO_ROUTE_SUMMARY) $(MEND_LAYOUT_DIR)/route.log
	$(ECO_ANTENNA_CLEAN) $(MEND_LAYOUT_DIR)/route.log || (echo "antenna violations on the routed nets"; false)
	test ! -s $(MEND_LAYOUT_DIR)/route_drc.rpt || (echo "the router left violations"; head $(MEND_LAYOUT_DIR)/route_drc.rpt; false)
	python3 eco/splice_nets.py $(FINAL_DIR)/ldim.def $(MEND_LAYOUT_DIR)/routed.def $(MEND_LAYOUT_DIR)/touched_nets.txt \
	    $(MEND_LAYOUT_DIR)/ldim.def
	touch $@

# the mended database, final DEF, netlist, extraction and GDS, through the flow's last steps
MEND_VARIANT = mend
MEND_RESULTS = $(FLOW_DIR)/results/sky130hd/ldim/$(MEND_VARIANT)
MEND_FINAL_DIR = $(MEND_DIR)/final
MEND_FINISH_KEY := $(call content_key,eco/read_layout.tcl eco/gds_fixed_time.py flow/gds_pins.py $(MEND_LAYOUT_STAMP))
MEND_FINISH_STAMP = $(MEND_FINAL_DIR)/stamp.$(MEND_FINISH_KEY)

.PHONY: mend-finish
mend-finish: $(MEND_FINISH_STAMP)

$(MEND_FINISH_STAMP): $(MEND_LAYOUT_STAMP)
	rm -rf $(MEND_FINAL_DIR) $(MEND_RESULTS) $(FLOW_DIR)/logs/sky130hd/ldim/$(MEND_VARIANT) \
	    $(FLOW_DIR)/reports/sky130hd/ldim/$(MEND_VARIANT) $(FLOW_DIR)/objects/sky130hd/ldim/$(MEND_VARIANT)
	mkdir -p $(MEND_RESULTS)
	DEF_FILE=$(MEND_LAYOUT_DIR)/ldim.def ODB_FILE=$(MEND_RESULTS)/6_1_fill.odb MACRO_LEFS="$(MACRO_LEFS)" \
	    $(PNR_RUN) eco/read_layout.tcl > $(MEND_LAYOUT_DIR)/read.log 2>&1 || (tail -20 $(MEND_LAYOUT_DIR)/read.log; false)
	cp $(RESULTS)/6_final.sdc $(MEND_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(MEND_VARIANT) do-6_report do-gds
	mkdir -p $(MEND_FINAL_DIR)
	cp $(MEND_RESULTS)/6_final.def $(MEND_FINAL_DIR)/ldim.def
	python3 flow/gds_pins.py $(MEND_RESULTS)/6_final.gds $(MEND_FINAL_DIR)/pins.gds
	$(PYTHON_EXE) eco/gds_fixed_time.py $(MEND_FINAL_DIR)/pins.gds $(MEND_FINAL_DIR)/ldim.gds
	rm $(MEND_FINAL_DIR)/pins.gds
	touch $@

# the mended netlist against the patched RTL's, every register and macro input by simulation, the spare
# flip-flop matched to set_unstarted; the sign-off's equivalence check is the proof
.PHONY: mend-compare mend-equiv mend-difference
mend-compare: $(MEND_FINISH_STAMP) $(MEND_SYNTH_STAMP)
	python3 eco/netlist_compare.py $(SLOW_CELL_LIB) $(MEND_SYNTH_DIR)/ldim.v $(MEND_RESULTS)/6_final.v \
	    $(MEND_LAYOUT_DIR)/registers.txt | tee $(MEND_DIR)/compare.txt
	tail -1 $(MEND_DIR)/compare.txt | grep -q "^0 added, 0 removed, 0 differ"

mend-equiv: $(MEND_FINISH_STAMP) $(MEND_SYNTH_STAMP)
	$(EQUIV_SCRIPT) $(MEND_DIR)/equiv $(MEND_RESULTS)/6_final.v $(MEND_SYNTH_DIR)/stages $(MEND_RTL_FILES)

mend-difference: $(MEND_SYNTH_STAMP) $(SYNTH_STAMP)
	python3 eco/netlist_compare.py $(SLOW_CELL_LIB) $(SYNTH_DIR)/ldim.v $(MEND_SYNTH_DIR)/ldim.v | tee $(MEND_DIR)/difference.txt

# the layout's own checks of the mended revision, by the metal change's checks on its files
MEND_FLOPS = spare_g23_dfr0
MEND_CHECKS = ECO_DEF=$(MEND_FINAL_DIR)/ldim.def ECO_GDS=$(MEND_FINAL_DIR)/ldim.gds ECO_FLOPS="$(MEND_FLOPS)" \
    ECO_CHECK_DIR=$(BUILD)/mend-checks ECO_SIGNOFF_PARASITICS=$(BUILD)/signoff/parasitics

.PHONY: mend-check-scan mend-check-floorplan mend-report-clocks mend-xor mend-checks-cases
mend-check-scan mend-check-floorplan mend-report-clocks mend-xor mend-checks-cases:
	$(MAKE) --no-print-directory $(patsubst mend-%,eco-%,$@) $(MEND_CHECKS)

# the hold-buffer share of the mended layout
.PHONY: mend-check-hold
mend-check-hold: $(MEND_FINISH_STAMP)
	$(MAKE) --no-print-directory check-hold FINAL_DIR=$(MEND_FINAL_DIR) RESULTS=$(MEND_RESULTS) FINISH_STAMP=$(MEND_FINISH_STAMP)

# the scan shift on the mended netlist, and the four-state reset simulation on the patched RTL and that
# netlist
.PHONY: mend-scan-sim mend-reset-sim
mend-scan-sim: $(MEND_FINISH_STAMP)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(MEND_RESULTS)/6_final.v SCAN_DEF=$(MEND_FINAL_DIR)/ldim.def \
	    SCAN_DIR=$(MEND_DIR)/scan-sim

mend-reset-sim: $(MEND_FINISH_STAMP) $(MEND_SOURCE_STAMP)
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN="$(MEND_RTL_FILES)" RESET_DIR=$(MEND_DIR)/reset
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(MEND_RESULTS)/6_final.v RESET_DIR=$(MEND_DIR)/reset-netlist

# hand-off views of revision 0x01, from the mended layout
MEND_HANDOFF_DIR = $(MEND_DIR)/handoff
MEND_VIEWS = HANDOFF_DIR=$(abspath $(MEND_HANDOFF_DIR)) RESULTS=$(MEND_RESULTS) FINAL_DIR=$(MEND_FINAL_DIR)

.PHONY: mend-handoff mend-check-handoff
mend-handoff: $(MEND_FINISH_STAMP)
	$(MAKE) --no-print-directory handoff $(MEND_VIEWS) FINISH_STAMP=$(MEND_FINISH_STAMP)

mend-check-handoff:
	$(MAKE) --no-print-directory check-handoff $(MEND_VIEWS) HANDOFF_CHECK_DIR=$(MEND_DIR)/handoff-check
