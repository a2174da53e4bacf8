export LDIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LDIM_BUILD ?= $(LDIM_ROOT)/build
LDIM_MACROS ?= $(LDIM_BUILD)/flow/macros

export PLATFORM = sky130hd
export DESIGN_NAME = ldim
export DESIGN_NICKNAME = ldim

# design
export SYNTH_NETLIST_FILES = $(LDIM_BUILD)/synth/ldim.v
export SDC_FILE = $(LDIM_ROOT)/$(LAYOUT_SDC)
# the flow unsets SDC_FILE before the hooks that follow the clock tree
export LDIM_SDC = $(LDIM_ROOT)/$(LAYOUT_SDC)
export LDIM_SHIFT_SDC = $(LDIM_ROOT)/constraints/ldim_shift.sdc

# SRAM views, copied at run time with the pin limit eased and the supply windows opened
SRAM_2K = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_1K = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(LDIM_MACROS)/$(SRAM_2K).lef $(LDIM_MACROS)/$(SRAM_1K).lef
export ADDITIONAL_LIBS = $(LDIM_MACROS)/$(SRAM_2K)_TT_1p8V_25C.lib $(LDIM_MACROS)/$(SRAM_1K)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(LDIM_MACROS)/$(SRAM_2K).gds $(LDIM_MACROS)/$(SRAM_1K).gds

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export DONT_USE_CELLS += sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4

# floorplan: the hook replaces the flow's first rectangle by the L, sized for this utilization
export CORE_UTILIZATION = 45
export POST_FLOORPLAN_TCL = $(LDIM_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(LDIM_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(LDIM_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(LDIM_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(LDIM_ROOT)/flow/sram_supply.tcl
# the rows already stop at the macro halos (flow/tapcell.tcl). A halo here would only add soft
# blockages, which took in whole channels between macros and the core edge and packed the cells
# into the rest of the rows at 79% (7,202 tracks of overflow at global route).
export MACRO_PLACE_HALO = 0 0

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LDIM_ROOT)/flow/global_place.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# clock tree, with the repair after it on port budgets that follow the tree
export PRE_CTS_TCL = $(LDIM_ROOT)/flow/cts_setup.tcl
# the trunks are inverters, each stage about half a buffer's delay at ss, which cut the insertion delay
# by 0.5 to 0.7 ns. Leaves are clkbuf_16, which keeps register clock pins under 150 ps at tt once routed.
# Every level but the leaves gets the rule of double width and spacing, which took 38 ps off the latest
# sink in shift once routed (runs/20_power_closure).
export CTS_ARGS = $(CTS_SKEW_ARGS) -sink_clustering_size 64 -sink_clustering_max_diameter 120 \
    -buf_list "sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16" -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16 \
    -apply_ndr full
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LDIM_ROOT)/flow/cts_repair.tcl

# routing
# repair on global routes buffers some 1,500 nets against crosstalk, which no limit asks for, and the
# incremental route then overflows at the inner corner. Timing is mended on the routed design instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(LDIM_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LDIM_ROOT)/flow/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
