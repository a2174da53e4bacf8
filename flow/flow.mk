BUILD = build
SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
MACRO_DIR = $(FLOW_DIR)/macros
export THREADS ?= 8

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

RTL_FILES = rtl/ldim_pkg.sv $(filter-out rtl/ldim_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_EXTRA ?=

# a stage is redone when the content of its inputs changes, because each stamp is named by a hash of
# the inputs' names and contents, chained to the stamp of the stage before.
content_key = $(shell (echo $(1); cat $(1) 2>/dev/null) | sha256sum | cut -c1-16)

# run-time SRAM views
MACROS_KEY := $(call content_key,flow/sram_views.py $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib))
MACROS_STAMP = $(MACRO_DIR)/stamp.$(MACROS_KEY)

.PHONY: macros
macros: $(MACROS_STAMP)

$(MACROS_STAMP):
	rm -rf $(MACRO_DIR)
	mkdir -p $(MACRO_DIR)
	python3 flow/sram_views.py $(SRAM_DIR) $(MACRO_DIR) $(SRAMS)
	touch $@

# the layout is built to the constraints of the fastest grade, and signed off for each grade
export LAYOUT_SDC = constraints/ldim_func_90.sdc

# synthesis
export SLOW_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LIBS = $(foreach sram,$(SRAMS),$(abspath $(MACRO_DIR))/$(sram)_TT_1p8V_25C.lib)
export MACRO_LEFS = $(foreach sram,$(SRAMS),$(abspath $(MACRO_DIR))/$(sram).lef)
export SYNTH_DONT_USE = sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*

SYNTH_INPUTS = $(RTL_FILES) $(RTL_EXTRA) $(LAYOUT_SDC) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_KEY := $(call content_key,$(SYNTH_INPUTS) $(MACROS_STAMP))
SYNTH_STAMP = $(SYNTH_DIR)/stamp.$(SYNTH_KEY)

.PHONY: synth
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP): $(MACROS_STAMP)
	rm -rf $(SYNTH_DIR)/stamp.* $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR)/ldim.v $(SYNTH_DIR)/stages $(LAYOUT_SDC) $(RTL_FILES) $(RTL_EXTRA) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	touch $@

# floorplan and placement, through the flow scripts
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(THREADS) LDIM_BUILD=$(abspath $(BUILD))
RESULTS = $(FLOW_DIR)/results/sky130hd/ldim/base

FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pin_places.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/sram_supply.tcl
FLOORPLAN_KEY := $(call content_key,$(FLOORPLAN_INPUTS) $(SYNTH_STAMP))
FLOORPLAN_STAMP = $(FLOW_DIR)/floorplan.$(FLOORPLAN_KEY)

.PHONY: floorplan
floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -rf $(FLOW_DIR)/floorplan.* $(FLOW_DIR)/place.* $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/ldim.v $(RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(FLOW_DIR)/floorplan.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	touch $@

PLACE_KEY := $(call content_key,flow/global_place.tcl flow/spare_cells.tcl flow/spare_rule.tcl flow/sram_capture.tcl flow/gate_enables.tcl flow/input_buffers.tcl flow/scan_stitch.tcl $(FLOORPLAN_STAMP))
PLACE_STAMP = $(FLOW_DIR)/place.$(PLACE_KEY)

.PHONY: place
place: $(PLACE_STAMP)

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(FLOW_DIR)/place.*
	$(ORFS) do-place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(FLOW_DIR)/placed.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	touch $@

# clock trees, and repair on the built trees
CTS_KEY := $(call content_key,flow/cts_setup.tcl flow/sram_clocks.tcl flow/clock_trunk.tcl flow/scan_clock.tcl flow/cts_repair.tcl flow/leaf_split.tcl flow/scan_balance.tcl \
    flow/modes.tcl $(PLACE_STAMP))
CTS_STAMP = $(FLOW_DIR)/cts.$(CTS_KEY)

.PHONY: cts
cts: $(CTS_STAMP)

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(FLOW_DIR)/cts.*
	$(ORFS) do-cts
	ODB_FILE=$(RESULTS)/4_cts.odb DEF_FILE=$(FLOW_DIR)/cts.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	touch $@

# global route, repair on its wires and antennas
GRT_KEY := $(call content_key,flow/global_route.tcl flow/antennas.tcl $(CTS_STAMP))
GRT_STAMP = $(FLOW_DIR)/grt.$(GRT_KEY)

.PHONY: grt
grt: $(GRT_STAMP)

$(GRT_STAMP): $(CTS_STAMP)
	rm -f $(FLOW_DIR)/grt.*
	$(ORFS) do-5_1_grt
	ODB_FILE=$(RESULTS)/5_1_grt.odb DEF_FILE=$(FLOW_DIR)/grt.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	touch $@

# detailed route and filler cells
ROUTE_KEY := $(call content_key,$(GRT_STAMP))
ROUTE_STAMP = $(FLOW_DIR)/route.$(ROUTE_KEY)

.PHONY: route
route: $(ROUTE_STAMP)

$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(FLOW_DIR)/route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(FLOW_DIR)/routed.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	touch $@

# timing and limits mended on the routed design
ECO_KEY := $(call content_key,$(ECO_INPUTS) $(ROUTE_STAMP))
ECO_STAMP = $(FLOW_DIR)/eco.$(ECO_KEY)

.PHONY: eco
eco: $(ECO_STAMP)

$(ECO_STAMP): $(ROUTE_STAMP)
	rm -f $(FLOW_DIR)/eco.*
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(FLOW_DIR)/eco.def $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl
	touch $@

# final database, DEF and GDS with the SRAMs merged
FINAL_DIR = $(FLOW_DIR)/final
FINISH_KEY := $(call content_key,flow/gds_pins.py $(ECO_STAMP))
FINISH_STAMP = $(FINAL_DIR)/stamp.$(FINISH_KEY)

.PHONY: finish
finish: $(FINISH_STAMP)

$(FINISH_STAMP): $(ECO_STAMP)
	rm -rf $(FINAL_DIR)
	$(ORFS) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/ldim.def
	python3 flow/gds_pins.py $(RESULTS)/6_final.gds $(FINAL_DIR)/ldim.gds
	touch $@

# cells of each unit, from a run that keeps the units' borders
export UNIT_MODULES = ldim_video_timing ldim_statistics ldim_level_unit ldim_sequencer ldim_spread_engine \
    ldim_pixel_path ldim_register_file ldim_config_sync ldim_status_sync ldim_level_streamer ldim_async_fifo \
    ldim_driver_link ldim_reset_sync ldim_sram_2k ldim_sram_1k

.PHONY: synth-units
synth-units: $(MACROS_STAMP)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_UNITS_RUN) $(LAYOUT_SDC) $(RTL_FILES) $(RTL_EXTRA) \
	    > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; false)
	grep -E "^=== |cells$$" $(SYNTH_DIR)/units.log

# floorplan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(PLACE_STAMP)
	for stage in floorplan placed; do \
	    DEF=$(FLOW_DIR)/$$stage.def STAGE=$$stage MACRO_LEFS="$(MACRO_LEFS)" $(PNR_RUN) scripts/check_floorplan.tcl \
	        > $(FLOW_DIR)/check_$$stage.log 2>&1; status=$$?; \
	    grep -E "^(FAIL)|utilization|^fabric|^PASS  spare|^outline|^floorplan check" $(FLOW_DIR)/check_$$stage.log; \
	    test $$status -eq 0 || exit $$status; \
	done

# the spare-cell fabric and the function's own cells on the final layout, against the placed layout
.PHONY: check-floorplan-final
check-floorplan-final: $(FINISH_STAMP)
	DEF=$(FINAL_DIR)/ldim.def STAGE=final PLACED_DEF=$(FLOW_DIR)/placed.def MACRO_LEFS="$(MACRO_LEFS)" \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FINAL_DIR)/check_final.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)  (spare|function)|^(utilization|fabric)|^floorplan check" $(FINAL_DIR)/check_final.log; exit $$status

# slow-corner timing of the placed design in each mode, for each grade in functional mode
.PHONY: report-place
report-place: $(PLACE_STAMP)
	for sdc in ldim_func ldim_func_90 ldim_shift; do \
	    SLOW_LIBS="$(SLOW_CELL_LIB) $(MACRO_LIBS)" DATABASE=$(RESULTS)/3_place.odb MODE_SDC=constraints/$$sdc.sdc \
	        $(PNR_RUN) flow/report_timing.tcl > $(FLOW_DIR)/timing_place_$$sdc.txt 2>&1 || exit 1; \
	    echo "$$sdc: `grep -E '^(worst slack|tns)' $(FLOW_DIR)/timing_place_$$sdc.txt | tr '\n' ' '`"; \
	done

# placed slack at ss by class, in functional mode at each grade's period, from placement (ideal clocks)
# and from the built trees; the synthesis and placement trial of a grade is judged on these
TRIAL_DIR = $(BUILD)/trial
TRIAL_STAGES = placed:$(FLOW_DIR)/placed.def:0 tree:$(FLOW_DIR)/cts.def:1

.PHONY: trial-classes
trial-classes: $(CTS_STAMP)
	mkdir -p $(TRIAL_DIR)
	for stage in $(TRIAL_STAGES); do \
	    name=$${stage%%:*}; rest=$${stage#*:}; def=$${rest%%:*}; tree=$${rest#*:}; \
	    for sdc in ldim_func ldim_func_90; do \
	        DEF=$$def SPEF=placement TREE=$$tree SDC=constraints/$$sdc.sdc UNITS=1 CORNER=ss MODE=func \
	            MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" $(PNR_RUN) scripts/path_classes.tcl \
	            > $(TRIAL_DIR)/$${name}_$$sdc.log 2>&1 || { tail -5 $(TRIAL_DIR)/$${name}_$$sdc.log; exit 1; }; \
	        echo "$$name $$sdc"; \
	        grep "^class func ss max" $(TRIAL_DIR)/$${name}_$$sdc.log | sort -g -k 6 | awk '$$6 < 1.0 {print "  " $$5, $$6}'; \
	    done; \
	done

# the placed netlist against the RTL, in functional mode
.PHONY: equiv
equiv: $(PLACE_STAMP)
	ODB_FILE=$(RESULTS)/3_place.odb VERILOG_FILE=$(FLOW_DIR)/placed.v $(PNR_RUN) $(FLOW_HOME)/scripts/write_verilog.tcl > /dev/null
	$(EQUIV_SCRIPT) $(FLOW_DIR)/equiv $(FLOW_DIR)/placed.v $(SYNTH_DIR)/stages $(RTL_FILES) $(RTL_EXTRA)

# the floorplan check must fail on a copy of the placed design with one macro moved, and on one with a
# spare group taken out of a denser region
.PHONY: check-floorplan-case
check-floorplan-case: $(PLACE_STAMP)
	PNR_RUN="$(PNR_RUN)" MACRO_LEFS="$(MACRO_LEFS)" tests/cases/floorplan_macro_moved.sh $(FLOW_DIR)/placed.def $(FLOW_DIR)/cases
	PNR_RUN="$(PNR_RUN)" MACRO_LEFS="$(MACRO_LEFS)" tests/cases/floorplan_spare_missing.sh $(FLOW_DIR)/placed.def $(FLOW_DIR)/cases

# the layout's own checks on the final DEF, timed with the final extraction
LAYOUT_ENV = DEF=$(FINAL_DIR)/ldim.def SPEF=$(RESULTS)/6_final.spef MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)"

# latest sink and skew of the placed trees at ss, in both modes, before routing
.PHONY: report-clocks-placed
report-clocks-placed: $(CTS_STAMP)
	mkdir -p $(TRIAL_DIR)
	for mode in func shift; do \
	    DEF=$(FLOW_DIR)/cts.def SPEF=placement CORNER=ss MODE=$$mode MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
	        $(PNR_RUN) scripts/clock_report.tcl > $(TRIAL_DIR)/clocks_placed_$$mode.log 2>&1; \
	    grep -E "^(PASS|FAIL)|^      " $(TRIAL_DIR)/clocks_placed_$$mode.log; \
	done

.PHONY: check-scan check-hold report-clocks check-layout
check-layout: check-scan check-hold

check-scan: $(FINISH_STAMP)
	$(LAYOUT_ENV) $(PNR_RUN) scripts/check_scan.tcl > $(FINAL_DIR)/check_scan.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|^scan check" $(FINAL_DIR)/check_scan.log; exit $$status

check-hold: $(FINISH_STAMP)
	$(LAYOUT_ENV) $(PNR_RUN) scripts/hold_buffers.tcl > $(FINAL_DIR)/hold_buffers.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)|^standard cells|^hold cells" $(FINAL_DIR)/hold_buffers.log; exit $$status

# clock trees with the sign-off's extraction of each corner, so make signoff runs this after the sign-off.
# The functional mode is read with the layout's constraints, so the gate enables are timed at 90 MHz.
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/parasitics
CLOCK_CORNERS = ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95

report-clocks: $(FINISH_STAMP)
	status=0; \
	for mode in func shift; do \
	    for entry in $(CLOCK_CORNERS); do \
	        corner=$${entry%%:*}; spef=$(SIGNOFF_PARASITICS)/$${entry#*:}.spef; \
	        test -f $$spef || { echo "no $$spef, run the sign-off first"; status=1; continue; }; \
	        sdc=$$(test $$mode = func && echo $(LAYOUT_SDC)); \
	        $(LAYOUT_ENV) SPEF=$$spef CORNER=$$corner MODE=$$mode SDC=$$sdc $(PNR_RUN) scripts/clock_report.tcl \
	            > $(FINAL_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E "^(PASS|FAIL)" $(FINAL_DIR)/clocks_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$status

# each layout check must fail on its bad case
.PHONY: check-layout-cases
check-layout-cases: $(FINISH_STAMP)
	PNR_RUN="$(PNR_RUN)" MACRO_LEFS="$(MACRO_LEFS)" tests/cases/scan_lockup_bypassed.sh $(abspath $(FINAL_DIR))/ldim.def $(FLOW_DIR)/cases
	PNR_RUN="$(PNR_RUN)" MACRO_LEFS="$(MACRO_LEFS)" tests/cases/hold_buffers_over.sh $(abspath $(FINAL_DIR))/ldim.def $(FLOW_DIR)/cases
	PNR_RUN="$(PNR_RUN)" MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" tests/cases/clock_leaf_weakened.sh \
	    $(FINAL_DIR)/ldim.def $(SIGNOFF_PARASITICS)/ss_100C_1v60.spef $(FLOW_DIR)/cases

# picture of the routed layout
.PHONY: image
image: $(FINISH_STAMP)
	DEF=$(FINAL_DIR)/ldim.def MACRO_LEFS="$(MACRO_LEFS)" IMAGE=runs/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/layout_image.tcl > $(FINAL_DIR)/image.log 2>&1

# picture of the spare-cell fabric in the final layout
.PHONY: image-spares
image-spares: $(FINISH_STAMP)
	$(PYTHON_EXE) scripts/spare_image.py $(FINAL_DIR)/ldim.def runs/spares.png $(CELL_LEF) $(MACRO_LEFS)

# views for chip integration: GDS, abstract, netlist, parasitics, constraints and a timing model a corner
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) DATABASE=$(RESULTS)/6_final.odb DEF=$(FINAL_DIR)/ldim.def
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_CORNERS = ss:sky130_fd_sc_hd__ss_100C_1v60:max tt:sky130_fd_sc_hd__tt_025C_1v80:nom \
    ff:sky130_fd_sc_hd__ff_n40C_1v95:min
# the released grade's views keep their names, and the 90 MHz grade's are named ldim_90
HANDOFF_GRADES = ldim:constraints/ldim_func.sdc ldim_90:constraints/ldim_func_90.sdc

.PHONY: handoff
handoff: $(FINISH_STAMP)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/ldim.gds $(HANDOFF_DIR)/ldim.gds
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 || (tail -20 $(HANDOFF_DIR)/views.log; false)
	for grade in $(HANDOFF_GRADES); do \
	    view=$${grade%%:*}; func_sdc=$${grade#*:}; \
	    for mode in func shift; do \
	        mode_sdc=$$func_sdc; test $$mode = func || mode_sdc=constraints/ldim_shift.sdc; \
	        $(HANDOFF_ENV) VIEW=$$view MODE=$$mode MODE_SDC=$$mode_sdc CORNER_LIBS="$(SLOW_CELL_LIB) $(MACRO_LIBS)" \
	            $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$${view}_$$mode.log 2>&1 || \
	            { tail -20 $(HANDOFF_DIR)/sdc_$${view}_$$mode.log; exit 1; }; \
	    done; \
	    grep -v "^set_driving_cell" $$func_sdc > $(HANDOFF_DIR)/$${view}_model.sdc; \
	    for entry in $(HANDOFF_CORNERS); do \
	        corner=$${entry%%:*}; rest=$${entry#*:}; lib=$${rest%%:*}; rc=$${rest#*:}; \
	        $(HANDOFF_ENV) VIEW=$$view CORNER=$$corner RC_CORNER=$$rc MODEL_SDC=$(abspath $(HANDOFF_DIR))/$${view}_model.sdc \
	            CORNER_LIBS="$(CELL_LIB_DIR)/$$lib.lib $(MACRO_LIBS)" $(PNR_RUN) flow/handoff_model.tcl \
	            > $(HANDOFF_DIR)/model_$${view}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/model_$${view}_$$corner.log; exit 1; }; \
	    done; \
	done
	ls $(HANDOFF_DIR)
